r22 Four ECO rounds with the rules of f21eb1b, DRC and LVS on one layout
=========================================================================

This run takes r20's routed database through ``make eco-rounds`` of
19851c6: four rounds, every one with the ECO rules of f21eb1b (late clocks
for failing registers, clock pins far from their leaf buffer), and the
final stage's Metal5 fill with tiles only. It then runs the whole sign-off
but bench, coverage and mutants on the one resulting layout, in pieces:
the subset of checks, DRC and LVS side by side, then the project's own
checks. RTL of 4d7be9c. Excerpts are in ``r22/``.

Why r20's routed database
-------------------------

Between ec75c36, whose flow built r20 from an empty build folder, and
19851c6 the stages up to routing changed in two places only: the grid
stage's pad-ring queries (6b46ac1), which write a byte-identical grid
database, and four ECO settings added to ``flow/config.mk``, which only
``flow/eco.tcl`` reads. The routed database of a whole run at 19851c6 is
therefore r20's. Since ``flow/config.mk`` is an input of every stamped
stage, ``make`` would have run every stage again; the run copied r20's
build (results up to ``9_route.odb``, no ECO or final results) to a new
build folder of a tree of 19851c6 and ran ``make -o
<build>/results/9_route.odb eco-rounds NUM_CORES=10`` there, which keeps
the routed database as it is. A first try named the routed database by a
relative path, which ``make -o`` does not match, and started synthesis
again; it was stopped after two minutes, having rewritten only the core
size and floorplan results, which the ECO rounds do not read.

ECO rounds
----------

``r22/eco_rounds.txt``. Each round starts from the sign-off extraction of
the round before, with both corners loaded and the flow's constraints:

.. list-table::
   :header-rows: 1

   * - round
     - at its start (WNS / TNS / worst hold, ns)
     - cells new, resized or moved; nets rerouted
   * - 1 (routed database)
     - -0.96 / -25.44 / -0.09
     - 536; 1,140 (three clock pins moved, 128 scan-hop delay cells, 80 hold buffers)
   * - 2
     - -0.12 / -1.10 / 0.04
     - 58; 122
   * - 3
     - 0.00 / 0.00 / 0.08
     - 10; 20
   * - 4
     - 0.00 / 0.00 / 0.08
     - 3; 6

Round 1 gave the same figures at its start as r20's first round, and the
rounds took 1 h 46 min (02:54 to 04:40) on ten threads beside other runs.

Sign-off
--------

Subset (``r22/signoff.txt``, ``r22/timing.txt``): 20 checks pass; open
only rtl (the ``tool:`` row) and routing (the locked top_layer row).

- Setup passes in every mode at every corner: worst 0.040 ns (func and
  mbist, slow; u_rodd into ``read_data[6][16]``), shift 0.549 ns.
- Hold passes: worst 0.081 ns (fast), shift 0.081 ns.
- Clocks pass (clock-pin slew included), IR drop 0.48% (5.72 mV) at
  170.18 mW, slew and load limits, corners, parasitics, gatesim, equiv,
  crossings, sdc, constrained and exceptions pass.

DRC (``r22/drc.txt``): every rule passes. The check fails only because
the pending row ``nowra_qp:drc`` still stood in this tree, and the command
asks for its removal. The kit's density deck in the same run reads
Metal5 at 51.98% (r20: 61.28%); Activ is lowest against its minimum
(35.44% against 35%), then Metal2 (35.24% against 35%).

LVS (``r22/lvs.txt``) passes, 26 of 26.

Own checks (``r22/own_checks.txt``):

- ``scripts/clock_tree_check.sh``: clk insertion 3.246 ns, skew 0.612 ns
  (SRAM clock pins included); passes.
- ``scripts/utilization_check.py``: 53.90% of the free core against 52%;
  fails.
- ``scripts/current_density_check.py``: Via4 1.987 times the limit on
  u_bounds' VDD pin at (2448.74, 364.77) um, 29 arrays over; Via1 0.610,
  Via2 and Via3 0.980, every metal layer passes; fails.
- ``scripts/antenna_strict.sh``: 68 markers, the same six nets as r20
  (12 gates, largest ratios 200.00 to 201.65 against 200; the listing by
  the parser of 0e3a4cf is in the excerpt); fails.
- ``make netsim``: scan shift through all eight chains, the four-state
  reset check and MBIST on all 11 macros pass on the final netlist.

Reading the misses
------------------

- Antennas: the six nets are logic nets, not nets across a bank edge: a
  repair buffer or register driving one or two gates over a long Metal2
  run, e.g. ``u_core/u_bounds/hold59698`` on ``bound_din[39]`` (201.65)
  and ``u_core/u_rodd/wire61650`` (200.44). The driver joins the net only
  above Metal2, so the stricter deck lets the Metal2 ratio stand, and the
  sum over Metal1 and Metal2 comes to 0.0 to 0.8% over 200. The router's
  check passes them, and ``repair_antennas -ratio_margin 5`` on r20's last
  round inserted no diode on them, so the router's own model does not see
  them.
- Via4: in r20's current map the TopVia1 arrays in the band 350 to 420 um
  over u_bounds carry 4.0 mA at the eastmost TopMetal1 stripe (x about
  2447 um) and 0.5 mA at x about 2145 um, and the Metal5 strap segments
  carry more current the nearer they lie to the east end; the east VDD pad
  at (2670, 545) um is the nearest feed. The arrays at the east ends of the
  straps take the most.
- Utilization: of 1,872,221 um2 of logic, about 428,000 um2 are buffers
  (r20's database: 5,106 buf_8 on long wires from repair_design, 12,144
  buf_1 from placement).

Decision
--------

The ECO rules of f21eb1b and the Metal5 tile fill close setup, hold,
clocks, DRC and LVS on one layout made by ``make eco-rounds`` from the
routed database. The ``nowra_qp:drc`` row goes. Utilization is taken up
by a step that makes slack-rich repair buffers smaller (2b4663c).
