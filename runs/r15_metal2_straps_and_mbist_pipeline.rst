r15 Metal2 straps, MBIST read register and bank clock taps
==========================================================

This run takes the RTL and flow of 4d7be9c on the frozen outline (core
2,100 um, die 2,810 um) from synthesis to a routed and filled GDS (build x),
runs the sign-off without DRC, LVS, bench and mutants on it, and then the ECO
stage of f3329b5, its final views (build x-eco4), the same sign-off and LVS. It answers these misses
of r13 and r14, each with a change found from its report:

- Setup missed by 0.367 ns before r14's ECO on 42 endpoints, every one from
  the banks' read registers through the 16-to-1 MBIST read mux and the
  64-bit compare into ``u_mbist/fail``.
- Metal2 density was 33.04% over the die against 35% (M2.j), and five
  800 um windows of the core centre were at 21.2% to 22.8% against 25%
  (M2Fil.h), where the fill had no room between the routes.
- Clock skew with the SRAM clock pins was 0.916 ns in r13 and 0.767 ns in
  r14 before the ECO (own check on r14's sign-off extraction, u_rodd at
  3.274 ns), against 0.7 ns. In r14's tree stage the clock gates of u_rodd
  and u_bounds found no tree net within the 300 um tap reach that would bring
  their banks near the registers.
- The bank outputs u_vec B_DOUT[1] and B_DOUT[3] drove 69.18 fF and 64.69 fF
  against 64 fF in r14, which the ECO's own limit check had let pass in r13
  too.

Excerpts are in ``r15/``.

Changes
-------

- ``mbist`` registers the selected read word (``read_held``) and compares it
  in the next cycle, with the macro mask and the bounds width carried
  alongside (84ee0f2). Units, bench, coverage and mutants pass.
- The first placement of that RTL (68ab1b4, build w) failed setup by
  0.28 ns at placement on the wire from the core's OR of every port enable
  (``parked``) into the MBIST entry decision, which r14's placement had
  happened to keep short. ``mbist`` now registers ``parked`` (4d7be9c), so
  BIST_EN rises after two idle cycles instead of one; the interface and the
  unit bench follow. Build w was stopped at its tree stage.
- The grid script draws a 2.2 um Metal2 strap of each rail under every
  TopMetal1 strap over the rows, where the rail-to-strap via stacks already
  stop the upright Metal2 tracks at each rail, each with a placement blockage
  of its outline (68ab1b4). 160 straps.
- The clock-tree stage taps the bank clock gates within 450 um (was 300 um)
  and chooses each tap twice, the second time with the gate delay measured
  on the first tap (32b6c21). On r14's placement this brought u_rodd's bank
  clock from 3.89 to 2.95 ns and every bank within 2.95 to 3.36 ns of the
  registers' median of 3.28 ns (placement estimate).
- The mutation check on 4d7be9c catches 27 of 30 and 15 of 20 in control;
  one survivor is new in its draw (``drop_state[1]`` inverted in the
  condition that loads ``next_vb_loaded``, sequencer line 2446) and has no
  better test yet.
- The ECO buffers each bank output whose net carries more than 56 fF
  (e62add7), and moves the clock buffer of a bank that arrives more than
  0.35 ns after the registers' median to its clock gate (f3329b5).
- The fill stage draws 4.58 um Metal2 tiles at the 5 um pitch instead of
  4.5 um (1c2546c), after the density check below.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (build v)
     - r15 (build x)
   * - registers
     - 10,696
     - 10,775
   * - utilization outside macros and halos, placed
     - 48.4%
     - 47.9%
   * - worst clk setup path, slow, placed, ideal clocks
     - -0.04 ns
     - -0.07 ns (angle unit)
   * - global route, Metal2 usage
     - 56.29%, no overflow
     - 56.63%, no overflow
   * - global-route stage, clk, 5% derating
     - -0.75 ns (MBIST fail compare)
     - -0.89 ns (sequencer ``dot_reads``)

The MBIST compare is gone from the worst list. The Metal2 straps cost 0.3%
of Metal2 usage at global route. Detailed routing of build x ended with no
violations (8.34 m, 43 diodes, ``r15/layout.png``).

