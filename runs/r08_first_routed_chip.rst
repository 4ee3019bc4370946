r08 First routed chip and first full sign-off
=============================================

This run finishes run l3 of r07 (RTL 114bfff, core 1,820 um): detailed
routing, antenna repair, the final views, the sealed and filled GDS, and the
first sign-off run with every check. The route stage ran again from
``8_grt.odb`` with the fill lifted around antenna repair (commit 4de82d2).
Sign-off ran as ``signoff run signoff/nowra_qp.toml -j 7`` from a tree of
the same commit, so the lock was not compared in this run. The own checks ran
as ``make own-checks`` on the same final database.

Routing and GDS
---------------

Detailed routing ended with no violation in three rounds, and antenna
repair needed three rounds as well::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 26 net violations.      (first round)
    [INFO ANT-0002] Found 1 net violations.       (second round)
    [INFO ANT-0002] Found 0 net violations.       (third round)

The GDS was streamed, sealed and filled in about 4 minutes
(``flow/gds.sh``, metal fill without the Activ and poly step).

.. image:: r08/layout.png
   :width: 450

Sign-off
--------

The check lines are in ``r08/signoff_checks.txt`` and the failing items in
``r08/signoff_failures.txt``. size, structure, placement, antenna, crossings,
grid, equiv, parasitics, corners, macros, exceptions and constrained passed.
The bench, coverage, gatesim and mutants items are the iteration budget of
issue rows already in ``signoff/pending``. The rest failed for these causes.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - change for the next run
   * - slack, electrical
     - setup -5.14 ns at slow (2,743 endpoints, -2,273 ns), typical -0.23 ns;
       706 pins over the slew limit, 160 over capacitance (worst 7.5 ns,
       917 fF)
     - the global-route stage removes rebuffer chains after setup repair and
       then ran no ``repair_design``, so a driver such as an ``o21ai_1`` was
       left on a 790 um wire (``r08/worst_paths.txt``)
     - ``repair_design`` after the chain removal (8c4fbc8)
   * - slack
     - ``tx_data`` output setup -10.6 ns at slow, -1.75 ns at fast
     - hold repair with both corners loaded gave ``tx_clk`` the slow corner's
       latency at the fast one, saw the link outputs about 10 ns short of
       hold and strung 20 delay cells on each
     - the flow leaves the link outputs out of hold repair (8c4fbc8); the
       registers' deeper tree holds them one corner at a time
   * - slack
     - shift-mode hold -0.51 ns on 74 endpoints
     - in shift mode the link flops run on ``clk``, so the chains hop between
       the core tree and the link tree, which the functional constraints
       keep apart
     - a shift-mode hold stage after the tree (``flow/shift_hold.tcl``);
       on this run's clock-tree database it took hold from -0.77 to
       +0.08 ns with 211 buffers
   * - slack
     - ``status_busy`` -1.31 ns
     - the 7.14 ns bound counted the tree's latency and the 10 pF pad
     - bounded from the register (8c4fbc8)
   * - sdc
     - ``rx_data`` input window 4.2 to 7.2 ns against the pin edge, where
       the limit asks for 1 to 4; the same shift for JTAG and scan ports
     - port delays counted from the tree's mean arrival, which sign-off
       reads against the pin edge at pads
     - every port budget from the clock's pin edge (1d00d74)
   * - clocks
     - clock-pin slew 207 ps at typical on two ``u_addr_gen/port_din``
       registers (limit 150 ps)
     - two leaves of the tree
     - not yet changed
   * - routing
     - 31 signal nets above Metal5
     - the ports of the 31 signal pads are their bond pads on TopMetal2;
       routed signal wires stay on Metal2 to Metal5
     - none; listed in ``signoff/pending`` as a limit that counts the pads
   * - rtl
     - 444 of 8,903 registers' next states differ, 1,159 unmatched
     - not diagnosed; the RTL of 114bfff still writes
       ``read_address_issue`` with a variable part-select, which the Yosys
       write-back renders wrongly (see the mutants row), and the registers
       that differ lie behind the read addresses; this is a likely cause,
       not a proven one
     - RTL e99d998 uses the loop form; the next run shows whether it was
       the cause
   * - power, ir
     - not measured
     - the workload run fails on ``iteration_cycles`` before it writes the
       activity
     - the iteration budget

