r19 Fourth and fifth ECO rounds and the grid ECO
================================================

This run takes r17's third ECO round (build z-eco3) through two more ECO
rounds, each read with the sign-off extraction of the round before (builds
z-eco4 and z-eco5), and then puts the grid stage's present rail vias onto
the routed database by a scripted grid ECO, since r18 showed that a whole
run on the new grid first needs a fix of the shift-mode hold repair. RTL of
4d7be9c, grid of ccd986c, ECO rounds of b5eb1a6, grid ECO of 689ba73 and
final stage of 2c984c7. It answers these misses of r17:

- Setup -0.290 ns on 24 endpoints, the worst through an o21ai_1 that drove
  88.5 fF with 1.34 ns of slew.
- Clock skew 0.707 ns against 0.7 ns, u_reven's clock pins 0.114 ns ahead
  of the next bank.
- Via1 current density 5.71 times the limit read per square micron of cut
  (1,207 arrays over), Via2 and Via3 1.53 times, Via4 1.84 times.

Excerpts are in ``r19/``.

Changes
-------

- ECO (b5eb1a6): on every failing setup path a logic cell with more than
  0.6 ns of output slew at the slow corner gets a buffer beside it that takes
  its loads; a bank whose clock pins arrive more than 0.65 ns before the
  latest register gets a buf_8 in front of them. (Round 4 ran this script
  before its slack print was corrected in the same commit, so its log shows
  the path's slack in seconds.)
- Grid ECO (``make grid-eco``, b66d442, 97e5a6a and 689ba73): every rail with a stack
  under a Metal2 strap gets the grid stage's Via1 rows (flow/rail_vias.tcl),
  and each rail of the other net the stack's Via2 to TopVia1 at the first of
  nine places on or up to four 0.42 um tracks beside it where Metal3 to
  Metal5 are 0.3 um clear of every shape in the streamed layout, with every
  place's Metal2 pad inside its strap. No route moves.
- Final stage (2c984c7): every rail of a strap's net that crosses the strap
  without a Via1 gets the five-cut array and the rows.
- Current-density check (97e5a6a): an array without a row of its own in the
  current map shares the row of the nearest array by cuts
  (``r19/own_check_tests.txt``).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - figure
     - r17, third round
     - fourth round
     - fifth round and grid ECO
   * - setup, slow
     - -0.290 ns, 24 endpoints
     - -0.026 ns, 1 endpoint
     - passes, worst 0.036 ns
   * - hold, every mode
     - passes
     - passes
     - passes
   * - insertion and skew (own check)
     - 3.184 ns, 0.707 ns
     - 3.183 ns, 0.592 ns
     - 3.183 ns, 0.592 ns
   * - cells changed, nets rerouted
     - 151 cells, 304 nets
     - 17 cells, 36 nets
     - 14 cells, 30 nets

The fourth round buffered the o21ai_1 (one driver buffer), delayed
u_reven's clock by one buf_8 and added five repeaters for long wires; the
fifth found no early bank, no weak driver and no scan hop to mend
(``r19/eco_rounds.txt``).

The grid ECO added 587,640 Via1 cuts on 12,303 rails and stacks for 7,290
of the other net's 12,360 rails (3,949 of them off the rail); the final
stage gave 38 rails without a stack their Via1. The first grid ECO let an
off-rail stack stand past the end of a strap that stops on a rail, and the
sign-off DRC marked four Metal2 spacings (M2.b); the second kept off-rail
stacks inside their straps but still put one on the rail at a strap's end,
with half its Metal2 pad outside the strap, and DRC marked one spacing
there (``r19/drc_first_grid_eco.txt``). The third keeps every pad inside its
strap (689ba73); the figures below come from it. It has 16 fewer supply
stacks than the second.

Sign-off
--------

Sign-off without bench and mutants (``r19/signoff.txt``, ``r19/timing.txt``)
and the own checks (``r19/own_checks.txt``) on the final database after the
corrected grid ECO:

- Setup passes in every mode at every corner; the worst path, 0.036 ns at
  the slow corner, runs from the bank read register ``read_data[6][9]``
  into ``operand_a[0][7]`` of lane 0. Hold passes everywhere (worst
  0.012 ns), as do recovery and removal.
- Electrical, clocks (clock-pin slew at typical), antenna, IR drop
  (VDD 0.47%, 5.64 mV; VSS 0.39%, 4.71 mV; r17 0.52% and 0.43%), grid,
  equiv, gatesim and the other structural checks pass. rtl stays open on
  the MBIST read register (``tool:`` row), and routing on the locked
  top_layer limit.
- Clock insertion 3.183 ns and skew 0.592 ns pass.
- Current density: Via1 0.684, every metal layer, TopVia1 and TopVia2 pass;
  Via4 reaches 1.827 on u_reven's supply pin at (1014.32, 679.10) um and
  1.804 on u_bounds' at (2448.74, 405.32) um, and 90 Via2, 90 Via3 and
  117 Via4 arrays are over, the five-cut ones at most 1.314 times at the
  ends of Metal2 straps along u_vec's halo (y 1905.12 um).
- Utilization 53.83% against 52%.
- Scan shift through all eight chains, the four-state reset check and
  MBIST on all 11 macros pass on the final netlist.
- LVS passes (26 of 26) and DRC passes every rule (``r19/lvs.txt``,
  ``r19/drc.txt``).
- The stricter antenna deck (``scripts/antenna_strict.sh``) runs its 31
  rules on the GDS and marks nothing (r16: three nets, 30 markers; r17's
  run wrote no report).

Area recovery
-------------

A step that took every buffer, inverter and two-size gate with more than
0.5 ns of setup slack one size down was tried as a sixth round on r19. It
changed 9,571 cells (70,814 um2, enough for about 52% utilization), but the
ECO's ``report_wns`` then read -10.80 ns while its worst reported path
missed by 0.036 ns; taking back the changes on failing paths found only
nine. The cause was not found, the round was stopped during its reroute of
17,086 nets, and the step was not kept.

Open
----

- Utilization 53.83% against 52%.
- Current density on Via2 to Via4 (see above).
- The shift-mode hold repair of the tree stage can lock delay cells into
  functional paths (r18); a whole run on the grid of 5f39ef1 waits for it.