Routed chip before the ECO
--------------------------

A sign-off without DRC, LVS, bench and mutants ran on build x
(``r15/routed_signoff.txt``), and the own clock-tree check on its extraction.

.. list-table::
   :header-rows: 1

   * - figure, before the ECO
     - r14
     - r15
   * - setup, slow
     - -0.367 ns, 42 endpoints (MBIST compare)
     - -0.704 ns, 134 endpoints, 27.17 ns in all: ``early_stage[12]`` to
       ``hold[0][336]`` through ten small cells on long wires (an inv_1
       driving 111 fF, an a21oi_1 with 1.0 ns of slew, buf_1 repeaters)
   * - hold, func
     - -0.125 ns slow, -0.035 ns fast
     - -0.208 ns slow (23), -0.088 ns typical (5), -0.012 ns fast (3), bank
       address and data of u_qeven, whose clock came latest
   * - hold, shift
     - passes
     - -0.872 ns slow, five scan inputs from ``rx_data[4]`` to the SCD pin
       of ``u_sequencer/block_age[12]`` and four more
   * - clock skew with the SRAM clock pins (own check)
     - 0.767 ns (u_rodd 3.274 ns)
     - 0.912 ns (u_qeven 3.430 ns, registers 2.518 to 3.104 ns)
   * - bank pins over their limits
     - 2 slew, 1 load
     - 1 slew (u_reven B_DIN[22], 0.630 ns), 2 loads (u_amat1 A_DOUT[10]
       66.94 fF, u_qeven A_DOUT[28] 65.14 fF)
   * - clock-pin slew at typical
     - 255 ps on 4 pins
     - 261 ps on 20 pins
   * - power at typical
     - 164 mW
     - 170 mW
   * - routing
     - one VDD-VSS short at the west I/O filler
     - no short; only the locked top_layer item fails
   * - static IR drop, VDD
     - 1.48%
     - 7.35% (88.2 mV), see below

The bank taps brought u_rodd from the latest bank (3.274 ns) to 2.999 ns,
but u_qeven now arrived at 3.430 ns: its gate stood 281 um from its bank
buffer, and the gate (sg13g2_slgcp_1) drove that wire alone.

Power grid
----------

Static drop on VDD is 7.35% (88.2 mV worst, 79.6 mV on average) against
1.6%, and 1.66% on VSS (``r15/ir_and_density.txt``). The drop is almost the
same everywhere, so it lies between the pads and the ring, not in the core
grid. The 11.5 um rings of ee93746 stop 2.5 to 2.8 um short of the pad cells,
as meant, to end r14's short; the supply pads feed the core through the pad
ring's own supply bus on Metal3 to Metal5 along the cells' inner edge, and
``add_pdn_ring -connect_to_pads`` joined that bus to the rings only through
8.3 um TopMetal2 stubs with their vias. The 25 um ring of r14 lay over the
pad cells and met the bus along their whole width. The grid probe of r14
(``runs/r14/ir_probe.tcl``), run afterwards on the placed database of build
x, reads 134 mV (11.17%) against 27.8 mV for r14's ring; it would have shown
the fault at the grid stage, before the run. The grid needs wide connections
from each supply pad's bus to its ring, each checked with the probe before
placement.

Metal2 density
--------------

