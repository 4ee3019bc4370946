r32 The present RTL from an empty build folder, on the grid of af5a79e
======================================================================

r32 lays out the RTL of 0440257 (readmission of a marked row at the pass
that would end a run of zero steps, re-add of an exchanged row without a
dependence test, and the mends of the configuration abort race, MBIST
parking at the end of a solve, cycling at a degenerate vertex, the MBIST
status order and the hand-off views) with the flow of b31c223: the bank
taps, half-pitch TopMetal2 straps and strap end stacks of af5a79e in the
grid stage, buf_8 clock leaves (1487470) and the repair of 5ffd122 that
leaves the nets into kept cells out of repair_design. It is
``make signoff NUM_CORES=14`` in a clone of b31c223 with an empty build
folder, the first layout of this RTL since r30 and r31 were lost. It routed
without violation and went into its first ECO round, whose detailed route
ended without violation after 1 h 34 min. The round ended after two diode
rounds (122 nets, then 1) with no violation and no antenna marker, 2 h 17
min after its final stage began, and utilization reads 50.80% on its
result. The second round was beginning when this record was written. The sign-off command, the hand-off
views and the own checks have not run on it. Excerpts
are in ``r32/``. ``r32/layout.png`` is the GDS that the first ECO round's
final stage built from the routed database (seal ring and fill included).

Grid
----

Before placement, the kit's KLayout deck (``run_drc.py`` with the main
rules, no front-end, density or extra rules, 531 s) ran on a GDS streamed
from the grid stage's database (macros, pads and grid, no standard cells).
Every Metal1 to TopMetal2 and via rule passed on the grid's shapes. The deck
marked Pad.fR on the bond pads against their I/O cells (656), which the
sign-off command notes and does not count, and metal1_pin_Offgrid on 3,584
pin shapes, every one inside a kit SRAM or I/O cell.

The grid stage removed 124 bank taps and made 944 of 3 x 3 cuts, drew 55
half-pitch TopMetal2 straps with 1,540 TopVia2 arrays and 3,023 strap end
stacks (``r32/synth_cts.txt``), the same counts as r31.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r32
     - r30 (0440257, grid of r24)
   * - synthesis, cell area (um2)
     - 2,875,046, of which 539,038 sequential
     - the same
   * - clock tree, after its repairs (WNS / TNS, ns)
     - -1.35 / -163.22, worst hold 0.08 (as r31)
     - -0.98 / -177.12, worst hold 0.08
   * - global route, at the end of the stage (WNS / TNS, ns)
     - -0.74 / -99.64, worst hold -0.07
     - -0.76 / -74.15, worst hold -0.17
   * - global route overflow
     - 0 (Metal2 56.94%, Metal3 55.15%)
     - 0 (Metal2 56.99%, Metal3 55.34%)
   * - utilization at global route (``scripts/utilization_check.py``)
     - 52.85% (1,835,316 um2 logic, 17,277 um2 antenna cells)
     - 52.98%
   * - detailed route
     - no violation at the end of its iterations and after two antenna
       rounds (23 and 1 nets); 8,303,011 um of wire, 942,132 vias
       (``r32/detailed_route.txt``)
     - no violation; 8,308,064 um, 941,128 vias
   * - stage times (hh:mm)
     - synthesis 0:05, floorplan to placement 0:17, stitch 0:06, clock tree
       0:08, global route 0:59, detailed route 1:33, final stage 0:07,
       extraction 0:09
     - synthesis 0:03, floorplan to placement 0:12, stitch 0:02, clock
       tree 0:07, global route 1:00, detailed route 0:56

Detailed routing took 1 h 33 min against r30's 56 min on the older grid.
Its first three iterations each took 15 to 17 minutes with 54,517, 26,535
and 23,366 violations, most of them Metal2 shorts and spacing (15,249 and
8,551 after the first), and the count fell to 1,080 at the third.

First ECO round
---------------

``r32/eco_round1.txt``. The round read the sign-off extraction of the
routed database's final views at WNS -0.31 ns and TNS -9.69 ns with the
flow's constraints, gave 58 failing registers a later clock, moved 17 clock
pins to a nearer leaf and two bank clock buffers to their gates, made 4,935
slack-rich repair buffers two sizes smaller (69,306 um2) and 1,558 one size
smaller (12,757 um2), and its setup repair ended at WNS -0.100 ns on 37
endpoints on its own estimate, with 127 hold buffers. 6,804 cells were new,
resized or moved and 10,619 nets were rerouted.

Its detailed route began at 45,943 violations and fell to 144 at the
seventh iteration (37 Metal2 spacing, 84 Metal2 shorts, 18 on Metal3 and 5
Metal4 spacing). The eighth and ninth iterations ended at 144 again; the
seventh to ninth ran 5, 7 and 11 minutes, the ninth on one thread. Then the count
fell to 69, 36, 27 and 27, and the fourteenth iteration, the router's first
on stubborn tiles, ended at 0 after 12 minutes: 1 h 34 min in all. The
check after it found 122 nets over the antenna ratio; the first diode
round left one, the second none, and both reroutes ended with no violation.
``scripts/utilization_check.py`` reads 50.80% on the round's result
(``9_route_eco_1.odb``, ``r32/utilization_eco1.txt``: 1,762,508 um2 of
logic and 18,137 um2 of antenna cells in 3,505,446 um2 of free core),
against r30's 50.83% after its first round.

Where the plateau lay is not known, since the round's route reports its
markers only when it ends. The first route's report after its fifth
iteration (``reports/route_drc.rpt-5.rpt``) places all of its 172 markers
in 250 x 100 um at the die's centre, x 1,250 to 1,500 um and y 1,350 to
1,450 um, among the clock roots (``clknet_0_pad_clk_regs`` and the root
buffer's input net are among their sources).

Not done
--------

When this record was written the second ECO round was beginning. The
second to fourth ECO rounds, the final stage, the sign-off command with its
extraction, IR drop and current maps, the hand-off views and the own checks
(clock tree, utilization, current density, the stricter antenna deck, scan
shift, the four-state reset check and MBIST on the final netlist) have not
run on r32. From 2320ec8 the ECO's detailed route writes its
markers every fifth iteration (``reports/eco_drc.rpt-5.rpt``, ``-10`` and
on), so that a rerun shows where such a plateau lies.
