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
folder, the first layout of this RTL since r30 and r31 were lost, up to and
through the first ECO round; the run stopped when its session ended. The
second and third ECO rounds were run one at a time with ``make eco`` on the
database of the round before and the sign-off extraction of its final
views, in the same build folder, with the ECO of 43e2f22 and 9371ba7, and
the final stage, the sign-off command, the hand-off views and the own
checks of each round's result as ``make signoff`` runs them. No fourth
round ran to its end. Excerpts are in ``r32/``. ``r32/layout.png`` is the
third round's GDS (seal ring and fill included).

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

Second ECO round
----------------

The round ran in the build folder of the first (``make eco
ECO_INPUT=9_route_eco_1.odb`` with the extraction of the first round's final
views, 10 threads, ``r32/eco_round2.txt``). Its first start stopped before
it changed anything, at the search for weak drivers on failing setup paths:
a failing path ended at a top-level port, which has no cell, and the script
asked that cell for its master (``invalid command name "NULL"``). From
43e2f22 the search passes over such pins, and the round ran again.

It read WNS -0.32 ns and TNS -4.66 ns with the flow's constraints, gave 49
failing registers a later clock, moved 4 clock pins to a nearer leaf,
buffered 31 long wires and 15 drivers, and its setup repair ended with 2
endpoints left on its own estimate (22 cells made larger), with 26 hold
buffers: 144 cells new, resized or moved and 281 nets rerouted. Its
detailed route began at 2,069 violations and reached 0 at its sixth
iteration (31 from the fourth to the fifth, 22 of them in one 50 um window
at (1,450, 1,550) um between two nets); one diode then went in and the
reroute ended with no violation and no antenna marker. The round took 48
minutes.

Sign-off of the second round
----------------------------

