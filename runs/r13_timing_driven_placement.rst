r13 Timing-driven placement, lighter route adjustments and the bank clock taps
==============================================================================

This run takes the RTL of 4c0af12 (core 2,100 um, die 2,810 um) through
the whole flow. It started from the placement of r12 (build s) and changed
three things on the way, each from a report:

- Global placement is timing-driven on the functional paths (eb83dae).
- Global routing keeps more of Metal2 and Metal3 (eb83dae).
- The clock-tree stage finds the bank clock buffers again (b74bd9a).

Build t carries all three from placement on. Build u is build t's
placement with the tree's buffer distance at 400 um instead of 200 um.
Excerpts are in ``r13/``.

Global-route adjustments
------------------------

In r12 the routes were much longer than the placement estimate's trees.
We routed the clock-tree database of r12 (build r, RTL b3cfd83) three times
with the same script, changing only the layer adjustments, and read the
slack in the application mode on the global routes.

.. list-table::
   :header-rows: 1

   * - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - route time
     - wire length
     - WNS / TNS
   * - 0.65 / 0.5 / 0.15 / 0.10 (r12)
     - 8 min 31 s, 28 extra rounds
     - 11.89 m
     - -7.10 / -3,461 ns
   * - 0.4 / 0.3 / 0.1 / 0.1
     - 52 s
     - 11.27 m
     - -5.89 / -2,887 ns
   * - 0.25 / 0.2 / 0.1 / 0.1
     - 54 s
     - 11.23 m
     - -6.00 / -3,093 ns

The placement estimate read -4.71 ns on the same database. The old values
left so little room in the centre of the core, where the lanes sit, that
the router took detours for 28 rounds. The flow now uses 0.4, 0.3, 0.1 and
0.1, in the global-route stage and in the placement report.

Placement
---------

Placement was not timing-driven, because the open scan inputs could
mislead its virtual repair. The worst placed paths of r12 were long
wires on single-strength gates that setup repair had not reached. The
placer now runs timing-driven with ``scan_en`` and ``test_mode`` held low,
so that only functional paths weigh.

.. list-table::
   :header-rows: 1

   * - figure
     - build s (r12)
     - build t
   * - WNS / TNS, clk, slow, after stitching
     - -1.86 / -597 ns
     - -0.01 / -0.02 ns
   * - WNS / TNS, func, slow (placement report, ideal clocks)
     - -1.89 / -676 ns
     - -0.91 / -7.86 ns (``tx_data`` outputs; clk -0.10 ns)
   * - setup repair after stitching
     - 387 s on the worst 10%, cut by the time bound
     - 70 s for every endpoint
   * - placement route estimate
     - 11.47 m, overflow 499 (r12's adjustments)
     - 9.86 m, no overflow
   * - utilization outside macros and halos
     - not read
     - 49.7% (``scripts/check_floorplan.py``)
   * - global placement time
     - about 1 min
     - about 10 min

``scripts/check_floorplan.py`` passes on build t (eight chains of 1,367 or
1,368 flops) and ``signoff run --early`` gives PARTIAL with nothing failed.

.. image:: r13/placed.png
   :width: 450

Bank clock taps
---------------

The tree stage moves each bank's clock gate to the tree net whose arrival,
plus the gate and its buffer, comes nearest the registers' median. Since
ae5b397 the buffer after each gate goes in before that choice, and
``insert_buffer`` names it inside the bank's module
(``u_core/u_amat0/bank_clock_0...``). The search looked for names starting
with ``bank_clock_``, found no bank behind any gate and left all eleven on
the nearest leaf, without a message. In the first tree of build t that put
``u_amat0`` A_CLK at 4.31 ns against a register median of 3.29 ns. The
search now compares the last part of the name, and a gate with no bank
behind it stops the stage.

.. list-table::
   :header-rows: 1

   * - figure, slow, placement parasitics
     - t, before the fix
     - t
     - u (buffer distance 400 um)
   * - register clock arrival, median
     - 3.29 ns
     - 3.29 ns
     - 2.96 ns
   * - bank clock arrivals
     - up to 4.31 ns
     - 3.07 to 3.91 ns
     - 2.70 to 3.64 ns
   * - hold buffers of the tree stage
     - 1,319 (build s)
     - 746
     - 933

Fourteen buffers of 0.12 to 0.16 ns lie between the tree's root and a
leaf at a distance of 200 um, and the trunk from the pad to the root adds
0.9 ns.

Global-route stage
------------------

Both builds ran the committed stage of e5c1142 with the new adjustments.
``repair_design`` put about 410 buffers on the placement estimate before
the route and about 900 on 730 nets of the routes, 700 of them long wires.
Setup repair by sizing then ran in shares of the violating endpoints. The
bound of 1,800 s is read between shares, and the share of 40% began at
1,701 s in build t, so the repair ended at 2,556 s. The stage took 71
minutes in build t and 69 in build u.

.. list-table::
   :header-rows: 1

   * - figure, func, slow, global routes
     - build t
     - build u
   * - WNS / TNS before setup repair (both corners loaded)
     - -3.99 / -1,377 ns
     - -4.37 / -1,370 ns
   * - WNS / TNS after it (both corners loaded)
     - -1.68 / -88 ns
     - -1.69 / -102 ns
   * - WNS / TNS, slow corner alone
     - -1.33 / -223 ns
     - not read
   * - overflow of the last route, wire length
     - 0, 10.75 m
     - 0, 10.74 m
   * - hold buffers of the stage
     - 82
     - 100

With both corners loaded the worst endpoint is ``tx_data[0]``, a forwarded
clock's path that takes the fast corner's latency for its strobe. With the
slow corner alone the same path has 1.73 ns to spare. The worst paths are
then the BIST data inputs of ``u_vec`` and ``u_qeven``, all driven by one
MBIST register (``write_value``) through a fanout tree twenty buffers deep,
mostly of buf_1, behind a 1.13 ns hold delay at its root. The stitching
stage bars buf_1, and the global-route stage and the ECO now do too
(93e3d2a). Metal2 and Metal3 carry 58% and 54% of their derated
resources, Metal4 and Metal5 20% and 10%.

Clock tree on the global routes
-------------------------------

``scripts/clock_tree_check.sh`` on the global-route databases, with the
global routes' parasitics at slow (the check's pin names were mended for
this, since without a SPEF every SRAM clock pin read as unclocked):

