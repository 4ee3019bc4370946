r07 Channel rows and the new angle unit
=======================================

This run takes the RTL of commit 114bfff (the angle unit and ratio test with
shorter stages) through synthesis, placement, the clock tree and global
routing, on the floorplan of r06 with one change: in a channel between a
bank's pins and the back of the next bank, only the 20 um of rows along the
pins stay open. It ran with ``make grt`` in a build folder of its own, from
``git archive`` of 114bfff and the floorplan scripts of the working tree.

Cause
-----

A count on run j of r06 (7_cts.odb) showed what filled the channels:

.. list-table::
   :header-rows: 1

   * - channel
     - cells
     - nets leaving
     - main units placed there
   * - ``u_qeven``
     - 1,358
     - 380
     - address generator 818, angle unit 205
   * - ``u_qodd``
     - 1,741
     - 529
     - address generator 547, sequencer 503, result transmit 166
   * - ``u_rodd``
     - 1,342
     - 262
     - lane 0 433, MBIST 265
   * - ``u_amat3``
     - 865
     - 333
     - address generator 198, lane 1 108

The bank pins' own nets come on top, and the mouth has about 260 tracks.
Placement blockages now cover the far 38 um of rows in five such channels
(the channels of ``u_qodd`` and ``u_amat0`` were left open in this run by a
rounding slip, since fixed: their gaps came out a row above 80 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06 run j (RTL a3c771f)
     - r07 (RTL 114bfff)
   * - standard-cell area for the 52% rule (synthesis, scan flops included)
     - 1,217,994 um2
     - 1,227,325 um2
   * - setup at placement, slow, ``clk`` group
     - -2.00 ns (-1.47 with the chains removed)
     - -0.55 ns (``u_ratio/win_num``)
   * - setup at placement, all groups
     - -2.00 ns, TNS -256 ns
     - -1.37 ns (``tx_data``, ideal clocks), TNS -70 ns
   * - rebuffer chain cells removed after repair
     - 470 (probe)
     - 107
   * - clk insertion / skew, placement parasitics
     - 3.057 / 0.507 ns
     - 2.973 / 0.455 ns
   * - utilization outside macros and halos, placement / after the tree
     - 57.0% / 61.5%
     - 57.3% / 61.7%
   * - global route, 30 iterations
     - 372 (60 iterations)
     - 104

.. image:: r07/congestion_grt.png
   :width: 350

The 104 that remain lie in gcells with capacity in the middle of the core,
one track over in each, 84 of them on Metal5.

Global route without overflow
-----------------------------

The 104 lay on Metal5, so a second run from the same clock-tree database
took Metal5's adjustment from 0.15 to 0.10 (run l3). Global routing then
ended with no overflow after 25 iterations::

    Metal2          248739        169003           67.94%             0 /  0 /  0
    Metal3          437097        290986           66.57%             0 /  0 /  0
    Metal4          619497        302987           48.91%             0 /  0 /  0
    Metal5          803457        312404           38.88%             0 /  0 /  0
    Total          2108790       1075380           51.00%             0 /  0 /  0

With global-route parasitics the setup repair of that stage took 860 s and
removed 198 rebuffer chain cells; the stage then read TNS -331 ns and hold
-0.18 ns over all constraint groups of the flow's merged SDC (its WNS, -22.8
ns, is the scan outputs on ``tx_data`` timed against ``tx_clk``, which only
the flow's merged constraints relate), and 2,299,939 um2 of cells. Its first
detailed-route attempt stopped at once on a deprecated option of
``detailed_route``, since removed. The second ran in 20 minutes on 10
threads and ended with no DRC violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 26 net violations.

Antenna repair then failed to place its diodes (DPL-0036), because the fill
of the global-route stage held every free site, so no ``9_route.odb`` was
written. The route stage now lifts the fill around the repair. That run,
the final views, the GDS and sign-off had not finished when this record was
written, so it gives no figure for them.

The bank antenna cells did not fit in the narrower channel rows, with or
without padding, and were removed with a warning; the routers' own antenna
repair still covers every net, but the bank pins carry no antenna values.