``r32/signoff_round2.txt``. The command (``-j 8 --record``, 1 h 58 min
beside the third round's ECO) read SIGNOFF FAIL with one failing check
besides the open rtl and routing rows: clocks, where 8 of 10,995 clock pins
saw more than 150 ps of slew at the typical corner (175.12 ps at
``u_addr_gen/port_din[147]``). Setup passed at 0.064 ns (slow corner,
``u_sequencer/dot_time[0]`` to ``op_tag[6]``), hold at 0.055 ns (fast
corner), IR drop at 0.385% on VDD (4.62 mV) and 0.320% on VSS, DRC (0
markers counted; 656 Pad.fR at the bond pads not counted) and LVS (26 of
26); power 150.7 mW at typical on ``+test=workload``.

Those eight pins hang on leaves 809, 816 and 850, whose buffers stood at
y 1,898 to 1,901 um below u_vec (y 1,916 to 2,053 um) while the registers
(u_addr_gen's port_din) lay above it at y 2,113 to 2,174 um; the ECO's
rule for far clock pins had found no nearer leaf with room.

The own checks on this round (``r32/own_round2.txt``):
``scripts/current_density_check.py`` passes at 0.739 of the limit at worst
(TopVia1, one nine-cut VSS array at (2,258.8, 359.3) um), with Via2, Via3
and Via4 at 0.730 on one five-cut VSS stack at (1,124.8, 1,232.3) um, Via1
0.614 and every metal layer at 0.571 or less, on the command's current maps
at 1.25 times the workload's currents. ``scripts/utilization_check.py``
reads 50.85% (PASS against 52%). ``scripts/clock_tree_check.sh`` fails
on skew: clk 0.732 ns (limit 0.7) from u_amat2's A_CLK at 2.601 ns to
u_amat0's at 3.332 ns, insertion 3.332 ns (limit 3.5). The reset check and
MBIST on the final netlist passed (11 of 11 macros, the planted fault
reported); the scan-shift compile was ended by the kernel for memory, as
was ``scripts/antenna_strict.sh``, both running beside the command and the
third round's ECO.

Third ECO round
---------------

From 9371ba7 the ECO moves a leaf buffer whose every sink lies more than
``ECO_LEAF_SINK_DISTANCE`` (150 um) from it, and one of whose clock pins is
over ``ECO_CLOCK_PIN_SLEW`` at the slow corner, to the middle of its sinks
together with the tree's dummy loads on its net. The round read the second
round's database with the extraction of its sign-off run (8 threads,
``r32/eco_round3.txt``): WNS -0.14 ns and TNS -0.75 ns with the flow's
constraints, no new late clock, two delay cells made smaller for the skew
bound, leaves 809, 816 and 842 moved above u_vec (by 227 to 263 um), 12
clock pins moved to a nearer leaf, 3 cells made larger, 6 hold buffers: 19
cells new, resized or moved and 46 nets rerouted. Its detailed route began
at 265 violations and reached 0 at its fifth iteration; one diode went in
and the reroute ended with no violation and no antenna marker. The round
took 34 minutes. Its final stage ran in a second build folder, so that
the second round's sign-off could end on its own views.

Sign-off of the third round
---------------------------

``r32/signoff_round3.txt``. The command (``-j 8 --record``, 2 h 0 min, with
the hand-off views, ``scripts/antenna_strict.sh`` and ``make netsim``
beside it) reads SIGNOFF OPEN: 26 checks pass and only the rtl and routing rows that
``signoff/pending`` holds open fail. Setup passes at 0.0643 ns (slow corner,
``u_sequencer/dot_time[0]`` to ``op_tag[6]``; shift mode 0.116 ns), hold at
0.080 ns (fast corner, into ``read_data[1][16]``), clock-pin slew at the
typical corner (24 of 24 items of the clocks check), IR drop (0.385% on VDD, 4.62 mV, and 0.320% on VSS at the
workload's power, 150.6 mW at typical), DRC (863 rules, 0 markers counted;
656 Pad.fR at the bond pads, inside the kit's cells, not counted) and LVS (26
of 26).

The own checks (``r32/own_round3.txt``): current density passes at 0.738 of
the limit at worst (TopVia1, the nine-cut VSS array at (2,258.8, 359.3) um),
Via2 to Via4 0.730 on one five-cut VSS stack at (1,124.8, 1,232.3) um, Via1
0.463 and every metal layer 0.510 or less. Utilization reads 50.86% (PASS
against 52%). ``scripts/antenna_strict.sh`` passes with no marker (31
rules). Scan shift passes through all eight chains (1,363 or 1,364 flops,
14,890 bits checked), the four-state reset check passes, and MBIST on the
final netlist passes on 11 of 11 macros with the planted fault reported.
``make handoff`` wrote every view. ``scripts/clock_tree_check.sh`` fails:
clk insertion 3.505 ns (limit 3.5) and skew 0.904 ns (limit 0.7), from
u_amat2's A_CLK at 2.601 ns to u_amat0's at 3.505 ns; the latest register
is at 3.265 ns. rx_clk reads 2.808 ns and 0.611 ns.

Clock tree at u_amat0
---------------------

u_amat0's clock runs from ``clknet_8_251__leaf_pad_clk_regs`` through its
clock gate, its bank clock buffer and ``eco_bank_clock_delay61884``, a
buf_8 that the second round's early-bank rule put in front of its two pins
(bank clock 3.175 ns against that round's bound of 3.411 ns). The rule
takes the latest register of clk less ``ECO_CLOCK_SKEW_TARGET``, and in the
flow's constraints the latest were the link transmitter's flops (4.04 to
4.06 ns), which clk reaches through the link clock mux as well as rx_clk;
60 of clk's 10,247 register clock pins are reached by two clocks. The first
round had put such a delay in front of ten other banks. In the third round
the same net ``clknet_8_251`` came to drive leaves 809 and 816, moved about
250 um across u_vec, and u_amat0's pins went from 3.332 ns to 3.505 ns.

From 2b8b1cf the ECO leaves pins that more than one clock reaches out of
the register arrivals and takes out a bank clock delay of an earlier round
whose bank arrives more than ``ECO_CLOCK_SKEW_TARGET`` after clk's earliest
pin. The new step, run alone on the third round's database with its
sign-off extraction, takes out u_amat0's delay and no other (3.505 ns
against a bound of 3.251 ns).

A fourth round with it ran on the third round's database and sign-off
extraction (one cell changed, three nets rerouted, route clean), followed by
the final stage and the command's extraction alone (``--only parasitics``)
and ``scripts/clock_tree_check.sh`` (``r32/eco_round4.txt``). clk's
insertion is now 3.350 ns and passes, and its skew is 0.749 ns and fails.
u_amat0 is still clk's latest sink (3.350 ns, through ``clknet_8_251``),
85 ps after the latest register, and u_amat2 (2.601 ns) and u_qodd
(2.606 ns) are the earliest. The round's own timing put every bank at or
after its bound of 2.615 ns, so it gave no bank a delay. No sign-off of
the fourth round was run.

Not done
--------

The command's rtl row (``tool:``) failed again in both sign-off runs, as
listed in ``signoff/pending``, and once more alone on the fourth round's
final database (``signoff run --only rtl``, signoff 1.6d, 689 s): 4 of 6
items pass, and 1,213 of 11,353 registers (u_mbist/macro_third among them)
and 16 BIST_MEN macro inputs are reported as differing from the RTL. The clock tree's skew stays over its limit
after the fourth round, which had no sign-off run.
The second round's scan shift and ``scripts/antenna_strict.sh`` were ended
by the kernel for memory and were not run again on that round.