.. list-table::
   :header-rows: 1

   * - figure
     - build t (200 um)
     - build u (400 um)
   * - clk insertion, latest sink
     - 3.653 ns (``u_qeven``)
     - 3.510 ns
   * - clk skew, SRAM clock pins included
     - 0.817 ns
     - 1.080 ns
   * - SRAM clock pins, earliest and latest
     - 2.835 ns (``u_reven``) and 3.653 ns (``u_qeven``)
     - 2.464 ns (``u_reven``) and 3.510 ns (``u_amat0``)
   * - earliest register
     - 2.867 ns
     - 2.429 ns
   * - rx_clk insertion and skew
     - 2.360 and 0.148 ns
     - not listed here

In build t the banks set both ends of the spread. The longer buffer
distance took 0.14 ns off the insertion and 0.44 ns off the earliest
register, but the late banks stayed where their taps are, so the spread
grew to 1.08 ns. Build t, with the committed distance of 200 um, goes on
to sign-off.

Detailed route and final views
------------------------------

Detailed routing of build t ended with no violation after five rounds
(51,194, 22,806, 20,281, 455 and 0), and one round of antenna repair put
in eight diodes, after which the router needed four more rounds. The stage
took 60 minutes at eight threads, against about 25 minutes in r11 with the
old adjustments. Fill by ``flow/fill.py``
took 137 s. Build u routed clean too and was not signed off.

.. image:: r13/layout.png
   :width: 450

Sign-off of build t
-------------------

Sign-off ran in two parts on the routed database: every check but DRC and
LVS with ``--record`` (-j 4), and DRC with LVS beside it. Lock was not
compared, since the run tree was a copy of the project.

.. list-table::
   :header-rows: 1

   * - item
     - r11 (q2, a950166)
     - r13, build t
   * - setup, slow / typical / fast
     - -5.16 (2,047 endpoints) / +0.06 / +2.77 ns
     - -1.164 (123 endpoints, -16.3 ns) / +2.15 / +3.52 ns
   * - hold, slow / typical / fast
     - -1.58 / not read / -0.41 ns
     - -0.230 / -0.106 / -0.028 ns (20 bank data inputs at slow)
   * - shift setup / hold, slow
     - -2.36 ns / passes
     - +0.91 / +0.25 ns
   * - slew / capacitance pins over, slow
     - 140 / 84
     - 8 / 2
   * - clock-pin slew, typical
     - 189 ps, 7 pins
     - 236 ps, 6 pins
   * - clock skew and latency figures of the command
     - not read
     - 0.880 ns, 2.58 ns
   * - power (workload, typical)
     - not measured
     - 168 mW, 75 mW of it in the clock tree
   * - static IR drop, VDD / VSS
     - not measured
     - 2.11% / 1.49% (limit 1.6%)
   * - size (synthesized cells, buffers and ties aside)
     - passes
     - 96,094, over the 96,000 that 1.5 times the planned 64,000 allows

The worst setup path ran through an ``o21ai_1`` on a 210 fF net with 3.1 ns
of slew, a net that ``repair_design`` could not buffer under the
extraction. The command's bench, coverage, mutants, equiv, crossings, grid,
antenna, placement, power, gatesim, macros, corners, sdc, constrained and
exceptions checks pass. The power and gatesim checks pass for the first
time on a chip whose workload meets the iteration budget, so their pending
rows are gone. The rtl check fails on this RTL: 1,321 registers of the
new sequencer and lanes are not matched and 27 differ, so the
``[[retimed]]`` list written for a950166 no longer covers what synthesis
merged.

