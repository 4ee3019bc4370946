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
