r16 Pad-ring plates, wide top straps and rail vias
==================================================

This run takes the RTL of 4d7be9c on the frozen outline (core 2,100 um, die
2,810 um) with the grid of ce1d6cc and the tree stage of b8f45f6 from
synthesis to a routed and filled GDS (build y), runs the sign-off without
DRC, LVS, bench and mutants on it, then the ECO stage of dcb2d55 and the
final stage of 96abf34 (build y-eco), the same sign-off, LVS, DRC and the own checks. The
synthesized netlist is the same file as r15's. It answers these misses of
r15, each with a change found from its report:

- Static IR drop was 7.35% on VDD. The sign-off's current map showed current
  entering the grid only at the north, east and west VDD pads: the
  ``-connect_to_pads`` stubs of the two south pads stopped 2 um short of the
  ring, and the rings carried the rest along the sides.
- Shift-mode hold missed by 0.890 ns on five scan inputs behind ``rx_data``.
- Two nets drove 466 and 394 fF after r15's ECO, and that ECO had swapped
  the pins of 43 cells whose wires it did not lay again.

Excerpts are in ``r16/``.

Changes
-------

- Grid (ce1d6cc): plates join the core rings to the pad ring's supply buses
  along every side, instead of ``-connect_to_pads``; the TopMetal1 and
  TopMetal2 straps widen from 2.2 to 8 um with the rails' stacks kept five
  cuts wide. The grid probe of r14 on r15's placement read 161 mV for r15's
  grid, 40.7 mV with bars at the supply pads only, 27.2 mV with the plates and
  16.1 mV with plates and 8 um straps. On that grid, streamed with pads and
  banks but without standard cells, the kit's DRC tables for Metal1 to
  TopMetal2 and their vias pass (the first try put TopVia2 over pdngen's own
  cuts at the ring corners and strap crossings: 2,885 TV2.b and 350 TV2.a
  markers; the plates now keep 2 um from them and from the VDD pad's own
  cuts). 174 plates, 46,249 TopVia2 cuts.
- Tree stage (b8f45f6): delay cells in front of each scan data pin fed from
  an input pin until its hold has 0.3 ns margin; 30 sg13g2_dlygate4sd3_1 on
  build y (``r16/global_route.txt``).
- ECO (dcb2d55): setup repair skips pin swaps, gate cloning and buffer
  removal, whose changes the reroute does not see; the same script ran in
  full on r15's routed database before this run (no pin swaps, 0 routing
  violations). A second round on OpenRCX parasitics in the same session was
  tried on r15's ECO database and dropped: after ``extract_parasitics`` the
  detailed router met diagonal jumpers (DRT-1010) on nets the round had not
  touched and stopped.
- Final stage (96abf34): a Via1 array joins each rail to the end of a grid
  Metal2 strap where pdngen left the rail without one. The current map of
  build y's sign-off showed two rails that run along a macro's halo fed from
  one end only (VDD at y 502.74 um from x 1,086 um on, VSS at y 718.2 um),
  which gave the worst drop of each net (22 and 25.3 mV) and, in r15, the
  peak current density. 38 arrays go in; the kit's Metal1, Metal2 and Via1
  tables pass on the streamed GDS of build y with them.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (build x)
     - r16 (build y)
   * - utilization outside macros and halos, placed
     - 47.9%
     - 47.90%
   * - worst clk setup path, slow, placed, ideal clocks
     - -0.07 ns
     - -0.11 ns (sequencer ``q`` to ``read_address``)
   * - global route, Metal2 usage
     - 56.63%, no overflow
     - 56.48%, no overflow
   * - global-route stage, clk, 5% derating
     - -0.89 ns
     - -0.58 ns
   * - detailed route
     - 0 violations, 8.34 m
     - 0 violations, 8.33 m

The floorplan check passes (``r16/placement.txt``). The wide straps cost
0.3% of Metal5's global-route resource and nothing on Metal2 to Metal4.