ECO
---

The scripted ECO (``make eco``) read the sign-off extraction of build t and
ran four times, each from the routed database of build t:

- The first round stalled: with both corners loaded the link outputs read
  -1.3 ns, and setup repair resized only 68 cells behind them. It was
  stopped before routing. The flow now leaves those outputs out of setup
  repair as it did for hold (sign-off gives them +1.73 ns at slow).
- Build t2 took setup at slow from -1.164 to -0.713 ns and mended hold
  (84 buffers). Its sign-off was stopped by the machine's memory limit
  after the IR check, with four slew pins and one load pin still over.
- Build t3 added the move of 69 registers from upper tree nets to leaf
  nets and was stopped by the memory limit in detailed routing.
- Build t4 carries both fixes and a buf_8 after each driver that still
  breaks a slew or load limit after ``repair_design``, which cannot buffer
  under the extraction (two drivers). Detailed routing of 623 nets ended
  clean, with no antenna violation.

.. list-table::
   :header-rows: 1

   * - item
     - build t
     - t2
     - t4
   * - setup, slow
     - -1.164 ns, 123 endpoints, -16.3 ns
     - -0.713 ns, 114 endpoints, -31.7 ns
     - -0.727 ns, 113 endpoints, -31.6 ns
   * - hold, worst corner
     - -0.230 ns, 20 endpoints
     - passes
     - passes
   * - slew / load pins over, slow
     - 8 / 2
     - 4 / 1
     - 0 / 1 (``u_bounds`` A_DOUT[32], 66.47 fF)
   * - clock-pin slew, typical
     - 236 ps, 6 pins
     - not read
     - passes

Once the o21ai path was gone, the worst paths are the MBIST write value's
fanout to the banks' BIST_DIN pins, and TNS grew there. One register
(``u_mbist/write_value``) feeds every BIST_DIN pin of all eleven banks
through a buffer tree about twenty stages deep, behind two hold delay
cells (1.3 ns) that hold repair put at the tree's root for the nearest
bank. ``u_qeven`` A_BIST_DIN[29] misses by 0.727 ns. Sizing cannot mend
this, and a copy of the register next to each bank is an RTL change for
the next run.

Sign-off after the ECO (build t4)
---------------------------------

Every check but DRC, LVS and mutants ran with ``--record`` (-j 5), and
LVS beside it. Mutants had passed on the same RTL and bench before the
ECO (27 of 30, 15 of 20).

- Passes: design, structure, equiv, bench, crossings, coverage, antenna,
  placement, grid, parasitics, corners, macros, constrained, exceptions,
  sdc, goals, and rtl with the new ``[[retimed]]`` entries (7 of 7 items;
  1,312 of 35,148 points rest on random cycles). LVS passes (26 of 26).
- Power, gatesim and clocks failed only because their pending rows had
  nothing left to cover; the rows are removed. Power is 168 mW at typical
  in the workload, 75 mW of it in the clock tree.
- Open: setup at slow -0.727 ns (113 endpoints, 31.6 ns in all), one bank
  output over its load limit (66.47 fF against 64 fF), static IR drop on
  VDD 2.11% (VSS 1.49%) against 1.6%, and the locked top_layer limit.
- Failed: size, with 96,094 synthesized cells, buffers and ties aside,
  against 96,000.

The project's own checks ran on the final database with the sign-off
slow extraction (excerpts in ``r13/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, clk
     - insertion 3.488 ns (passes 3.5 ns), skew 0.916 ns (misses 0.7 ns);
       rx_clk 2.128 and 0.184 ns
   * - utilization outside macros and halos
     - 55.23% against 52%
   * - current density at 1.25 times the workload's currents
     - fails: the Via1 to Via4 stacks where the rails meet the ring on the
       east side reach 11.6 times 70% of the LEF limit, Metal1 there 3.0;
       straps stay under 0.3
   * - scan shift, final netlist
     - passes, eight chains of 1,367 or 1,368 flops
   * - four-state reset check
     - passes
   * - MBIST on every macro, final netlist
     - passes, 11 of 11, planted fault reported

DRC on the GDS before the ECO (build t) had given these results at
landing: Metal2 density 33.05% over the die against the 35% minimum
(M2.j) and six 800 um windows in the core centre (M2Fil.h); the front,
wells and five extra decks gave no marker. The back-end deck, two extra
decks and the tiled deck had not ended after 2 h 20 min. DRC was not run
on the GDS after the ECO.

Not run
-------

- DRC on the final GDS after the ECO, and the end of the DRC decks above.
- The stricter antenna deck on the nets across the bank edges: it was
  started on build t2 and stopped to free memory for the ECO.
- A second ECO round on a new extraction of build t4.
