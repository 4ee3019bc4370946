r20 Whole run on the rail-via grid with the mended shift-mode hold repair
=========================================================================

This run builds the chip from an empty build folder through every stage
(``make route``, then ``make eco-rounds`` with its three rounds, as
``make signoff`` runs them) on the grid of 5f39ef1 with the Metal5 bank
straps of ec75c36, and the tree stage's shift-mode hold repair of 76dd9a3.
It answers r18, which stopped at global route because that repair had
locked delay cells into the receive FIFO's read logic, and r19's Via4
miss on the banks' supply pins (1.827). RTL of 4d7be9c; flow of ec75c36
(build ``build/flow``, NUM_CORES=12); ``make eco-rounds`` of 58f8b3f,
which passes FINAL_DIR to ``flow/eco_rounds.sh`` (the target of ec75c36
stopped at once without it, its first run in a whole run). Excerpts are in
``r20/``.

Changes
-------

- Tree stage (76dd9a3). ``flow/cts.tcl`` lists every net whose driver has
  under ``SHIFT_HOLD_SETUP_GUARD`` (3 ns) of setup slack in the flow's
  functional constraints, and every input pin under that guard with its
  slack. ``flow/shift_hold.tcl`` then (1) puts
  ``SHIFT_LINK_CLOCK_DELAY_CELLS`` (2) delay cells on the link clock mux's
  A1 input, which carries clk to the link tree in test mode only, since on
  r18's tree database the receive FIFO's storage registers took clk
  1.16 ns (slow) and 0.76 ns (fast) before the core registers they feed in
  capture; (2) runs ``repair_timing -hold`` in shift mode with the listed
  nets untouchable; (3) puts the rest of its delay cells in front of a scan
  data pin, or in front of the input pin nearest the endpoint whose
  listed functional slack keeps 1 ns after 0.7 ns a cell, and names what
  finds no such pin. The versions tried on r18's tree database are in
  ``r20/shift_hold_versions.txt``: a guard on each endpoint's worst path
  alone let the repair put three cells on a branch 0.16 ns off it (read_empty
  -1.836 ns), and without the link clock cells 14 endpoints were left at up
  to -0.19 ns.
- Grid (ec75c36): the Metal5 straps over the banks are 8 um wide (were 4 um)
  at the same 20 um pitch, so that every Via4 array on a bank's supply pin
  has about twice the cuts. r19 has no signal wire on Metal5 over a bank.