Sign-off before and after the ECO
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 after its ECO
     - r16 before the ECO
     - r16 after the ECO
   * - setup, slow
     - -0.758 ns, 73 endpoints, 11.05 ns
     - -0.681 ns, 101 endpoints, 18.25 ns
     - -0.330 ns, 48 endpoints, 7.67 ns
   * - hold, func and mbist
     - passes
     - -0.286 ns slow (27), -0.149 ns typical, -0.067 ns fast, at u_amat0
       A_DIN
     - passes at every corner
   * - hold, shift
     - -0.890 ns slow, scan inputs from ``rx_data[4]``
     - -0.008 ns fast, four internal chain hops
     - -0.018 ns fast, five internal chain hops (``u_rx_fifo/storage`` to
       SCD pins); every scan input passes
   * - static IR drop, VDD and VSS
     - 7.35%, 1.66%
     - 1.84% (22 mV), 2.11% (25.3 mV), at the two rails beside macros
     - 0.48% (5.75 mV), 0.43% (5.13 mV)
   * - clock insertion and skew (own check)
     - 3.204 ns, 0.637 ns
     - not run
     - 3.190 ns, 0.692 ns (banks from 2.498 ns, u_reven)
   * - clock-pin slew at typical
     - passes
     - 15 pins over 150 ps (235.76 ps)
     - one pin, 191 ps (``u_addr_gen/port_din[118]``)
   * - electrical
     - two nets at 466 and 394 fF, ten pins up to 3.0 ns
     - five pins up to 2.984 ns, five bank outputs up to 69.38 fF
     - one bank pin: u_amat2 A_BIST_WEN 0.635 ns against 0.595 ns
   * - antenna
     - passes
     - passes
     - net41681 ratio 204.01 against 200 on Metal4, at
       ``operand_b[0][31]`` D
   * - rtl
     - 64 ``read_held`` registers differ, BIST_MEN of 16 ports
     - the same
     - the same
   * - utilization (own check)
     - 53.70%
     - not run
     - 53.65%
   * - scan shift, reset, MBIST on the final netlist
     - pass
     - not run
     - pass

The worst setup path after the ECO (``r16/eco_signoff.txt``) runs from the
bank read register ``read_data[7][12]`` through six buf_8 repeaters across
the core, an inv_2 driving 206 fF and a nand3_1 with 0.78 ns of slew into
``operand_a[0][48]``. The ECO buffered 19 drivers (18 bank outputs over
56 fF and one slow net), moved the clock buffers of two late banks to their
gates, resized 88 cells for setup and rerouted 808 nets; detailed routing
ended with no violations and one antenna net the diodes did not clear.

LVS, DRC, current density
-------------------------

LVS after the ECO passes, 26 of 26 (2,426 s, ``r16/lvs_signoff.txt``).

The sign-off DRC after the ECO (3,251 s, ``r16/drc_signoff.txt``) fails
only the slit rules of the top metals: 56 TopMetal1 and 114 TopMetal2
markers of metal wider than 30 um without slits (Slt.c.TM1, Slt.c.TM2), all
at the new plates between the rings and the pad ring (54 um deep on
TopMetal2 on the north and south sides, 51 um on the TopMetal1 VSS plates,
33 um along the side on the east and west). The trial tables run on the
grid before placement (Metal1 to TopMetal2 and their vias) do not hold the
slit rules, which sit in a deck of their own. Every other rule passes,
Metal2 density included. After this run ccd986c draws the plates as
fingers at most 26 um across (5 um apart on TopMetal2, 3 um on TopMetal1)
and stops the VDD fingers at 38.5 um, where slots in the VDD pad's
TopMetal2 begin (a first try to 40 um left one TM2.b marker against such a
slot). On the grid with pads and banks, a KLayout measure of TopMetal1 and
TopMetal2 regions over 30 um in both directions finds 56 and 112 inside the
pad ring with r16's plates, close to the sign-off's 56 and 114, and none
with the fingers; the kit's top-metal tables pass and the grid probe reads
17.3 mV. That grid has not been routed.

The own current-density check did not finish: the kernel stopped it for
want of memory twice, at 24.8 GB beside the LVS and DRC runs and at 49.0 GB
with the machine otherwise idle but for the DRC (``r16/current_density.txt``),
where it ran on r15 within the machine's 47 GB. It stands failed, with no
figure for r16.

Not done
--------

- No second ECO round on the sign-off extraction of build y-eco (its setup
  misses, the antenna net, the clock pin and the bank pin slew).
- The strict bank-edge antenna deck has not run on r16.
- Bench and mutants ran on 4d7be9c (``make bench`` and CI), not in a whole
  sign-off run of r16.