The kit's density deck (``run_drc.py --density_only``, 976 s) on the GDS of
build x reads Metal2 at 34.91% over the die against 35% (M2.j), 7,100 um2
short, and no 800 um window under 25% (M2Fil.h): the straps lifted the
windows of the core centre over the minimum (r14's GDS, same deck: 33.81%,
five windows at 22.2% to 23.9%). Every other layer passes its density rules.
The fill stage now draws 4.58 um Metal2 tiles 0.42 um apart (the fill
minimum) instead of 4.5 um, about 26,000 um2 more on 43,697 tiles; the
final views after the ECO carry that fill, and the same deck on the GDS of
build x-eco3 (the same fill on the first ECO's layout, 896 s) passes every
density rule, Metal2 at 35.24%, and on the GDS of build x-eco4 (the
final views of this record) it passes with Metal2 at 35.28%. The full
sign-off DRC ran afterwards on the final GDS of build x-eco4 (``signoff run
--only drc``, 3,070 s, ``r15/drc_signoff.txt``): every rule passes, and the
only failure is the pending row ``nowra_qp:drc``, which then has nothing
left under it. The 656 markers where a bond pad meets its I/O cell
(Pad.fR, a recommended rule inside the kit's cells) are not counted.

After the ECO
-------------

The ECO stage of f3329b5 ran on build x with the sign-off extraction
(build x-eco4, ``r15/eco_signoff.txt``): 18 bank outputs over 56 fF got a
buffer, the clock buffers of u_qeven (3.430 ns) and u_amat0 (3.144 ns) moved
281 and 274 um to their gates, and setup and hold repair followed; 293 cells
new, resized or moved, 741 nets rerouted, 0 router violations. An earlier
ECO of the same round (build x-eco3, bank buffers moved only after the
latest register) moved no buffer, since its bound read 5.005 ns in the
stage's session with every mode's clock paths; its result is not used.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup, slow
     - -0.704 ns, 134 endpoints, 27.17 ns
     - -0.758 ns, 73 endpoints, 11.05 ns: ``lane[1].u_fma/tag_pipe`` to
       ``u_addr_gen/port_din[466]`` through a buf_2 that drives 360 fF
   * - hold, func and mbist
     - -0.208 ns slow
     - passes at every corner
   * - hold, shift
     - -0.872 ns
     - -0.890 ns, the same five scan inputs
   * - clock insertion and skew (own check)
     - 3.430 ns, 0.912 ns
     - 3.204 ns and 0.637 ns, both pass (banks 2.567 to 2.980 ns)
   * - bank pins over their limits
     - 1 slew, 2 loads
     - none
   * - other pins over their limits
     - none
     - two nets that the ECO rerouted drive 466 fF and 394 fF against
       300 fF (``place51354``, ``place51140``), and ten inputs see up to
       3.0 ns against 2.507 ns
   * - clock-pin slew at typical
     - 261 ps on 20 pins
     - passes
   * - utilization outside macros and halos (own check)
     - 
     - 53.70% against 52% (r13 after its ECO: 55.23%)
   * - current density at 1.25 times the workload (own check)
     - 
     - 7.94 times the limit, Via1 of the VSS rails at the westmost strap
       (366.9, 718.2) um; 1,370 Via1 arrays over (r13: 11.6 times)
   * - static IR drop
     - VDD 7.35%, VSS 1.66%
     - VDD 7.35%, VSS 1.66%

The ECO mends the bank pins, the clock-pin slew, the skew and every
functional hold miss, but lengthens a few rerouted nets, and the worst setup
path now runs through one of them. The shift-mode hold misses are scan
inputs straight from a pad to a sequencer flop and need a hold cell in front
of the first flop of that chain.

RTL check
---------

The rtl check fails on both netlists of r15: 64 ``u_mbist/read_held``
registers are reported with next states that differ from the RTL, 1,521
more as unmatched (every ``u_mbist`` register among them), and the BIST_MEN
inputs of all 16 bank ports differ. equiv (final netlist against synthesis)
and gatesim pass, and r14's netlist passed the rtl check with the same
``[[retimed]]`` entries. The cause is not found yet: ``read_held`` maps to
64 plain flops with D on ``bist_rdata`` in the synthesized netlist. Until it
is, the MBIST simulation of the final netlist below stands as the functional
check of the engine's new registers. With ``read_held`` added to the MBIST
``[[retimed]]`` entry in a scratch copy of the configuration (not
committed), the check passes, but only because 1,538 points then rest on
random cycles in which no BIST_MEN pin ever changes; that result says
nothing about ``read_held`` and is not used.

Own gate-level runs
-------------------

On the final netlist of build x-eco4 (``make netsim``): the scan shift
passes through all eight chains (1,336 to 1,337 flops, 14,535 bits), the
four-state reset check passes, and MBIST passes on all 11 macros in 299.6 us
of simulated time and reports the stuck bit planted on u_rodd.

LVS of build x-eco4 passes (``signoff run --only lvs``, 26 of 26 items,
2,154 s).

