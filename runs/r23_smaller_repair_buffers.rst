r23 Slack-rich repair buffers made smaller in the first ECO round
=================================================================

This run answers r22's utilization miss (53.90% against 52%). It takes
r20's routed database, as r22 did and for the same reason (see r22), through
``make eco-rounds`` of 2b4663c: four rounds, the first of which makes
slack-rich repair buffers smaller, then the whole sign-off but bench,
coverage and mutants on the resulting layout, in pieces. RTL of 4d7be9c;
``make -o <build>/results/9_route.odb eco-rounds NUM_CORES=8`` in a tree of
2b4663c. Excerpts are in ``r23/``.

Changes
-------

- ECO, slack-rich repair buffers smaller (2b4663c). In the first round
  only, every buffer that repair_design or placement added (named wire,
  place, fanout, max_length, split or rebuffer) and that drives no clock
  goes smaller by the rules of ``ECO_DOWNSIZE`` (``1.0 2 0.6 1``): two
  sizes where its output keeps 1.0 ns of setup slack, then, on slacks read
  again, one size where it keeps 0.6 ns; never below buf_2. The slacks of
  a batch are read before any buffer of it is swapped.
- The probes behind the rule, on r21's database with r21's sign-off
  extraction (func mode, both corners): r21's logic held about 428,000
  um2 of buffers, among them 5,106 buf_8 on long wires. Two sizes at 1.0
  ns took 4,721 buffers and 65,155 um2 and left the worst setup slack at
  0.05 ns; adding one size at 0.6 ns took 2,025 more and 17,005 um2 and
  left -0.15 ns (TNS -0.48 ns), the same in a new session on the written
  database. One batch at 0.7 ns read -0.54 ns and one at 0.5 ns -0.63 ns.
  Swapping one buffer at a time with a slack read after each swap read
  -8.47 ns in the same session, where a new session on the written
  database read no failing path; that way was dropped, since the round's
  repairs would have worked on the wrong timing.

ECO rounds
----------

``r23/eco_rounds.txt``. A first try ran out of memory in round 1's
detailed routing (killed while r22's sign-off ran beside it) and was run
again from the start on eight threads; the figures are those of the second
try.

.. list-table::
   :header-rows: 1

   * - round
     - at its start (WNS / TNS / worst hold, ns)
     - changes
   * - 1 (routed database)
     - -0.96 / -25.44 / -0.09
     - 4,635 buffers two sizes smaller (63,896 um2), 1,961 one size
       smaller (16,448 um2); 6,944 cells new, resized or moved, 10,876
       nets rerouted; 111 nets then broke the router's antenna rule and
       took diodes
   * - 2
     - -1.20 / -177.38 / 0.05
     - 102 cells; 200 nets
   * - 3
     - -1.30 / -232.92 / 0.08
     - 12 cells; 24 nets
   * - 4
     - -1.30 / -233.10 / 0.08
     - 6 cells; 12 nets

The figures at a round's start are read with the flow's constraints,
scan_en and test_mode free. From round 2 on, their worst paths are the
test-mode reset bypass: rst_n through ``u_core_reset_sync/u_bypass`` and
the reset tree to the RESET_B pins, which the flow bounds by the 7.14 ns
of ``flow/constraints/common.sdc``. The first round read its slacks with
test_mode held at 0, where that path is blocked, and made the wire
buffers after the rst_n pad smaller. Sign-off times that path only in
shift mode, bounded by the 50 ns scan period (``shift.sdc``), and the
round's own setup repair, with scan_en and test_mode held at 0, read
0.080 ns in rounds 3 and 4. The extraction of round 3 passed setup and
hold in every mode in the sign-off's own timing (func 0.080 ns, shift
0.111 ns, hold 0.078 ns).

Sign-off
--------

Subset (``r23/signoff.txt``, ``r23/timing.txt``): 20 checks pass; open
only rtl (the ``tool:`` row) and routing (the locked top_layer row).

- Setup passes in every mode at every corner: worst 0.080 ns (func and
  mbist, slow; u_qeven into ``read_data[0][1]``), shift 0.111 ns (the
  status_error output's bound; r22 0.549 ns).
- Hold passes: worst 0.081 ns (fast), shift included.
- Clocks pass (clock-pin slew 144 ps), IR drop 0.47% (5.68 mV) at
  168.98 mW (r22 170.18 mW), slew and load limits, corners, parasitics,
  gatesim, equiv, crossings, sdc, constrained and exceptions pass.

DRC (``r23/drc.txt``): every rule passes; the check fails only because
the pending row ``nowra_qp:drc`` still stood in the tree of 2b4663c (it
went with r22's record). The density deck reads Activ at 35.06% against
its 35% minimum (r22 35.44%), Metal2 35.28%, Metal5 52.07%.

LVS (``r23/lvs.txt``) passes, 26 of 26.

Own checks (``r23/own_checks.txt``):

- ``scripts/utilization_check.py``: 51.65% of the free core against 52%
  (1,792,546 um2 of logic and 18,028 um2 of antenna cells; r22 53.90%);
  passes.
- ``scripts/clock_tree_check.sh``: clk insertion 3.265 ns, skew 0.624 ns;
  passes.
- ``scripts/current_density_check.py``: Via4 1.973 on 29 arrays (r22
  1.987), every other layer passes; fails.
- ``scripts/antenna_strict.sh``: 32 markers on 6 gates of three logic
  nets (r22: 12 gates of six): ``u_core/u_bounds/hold59698`` on
  ``bound_din[39]`` at 201.65 and ``read_data[7][11]`` at 200.66 as in
  r22 (that one 200.29 there), and one new place at (911.47, 720.0) um at
  200.09; the other four of r22's nets were rerouted in round 1 and are
  no longer marked. Fails.
- ``make netsim``: scan shift through all eight chains, the four-state
  reset check and MBIST on all 11 macros pass on the final netlist.

Decision
--------

The smaller repair buffers go into the flow as they are: utilization
passes with setup, hold, clocks, DRC and LVS kept on one layout. Two
costs are recorded: the first round rerouted 10,876 nets (its detailed
routing took most of the round's hour on eight threads), and Activ
density fell to 0.06 points above its minimum, since the freed row space
goes to filler cells, which carry little Activ, while the fill adds Activ
only outside the rows. More Activ in the fill is the margin to take next,
before any change that frees more row space.
