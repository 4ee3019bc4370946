Design review
=============

Each row below is one finding with the case that shows it, its fix and the
test or run that covers it. Bench runs are ``+test=NAME`` of
``tb/nowra_qp_tb.sv``, unit benches are ``tests/units/*_tb.sv`` and sign-off
checks are named by corner and mode. The status says whether the covering
test exists now and, if not, at which stage it comes. No row is closed until
its test has run and passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 22 20 15

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Macro rows were wider than the core. An R row of two 702.83 um banks
       and a 120 um gap took 1,525.7 um in a core of about 1,500 um, perhaps
       1,400. The gap carried about 480 north-south nets through 500 tracks,
       and the ratio test sat far from the lanes.
     - high
     - Stacks in the corners, J and R to the west, A and the vector bank to
       the east, every bank facing a channel of its own (:doc:`plan`,
       Floorplan).
     - The width and track budget in :doc:`plan`,
       ``scripts/check_floorplan.py``, the congestion map of the trial
       placement and a global route without overflow.
     - ``scripts/check_floorplan.py`` passes on run r01. With the bounds bank
       on the south edge (r03) the placement estimate fell from 11,250 to
       5,918. Face-to-face pairs overflowed at their shared mouths, and with a
       channel for each bank and the vector bank in the northeast stack global
       routing ends at 372 after 60 iterations (r06), at two channel mouths, so
       this row stays open.
   * - R2
     - The rotation loop left out the next pivot. The 30-cycle chain ran only
       to c and s, the next pivot came from a lane 2L = 10 cycles later, so
       the pace was about 40 and the sweep 600 cycles, not 450. The Newton
       subtraction had no cycle of its own.
     - high
     - The angle unit closes the loop itself with L = 4, 26 cycles for an add
       and 30 for a drop.
     - ``tests/units/angle_unit_tb.sv``, which fails above 26 or 30 cycles,
       and the bench's ``iteration_cycles`` figure.
     - Passes: 24 cycles for an add and 30 for a drop in
       ``tests/units/angle_unit_tb.sv``.
   * - R3
     - The iteration budget left out lane work, namely about 124 cycles of
       cross-products, 96 step updates and up to 128 products for each R-row
       rotation of a drop. The iteration came to 1,450 to 1,550 cycles.
     - high
     - Separate budgets for add (1,260) and drop (1,291).
     - The goal ``bench_max_iteration_cycles`` at most 1,400 with
       ``+test=random`` (cold-start add sequence, drop at a full working set),
       and every result's ``iteration_cycles`` checked against the port
       timing.
     - Passes in the bench of 4c0af12. The runs reach a cold-start add
       sequence, a drop at q = 16 and exchanges, and the longest iteration
       is 1,354 cycles, a drop at q = 16 (rows P1 and P2).
   * - R4
     - A zero or extreme pivot pair. A diagonal Hessian with box constraints
       gives the pair (0, 0), where rsqrt(0) is infinite and c = 0 x inf.
       Pairs below 2^-63 flush and pairs above 2^64 overflow.
     - high
     - b = 0 gives c = 1, s = 0 and no rotation. Pairs are scaled by a power
       of two.
     - ``+test=extreme`` and ``tests/units/angle_unit_tb.sv``.
     - ``+test=extreme`` matches the model on every result frame and the unit
       bench passes the R4 cases. The run is listed only for its iteration
       count.
   * - R5
     - Packet data was committed before its CRC. A period packet cut at byte
       200 overwrote the linear term and 33 bounds, an early packet wrote
       bounds during the ratio test, and a configuration packet rewrote A
       under a running solve.
     - high
     - A staging area with a base-bit commit. A configuration frame aborts the
       solve and invalidates the configuration.
     - ``+test=packets``.
     - ``+test=packets`` matches every expected frame. The run is listed only
       for its iteration count.
   * - R6
     - MBIST entry, exit and abort were unguarded. The datasheet forbids any
       access in the cycle before and after BIST_EN changes. A start in
       mid-solve raised BIST_EN with MEN high, ``trst_n`` during March C-
       dropped it with BIST_MEN high, and a scanned flop drove BIST_EN during
       shift.
     - medium
     - Park the solver, keep an idle cycle on each side of a BIST_EN change,
       and use the same order on done, abort and ``trst_n``. BIST_EN and MEN
       are held low in ``test_mode``. Both clock pins of a port share one
       gated clock net.
     - The wrappers' assertion of the datasheet rule in every bench run,
       ``+test=mbist`` (start in mid-solve, ``trst_n`` during March C-) and
       the scan shift simulation.
     - The wrapper assertions hold in every bench run, and ``+test=mbist``
       passes its MBIST checks. ``scripts/netlist_mbist.sh`` passes on the
       final netlist of r08 (11 of 11 banks, the planted fault reported), and
       ``scripts/netlist_scan_shift.py`` on those of r08 and r09 (eight
       chains, every bit checked).
   * - R7
     - The via current limit was read per cut. 0.4 was taken as mA a cut,
       28 times the limit of a minimum cut.
     - medium
     - Read the limit per square micron of cut and size cut arrays from the
       current map.
     - ``scripts/current_density_check.py`` at 1.25 x peak, against 70% of
       the LEF limit read per square micron of cut.
     - The script was seen to fail on a current map with one Via4 row raised.
       On the command's current maps of r15 after the ECO it fails: 7.94
       times the limit at Via1 of a VSS rail beside a macro's halo, which
       pdngen had joined to the straps at one end only. r16 joins such rails
       at every Metal2 strap end (final stage of 96abf34). The script of
       6f741dd, which no longer runs out of memory, fails on r16 after the
       ECO: the worst Via1 array is 5.73 times the limit and 1,210 Via1
       arrays are over, since each rail takes one row of five Via1 cuts at
       each strap. Every metal layer passes. r17 after its third ECO round:
       5.71 times at the end of a Metal2 strap along u_vec's halo, where
       the current map turns the strap's share of the current into the
       rail (1,207 Via1 arrays over). From 5f39ef1 the grid stage draws Via1
       rows on a Metal1 plate beside every rail stack under the Metal2
       straps and the stack's Via2 to TopVia1 on the other net's rails; r19
       puts them onto r17's routed database by the grid ECO, and Via1 then
       reads 0.684 (the check of 97e5a6a shares a current-map row among the
       arrays that the solver lumps into it). Via4 on the banks' supply pins
       (1.827) and Via2 to Via4 at some strap ends (1.314) stay over. r20,
       a whole run on that grid with 8 um Metal5 straps over the banks
       (ec75c36): Via1 0.618, Via2 and Via3 0.986, Via4 1.981 on 29 arrays
       (most at the east ends of u_bounds and u_amat3, which now carry two
       to three times the current). r22 (four ECO rounds of 19851c6 on
       r20's routed database): Via4 1.987 on 29 arrays; in the current map
       the arrays nearest the east VDD pad take the most, and the 8 um
       straps leave no room for larger arrays. r23 (smaller repair
       buffers, 2b4663c): Via4 1.973. r26 (RTL of 5e9b21f): Via4 2.045 on
       37 arrays, and Via2 and Via3 1.117 on one VSS array; r29 Via4 2.054.
       The grid of af5a79e (fewer bank taps, half-pitch TopMetal2 straps,
       strap end stacks) reads 0.860 when probed on r29's routed database.
       r32, routed on it, passes on the command's current maps of its
       final database (third ECO round): 0.738 at worst on a TopVia1 VSS
       array, Via2 to Via4 0.730, Via1 0.463, every metal layer 0.510 or
       less (second round 0.739). Passes.
   * - R8
     - Two lanes cannot hold the budgets. A J column pair takes 32 cycles and a
       drop rotation up to 64, so an iteration takes about 1,650 cycles.
     - medium
     - ``LANES`` stays 3.
     - The trial synthesis record in ``runs/`` with cell counts for both lane
       counts.
     - Three lanes take 20,419 cells in r01. Two would save about 6,800, but
       the core's schedules are written for three and the budget is missed even
       so.
   * - R9
     - SRAM inputs need 0.85 to 1.0 ns of hold. Every driven macro input
       needs a delay cell, 1,452 inputs with the byte masks tied, or 24,000
       to 47,000 um\ :sup:`2` of delay cells.
     - medium
     - Channels sized for the delay cells, unused byte masks tied.
     - Sign-off hold at slow and fast in every mode, and the channels'
       utilization at placement.
     - Hold is repaired at slow and fast after the clock tree (916 buffers
       in r11). In r11 the bank clock gates drove their banks' clock pins
       alone, and the slew raised the banks' hold time to 2.3 ns (-1.58 ns
       at slow); a buffer now follows each gate. In r13 hold repair after
       the tree put in 746 buffers, sign-off before the ECO found 20 bank
       data inputs short by up to 0.23 ns at slow, and after the ECO hold
       passes at every corner in every mode. Closed.
   * - R10
     - The link output hold at the fast corner is about 0.15 ns short.
     - low
     - About 0.2 ns of added delay on ``tx_data`` and ``tx_valid``.
     - Sign-off output hold on the tx ports at fast in func and mbist.
     - Hold repair with both corners loaded gave the forwarded clock the
       slow corner's latency at the fast one and put 20 delay cells on each
       output, which failed setup by 10.6 ns (r08). The flow now leaves the
       outputs out of hold repair, and since r10 a kept delay cell stands
       in front of each link output pad. At sign-off (r11) output hold passes
       at every corner (+0.15 ns at fast) and output setup passes, and both
       pass again after the ECO of r13. Closed.
   * - R11
     - The kit's fast SRAM view is characterized at -55 C, the cells and pads
       at -40 C.
     - low
     - None possible, because the kit has no other view. Every fast-corner
       macro figure carries the caveat.
     - The sign-off timing report at fast, read for macro paths.
     - The caveat stands in :doc:`plan`. The fast-corner reports of run r23
       were read for the three worst setup and hold paths of each mode. Hold
       passes there (worst 0.081 ns), and none of those paths ends at a
       macro.

Second review
-------------

These cases were found by reading the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 22 20 15

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - No exchange when the blocking row depends on the working set or the set
       is full. With H = I, g = (-3, -3, 0, ...) and rows x1 <= 1, x2 <= 1 and
       x1 + x2 <= 3, lowering the third bound to 1.5 gives a zero R diagonal.
       The right answer is (0.75, 0.75).
     - high
     - Dependence test and exchange as in :doc:`algorithm`, section Add,
       steps 2 and 4.
     - ``+test=dependent``.
     - ``+test=dependent`` gives (0.75, 0.75) and matches the model at q = 16
       too. The exchange takes three iterations, the longest 1,349 cycles
       (row P2).
   * - S2
     - Factors and residuals are never refreshed, so FP32 error builds up over
       millions of rotations. A bias of 1e-8 a rotation shrinks J by about 21%
       in a minute. A rebuild for q = 16 takes about 5,120 cycles, but only
       about 800 are left in a period.
     - high
     - Not built. A periodic rebuild of J and R from L^-1 in idle cycles, using
       the unused halves of the factor banks, is proposed.
     - No test yet. A long-run drift test over millions of rotations is
       planned.
     - Open. Not built, listed in ``signoff/pending``.
   * - S3
     - After a stop at the iteration limit, the next period started from data
       that the stored solution does not solve.
     - medium
     - g_cur and b_cur hold the point reached (:doc:`algorithm`, section
       Solve, step 5).
     - ``+test=dependent``, limit case.
     - ``+test=dependent`` (the limit case) matches the model bit for bit.
   * - S4
     - MBIST erased the configuration but left it marked valid.
     - medium
     - MBIST entry aborts the solve, invalidates the configuration and leaves
       the state cold. Frames during MBIST are rejected.
     - ``+test=mbist``.
     - ``+test=mbist`` sees the aborted result, then 'configuration invalid',
       then a correct solve after a new configuration.
   * - S5
     - Scan capture between the core and link domains was timed in no
       sign-off mode.
     - medium
     - Mode shift leaves ``scan_en`` free.
     - Sign-off timing in mode shift.
     - ``shift.sdc`` leaves ``scan_en`` free. Sign-off timing in ``shift``
       passes in run r26 at every corner (setup 0.204 ns, hold 0.070 ns).
   * - S6
     - The power workload cannot load the lanes and factor banks as sign-off
       requires. Add sweeps use 71% of the lane slots and leave the R banks
       idle.
     - medium
     - The activity for IR drop and current density comes from
       ``+test=workload``. Scaling it to one operation per lane and one read
       and one write per factor bank each cycle is not built.
     - ``scripts/current_density_check.py`` on the sign-off current maps.
     - Open, listed in ``signoff/pending``. The script runs on the maps of the
       unscaled workload (run r32: IR drop 0.38%, current density 0.738 of
       the script's limit at worst).

Plan budgets
------------

These cases came out of deriving the budgets in :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 22 20 15

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The drop sweep of 520 cycles holds no time for the reciprocals of the
       new diagonal, rinv(k) for k = p to q-1. A drop at p = 0 with q = 16
       needs 15 of them. As separate requests to an angle unit that takes one
       at a time, they push the drop iteration past 1,400 cycles.
     - high
     - Each drop request returns the reciprocal of the previous step's r
       (angle unit op 2). Ahead of the sweep, the triangular solves keep
       their sums in a register file of the core and run eight-cycle steps,
       the backward sums are formed under the forward solve, and from q = 12
       on dx runs on lane 2 beside the solves (:doc:`units`, sections
       Triangular solves and dx beside the solves).
     - ``+test=workload`` and ``+test=dependent``, which drop at p = 0 with
       q = 16, through ``bench_max_iteration_cycles``, and ``core_tb`` with
       its assertions on the solve's look-ahead, the running sums and the
       port use.
     - Passes. In the sign-off bench run (``--only lock,design,bench``)
       every run passes, with ``iteration_cycles`` of 1,354 in
       ``+test=workload``, 1,349 in ``+test=dependent`` and 1,331 in every
       other run that solves. In ``core_tb`` the drop at q = 16 takes 1,354
       cycles (1,510 before), with FWD 156, BWD 146, RATIO 342 and the sweep
       505.
   * - P2
     - An exchange at q = 16 runs a drop sweep and a second add inside one
       iteration, about 1,700 cycles. The interface promises at most 1,400
       for every problem.
     - high
     - An exchange takes three iterations (:doc:`algorithm`, sections Solve
       and Add): the pass that finds the row dependent, the exchange drop and
       the re-add. Once the dependence is found the exchange runs to its end,
       so a solve may take ``iteration_limit`` + 2 iterations, and the count
       saturates at 255. An overflow in the dependent pass now stops that
       pass before the exchange drop.
     - ``+test=dependent`` and ``+test=trajectory`` through
       ``bench_max_iteration_cycles``, ``core_tb`` (exchange breakdown) and
       ``model/check_model.py`` (limits that fall inside an exchange).
     - At q = 16 the three parts take 942, 793 and 251 cycles in
       ``core_tb``. ``+test=trajectory`` passes (1,331), and so does
       ``+test=dependent`` (1,349, row P1).
       No committed case has an iteration limit inside an exchange.
   * - P3
     - The step-update line of 35 cycles holds 96 products, but a step needs
       160. The 64 updates of b_cur have no line of their own.
     - low
     - The sequencer places them in lane slots that the rotation sweep leaves
       free (210 in the add sweep, 98 in the drop sweep).
     - ``bench_max_iteration_cycles`` with ``+test=random`` and
       ``+test=workload``.
     - The sequencer overlaps the updates with the next phase, and every
       iteration meets the budget (row P1).
   * - P4
     - A J or R channel mouth has 380 tracks. If port B's read data leaves
       the channel as a bus of its own, the pair sends 283 signals through
       it (74%).
     - medium
     - Select port B's read data after the pin registers, inside the channel,
       which brings the mouth to 220 signals (58%).
     - Global route of the first full pass.
     - The global route of run r20 ends with no overflow.