LVS passed (25 of 25 items, the kit's cells and the SRAMs as black boxes).
The kit's DRC deck took 95 minutes and failed only on density: global Activ
(AFil.g), GatPoly (GFil.g) and Metal2 (M2.j) density, and Metal2 to Metal5
fill coverage in 10, 9, 5 and 2 windows of 800 x 800 um over the middle of
the core (M2Fil.h to M5Fil.h). The kit's filler script ran without its Activ
and poly step, which does not end on a die of this size, and its metal step
left the middle of the core short. The record check failed because
``runs/signoff.csv`` had no row yet. The verdict::

    SIGNOFF FAIL nowra_qp (not signed off): 15 passed; failed: rtl, routing,
    power, ir, drc, slack, clocks, electrical, sdc, record; open: bench,
    coverage, mutants, gatesim

Own checks
----------

From ``r08/own_checks.txt``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, ``clk`` at slow with sign-off parasitics
     - insertion 3.201 ns (limit 3.5), skew 0.855 ns (limit 0.7): the bank
       clock pins arrive at 3.20 ns and the earliest registers at 2.35 ns.
       FAIL
   * - utilization outside macros and halos
     - 63.12% of 2,409,369 um2 (1,519,090 um2 of logic, 1,747 um2 of
       antenna cells), limit 52%. FAIL
   * - current density
     - no ``ir`` results, so it cannot run. FAIL
   * - scan shift on the final netlist
     - 8 chains of 1,135 to 1,136 flops, every bit checked. PASS
   * - four-state reset on the final netlist
     - every control output known after reset. PASS
   * - MBIST on the final netlist
     - 11 of 11 banks pass, the planted fault is reported on bank 8. PASS

Core size
---------

Synthesis with scan flops gave 1,227,325 um2 for the 52% rule, and the
routed design holds 1,520,837 um2 of logic and antenna cells, 1.24 times
as much (tree, hold and setup repair, tie cells). The core is now sized
from the synthesized area times 1.24 (``CELL_AREA_GROWTH``), which gives
2,010 um for the RTL of e99d998 (run r09).

Fill
----

The kit's filler script is replaced by ``flow/fill.py`` (5ad1fd1), which
fills Activ and GatPoly outside every cell outline, Metal1 to Metal5 with
tiles and with polygons between the routes, and TopMetal1 and TopMetal2 with
tiles, all inside the seal ring and outside the pads and banks. On the sealed
GDS of this run it took 2 minutes and 1.6 GB, and the kit's density rules
then passed:

.. list-table::
   :header-rows: 1

   * - layer
     - global density before
     - after
     - 800 um windows below 25%, before / after
   * - Activ
     - 33.36%
     - 36.71%
     - 0 / 0
   * - GatPoly
     - 9.30%
     - 16.49%
     - no window rule
   * - Metal1
     - 31.43%
     - 41.77%
     - 0 / 0
   * - Metal2
     - 16.32%
     - 37.02%
     - 36 / 0
   * - Metal3
     - 35.40%
     - 50.61%
     - 9 / 0
   * - Metal4
     - 35.74%
     - 51.69%
     - 7 / 0
   * - Metal5
     - 35.19%
     - 53.22%
     - 6 / 0
   * - TopMetal1
     - 26.91%
     - 46.01%
     - no window rule
   * - TopMetal2
     - 22.59%
     - 39.01%
     - no window rule

The fill's own rules (the kit's AFil, GFil, MnFil and TMnFil) gave no marker
on its output. The full deck has not run on a GDS filled this way. The deck
appears to count overlapping drawn shapes twice; merged, the fill's own
checker reads 36.10% Activ, 15.36% GatPoly and 35.57% Metal2, within 0.4 to
1.1 points of their limits.