- Grid stage memory (6b46ac1, after this run's grid stage): the pad-ring
  connection queries read a list of the supply's rings, top-metal shapes
  and TopVia2 arrays made once, instead of walking every shape of both nets
  for each query. On build r18's scan database the section took 7.3 min
  and 31.3 GB before and 10 s and 1.3 GB after, and the stage writes a
  byte-identical database (``r20/pdn_memory.txt``), so r20's figures stand
  for the grid of 6b46ac1 too.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to scan
     - 21:15 to 21:18; the size check passes (about 106,300 cells in the
       sign-off's count)
   * - grid
     - 8 min; 137 Metal5 stripes of 8 um over the banks in the grid
       database; 590,544 rail Via1 cuts and 12,360 other-net stacks as in
       r18
   * - placement, stitching
     - done at 21:36
   * - tree, hold repair
     - func (flow constraints): WNS -1.21 ns, TNS -157.12 ns, hold 0.08 ns
   * - shift-mode hold
     - -3.51 ns on 10,697 endpoints before; 97,851 nets and 185,832 input
       pins guarded; two link clock delay cells, 99 hold buffers and 132
       delay cells (76 paths to scan data pins, 12 to other pins); worst
       0.08 ns after, no endpoint left (``r20/shift_hold.txt``)
   * - global route
     - no overflow (32.47% of the resources; Metal2 56.34%, Metal3
       55.28%); WNS -0.96 ns, TNS -66.23 ns, hold -0.05 ns at the end of the
       stage (``r20/global_route.txt``; r18 stopped here at -3.57 ns)
   * - detailed route
     - 39 min at 12 threads, no violation, 8.33 m of wire, no antenna
       violation
   * - ECO rounds 1 to 3
     - at each round's start (sign-off extraction of the round before, flow
       constraints): WNS -0.96, -0.20 and -0.18 ns; TNS -25.44, -4.02 and
       -0.18 ns; 456, 37 and 12 cells changed (``r20/eco_rounds.txt``)

Each ECO round reported ``makeBufferedNet failed for driver
u_core/u_qeven/u_macro/A_DOUT[1]`` and left that endpoint. The first round
also gave 126 scan data pins fed from the other clock tree one more delay
cell, by its scan-hop rule written before the link clock cells of the tree
stage; shift mode needs them no longer, and they cost area.

Sign-off
--------

Sign-off without bench, coverage and mutants (``r20/signoff.txt``,
``r20/timing.txt``), DRC and LVS in runs of their own, and the own checks
(``r20/own_checks.txt``) on the final database after the third round:

- Setup misses on one endpoint at the slow corner in func and mbist mode:
  -0.177 ns from u_qeven's A_DOUT[1] into ``read_data[0][1]``
  (``r20/worst_path.txt``). The bank's clock arrives at 2.88 ns, 0.36 ns
  after the capturing register's, its output drives 38.7 fF into a buf_8,
  and seven repeaters carry the bit about 1 ns across the core. The next
  worst path has 0.046 ns. Shift mode passes setup and hold at every
  corner (shift hold worst 0.081 ns at fast; r18's tree stage left
  -0.71 ns). Hold passes in every mode (worst 0.081 ns).
- Clock-pin slew misses at typical on three pins: 183 ps against 150 ps on
  the clock pins of ``u_addr_gen/port_din[112]``, ``[114]`` and ``[116]``,
  which placement put above u_vec while their leaf buffer
  (``clkbuf_leaf_802_pad_clk_regs``, buf_16) stands below it, 215 um away
  with 0.22 pF of wire.
- Clock insertion 3.172 ns and skew 0.602 ns pass.
- IR drop: VDD 0.48% (5.70 mV), VSS 0.44% (5.32 mV) at 1.0 times the
  workload's power (170 mW).
- Current density: Via1 0.618, Via2 and Via3 0.986 (r19: 1.314), every
  metal layer, TopVia1 and TopVia2 pass. Via4 still fails on 29 arrays
  (r19: 117), now at most 1.981 times the limit on u_bounds' VDD pin at
  (2448.74, 364.77) um (102 cuts, 2.04 mA), where r19 read 1.643 (48 cuts,
  0.797 mA): the wider straps doubled the cuts, but the worst arrays, most
  of them at the east ends of u_bounds and u_amat3 near x = 2,448 um, now
  carry two to three times the current. u_reven's worst array reads 1.591
  (153 cuts; r19 1.827 with 72).
- Utilization 53.86% against 52% (r19 53.83%).
- Antenna, electrical, equiv, gatesim, grid, power, parasitics, corners,
  macros, constrained, exceptions and sdc pass; rtl stays open on the MBIST
  read register (``tool:`` row, tried again here with the same result), and
  routing on the locked top_layer limit.
- Scan shift through all eight chains (1,336 or 1,337 flops), the four-state
  reset check and MBIST on all 11 macros pass on the final netlist.
- LVS passes (26 of 26, ``r20/lvs.txt``). DRC fails one rule: M5.k, the
  global Metal5 density, reads 61.28% against the 60% maximum (r19
  57.86%; ``r20/drc.txt``). The 8 um bank straps added Metal5, and the
  fill stage's Metal5 polygons between the tiles (0.733 mm2) then took the
  layer over the limit; every other rule passes.
- The stricter antenna deck: see ``r20/own_checks.txt``.

An ECO probe on r19's database (``repair_timing -recover_power 100`` with a
0.15 ns setup margin, sign-off extraction of r19, after ``global_route
-start_incremental``) resized 3,012 cells and took 13,873 um2 off the
design area with WNS 0 and hold 0.08 ns kept: about 0.4 points of
utilization, short of the 1.8 needed. Without the incremental router
started it stopped on a segmentation fault in the router's callback.

Decision
--------

The mended shift-mode hold repair carries a whole run through: shift mode
passes at sign-off, and the functional setup of the receive FIFO is no
longer touched. The run does not close. The next ECO round needs two
scripted fixes: a buffer at the pin of a bank output that starts a failing
path (u_qeven A_DOUT[1]), or a later bank clock for u_qeven; and a clock
buffer beside clock pins whose leaf buffer stands across a bank. The Via4
arrays at the banks' east ends need more cuts than a wider strap gives
(a Metal5 strap over each bank's end pins, or the TopVia1 feed spread
along the strap).
