r14 Bank write-value flops, hierarchy-wide synthesis clean-up and a wide supply ring
=====================================================================================

This run takes 7c1cdf6 and the frozen outline (core 2,100 um, die 2,810 um)
from synthesis to a routed and filled GDS (build v), with a sign-off subset
before any ECO. It answers three misses of the
r13 sign-off, each with a change found from its report:

- Setup missed by 0.727 ns on 113 endpoints, every one a BIST_DIN pin fed by
  the single MBIST register ``write_value`` through a tree about twenty
  buffers deep behind 1.3 ns of hold delay at its root.
- The synthesized netlist held 96,094 cells (buffers and ties aside) against
  the 96,000 of the size check.
- Static drop on VDD was 2.11% against 1.6%, and the via stacks where the
  Metal1 rails ran into the ring carried up to 11.6 times their current
  limit next to the east supply pad.

Excerpts are in ``r14/``.

Changes
-------

- ``mbist`` keeps ``write_value`` for its own port and adds
  ``write_copy[10:0]``, one flop a macro, loaded only while a port of that
  macro is tested. Each bank's BIST_DIN pins now hang on their own flop, and
  the different load enables keep synthesis from merging the copies. The
  unit benches (7 of 7) and the chip bench pass on the new RTL.
- Synthesis runs with ``SYNTH_OPT_HIER``, so that constants and unread
  outputs cross the module boundaries that hierarchical synthesis keeps.
  Logic behind tied or unread ports goes, for example the data flops of the
  read-only A ports of the two-port banks.
- The ring is 25 um wide on TopMetal1 and TopMetal2 (was 5 um), 5 um apart
  as TM2.bR asks of lines wider than 5 um, and the Metal1 rails end at the
  rows instead of running into the ring.
- The core-size stage keeps the outline that RTL freeze fixed
  (``FROZEN_CORE_SIDE``). The smaller netlist alone would have given a core
  of 2,070 um, and the stage now stops when a netlist needs more than the
  frozen side (seen once with a frozen side of 2,000 um).

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (4c0af12, build t)
     - r14 (7c1cdf6, build v)
   * - logic cells (sign-off size check)
     - 96,094
     - 93,394
   * - registers
     - 11,021
     - 10,696
   * - utilization outside macros and halos, placed
     - 49.7%
     - 48.4%
   * - worst clk setup path, slow, placed
     - -0.10 ns
     - -0.04 ns
   * - global-route estimate
     - 9.86 m, no overflow
     - 9.66 m, no overflow
   * - floorplan check, early sign-off
     - pass, PARTIAL (best verdict)
     - pass, PARTIAL (best verdict)

The equiv, structure and rtl checks pass on the new synthesized netlist
against a first placement of it on the 2,070 um core, before the outline
was held. The rtl check needed no new ``[[retimed]]`` entry for the removed
logic or the bank copies, and 1,538 of its 34,804 points rest on random
cycles (1,312 in r13). The tx_data and scan-output figures in the placement
reports (-0.92 ns and -27.5 ns) are the forwarded-clock artefact of ideal
clocks that r13 showed as well.

Global route
------------

The tree and the global-route stage of build v ended in 60 minutes
(``r14/global_route.txt``). Global routing has no overflow (Metal2 56%,
Metal3 52% of the derated tracks, 10.53 m), and three rounds of antenna
repair leave four nets for the detailed router's repair. The stage's report,
with both corners in one session, reads -0.75 ns on clk. The BIST_DIN
paths that set r13's -1.33 ns at the same stage are gone from the worst
list. The worst paths now end on ``u_mbist/fail``, from the banks' read
registers through the 16-to-1 read mux and the 64-bit compare, which is the
next MBIST path to pipeline if the extracted slack keeps it negative.

Routed chip before the ECO
--------------------------

Detailed routing of build v ended with no violations (8.11 m, 38 diodes),
and the final views and the filled GDS followed (``r14/layout.png``). A
sign-off subset ran on it before any ECO (``r14/routed_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - figure, before the ECO
     - r13
     - r14
   * - setup, slow
     - -1.164 ns
     - -0.367 ns, 42 endpoints, 5.77 ns in all
   * - hold, slow and fast
     - -0.23 ns (20 bank data)
     - -0.125 ns (1) and -0.035 ns (6), bank data and address
   * - static IR drop, VDD
     - 2.11%
     - 1.48% (17.8 mV), passes 1.6%
   * - power at typical
     - 168 mW
     - 164 mW
   * - clock-pin slew at typical
     - 236 ps
     - 255 ps on 4 of 10,696 pins
   * - bank pins over their limits
     - 8 slew, 2 load
     - 2 slew (``u_vec`` BIST_ADDR[0], 0.625 ns), 1 load (``u_vec`` B_DOUT[1], 69.2 fF)

The write-value copies worked. All 42 setup misses now end on
``u_mbist/fail`` and start at the banks' read registers, which is the
compare named above. IR drop passes with the wide ring. The clock-pin slew
and hold misses are of the kinds that the ECO mended in r13.

The routing check finds one short of VDD to VSS on TopMetal1 at
(309.0, 349.2) um, where the outer (VDD) ring crosses the west I/O filler
``IO_FILL_IO_WEST_0_0``. The pad cells end 35 um outside the core, and two
25 um rings with their 4.5 um offset and 5 um space reach 59.5 um out, so
the ring lies over the pad cells on every side. The grid script now draws
11.5 um rings, and its stage alone, run on the scan database of build v,
puts the ring between 322.7 and 2,487.2 um, 2.7 um clear of the pad cells
on both sides. This ring has not been routed or measured. The 1.48% drop
above belongs to the 25 um ring, so the narrower ring will drop more.

Supply grid probe
-----------------

The routed sign-off drop is not yet measured on the new grid. To judge the
ring before routing, ``r14/ir_probe.tcl`` loads the placed databases of
both builds, spreads one load over the standard cells by area (0.17 W as
the solver reports it), feeds VDD from the five pads' bond areas as
sign-off does, and solves the grid with OpenROAD.
The load is the same on both, so only the ratio means anything.

.. list-table::
   :header-rows: 1

   * - placed database
     - worst drop
     - average drop
   * - build t (5 um ring, rails into the ring)
     - 40.0 mV
     - 34.6 mV
   * - build v (25 um ring, rails end at the rows)
     - 27.8 mV
     - 21.2 mV

The worst drop falls by 30% and the average by 39%. Scaled from the r13
sign-off figure, that would bring VDD to about 1.5%, which still has to be
shown on the routed chip.

``scripts/current_density_check.py`` read the probe's VDD currents of both
builds (its VSS lines are not meaningful here, since only VDD was solved).
On build t the rail stacks at the east ring read 36.8 times the allowed
value, where the r13 sign-off read 11.6, so the probe's load weighs that
spot about three times as heavily. On build v those stacks are gone. The
worst Via1 to Via3 arrays (the rails' stacks under the straps) read 2.1
times and TopVia1 1.5 times under the same load, and Metal1 drops from 4.8
to 0.47 times. Whether the arrays pass under the workload's currents is for
the routed sign-off.

Metal2 density
--------------

The DRC of the r13 GDS after the ECO ran to its end (11,398 s) and found
only Metal2 density: 33.04% over the die against 35% (M2.j) and five
800 um windows in the core centre at 21.2% to 22.8% against 25% (M2Fil.h).
A map of the GDS in 281 um squares shows why. The core interior carries
17% to 20% of routed Metal2, and the fill adds 0% to 7% there, because the
gaps between vertical Metal2 routes are mostly narrower than the 1.84 um
that a 1.0 um fill piece with its 0.42 um spaces needs. The fill is not
changed in this run. Metal2 straps in the core grid, under the TopMetal1
straps, would add about 5% there and are the next thing to try.

Bank-edge antennas
------------------

The stricter copy of the kit's antenna deck from the closing notes of the
sign-off help (a driver that only a higher metal joins no longer counts)
ran to its end on the GDS of r13 after the ECO, on four threads. It marks
one net, whose two gate inputs sit at (568.6, 1936.5 to 1939.0) um, with a
cumulative Metal1 to Metal3 ratio of 247 against 200 and no diode. That is
above the 220 that may stand, so the net needs a diode or a jumper in the
next ECO. The GDS of r14 has not been run through this deck.

Next grid change
----------------

Two findings point at the same change. The rails' stacks under the
TopMetal1 straps carry each rail's current over 75.6 um with five cuts a
layer, and the core centre lacks about 4% of Metal2. Metal2 straps under
the TopMetal1 straps at half the present pitch would add Metal2 where the
fill cannot reach and double the number of rail stacks. Their effect on
Metal2 routing must be judged at global route before they are adopted.

Not done
--------

- The ECO, the rest of the sign-off (DRC, LVS, equiv, rtl on the routed
  netlist, gatesim, crossings) and the own checks (current density, clock
  skew, utilization, gate-level runs) have not run on build v.
- The 11.5 um ring that clears the pad cells has been drawn by the grid
  stage only; routing, IR drop and the routing check have not run on it.
