r09 Core of 2,010 um and the r08 fixes
======================================

This run takes the RTL of commit e99d998 through every stage on a core
sized from the routed growth of r08 (2,010 um, die 2,720 um), with the flow
and constraint fixes that r08 called for: ``repair_design`` after the
rebuffer-chain removal, the link outputs left out of the two-corner hold
repair, a shift-mode hold stage after the tree, port budgets from the
clocks' pin edges and the status pins bounded from their registers
(8c4fbc8, 1d00d74). Placement ran from the tree of 8f95780, the later
stages from 1d00d74, and the final views again from 6b573e5 (below).

Sign-off ran in two parts with ``--only``, leaving out lock, bench,
coverage and mutants (unchanged from r08, since the RTL's iteration budget
has not moved for this netlist) and DRC and LVS (95 and 34 minutes in r08;
the fill is being replaced). Excerpts are in ``r09/``.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (core 1,820 um)
     - r09 (core 2,010 um)
   * - global route overflow
     - 0 (25 iterations)
     - 0
   * - detailed route violations, antenna nets after repair
     - 0, 0
     - 0, 0 (2 before the last round)
   * - utilization outside macros and halos, routed
     - 63.12%
     - 51.36% (1,610,164 um2 of cells in 3,134,813 um2), PASS
   * - hold buffers at the tree, shift-mode hold stage
     - 1,300 (r03 count), none
     - 977, 114 (shift hold -2.62 ns to +0.08 ns)
   * - clk insertion / skew, sign-off extraction
     - 3.201 / 0.855 ns
     - 3.465 / 0.904 ns
   * - setup, slow / typical
     - -5.14 / -0.23 ns
     - -5.57 / -0.20 ns
   * - output setup of the link, slow
     - -10.6 ns
     - passes

.. image:: r09/layout.png
   :width: 450

The first sign-off part stopped on the final netlist: the clock-tree stage
named four split buffers and their nets alike, and every Verilog reader
rejects a net that shares a cell's name. The final stage now renames such
nets, and the tree stage names them apart (6b573e5); the final views were
written again and the second part ran on them.

Sign-off
--------

Passed: design, size, structure, placement, antenna, crossings, grid,
equiv, parasitics, corners, macros, exceptions, constrained and sdc (31 of
31, so the pin-edge budgets hold). routing stays open on the bond-pad ports
(``signoff/pending``). power and ir stop because the workload run fails on
``iteration_cycles``. Failed:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause, as read from the reports
   * - setup, func, slow
     - -5.57 ns, 2,401 endpoints, -1,994 ns; typical -0.20 ns
     - small gates on long nets inside the ratio test (a ``nand4_1`` on
       450 um, an ``o21ai_1`` on 690 um, 200 fF and 2.9 ns each,
       ``r09/worst_paths.txt``). The extraction holds 1,665 pF of wire at
       slow where the flow's layer values give 1,277 pF for the same
       lengths (1.30 times; 1.16 at typical), so repair saw -2.63 ns here
     - ``WIRE_CAP_SCALE`` 1.30 and ``repair_design -max_wire_length 400``
       (93ea5d6), judged in run p at global route
   * - electrical
     - 277 slew and 106 capacitance pins over at slow
     - the same nets
   * - recovery, func, slow
     - -1.31 ns, 387 endpoints
     - the core reset reaches the link FIFOs through a chain of ``buf_2``
       fan-out cells
   * - output hold, fast
     - -0.21 ns on 9 of the 10 link outputs
     - with the hold cells gone, the plan's 0.2 ns of added delay on
       ``tx_data`` and ``tx_valid`` (design review R10) is still to be
       placed by a script of its own
   * - hold, shift, slow
     - -1.63 ns on 6 scan inputs (``rx_data[6]`` to an ``SCD`` pin)
     - not yet read
   * - hold, func
     - -0.06 ns on 4 bank inputs
     - global-route parasitics against the extraction
   * - clocks
     - clock-pin slew 220 ps at typical on 3 pins (limit 150)
     - three leaves far from their tree buffer
   * - rtl
     - 458 of 9,364 registers' next states differ, 16 macro inputs
       (``BIST_MEN``) differ, 1,188 registers unmatched
     - not diagnosed. The loop form of ``add_read`` did not change it, so
       that cause, named as likely in r08, is ruled out. The synthesized
       and final netlists are proved equal (equiv), and both match every
       frame in gate-level simulation

The own clock check fails on skew: ``u_amat0``'s clock pins arrive at
3.465 ns, 0.3 ns after the latest register (3.169 ns) and 0.9 ns after the
earliest (2.561 ns); insertion is within 3.5 ns by 35 ps.

On the final netlist the scan shift (eight chains of 1,184 or 1,185 flops),
the four-state reset check and MBIST on all eleven banks pass
(``r09/own_checks.txt``).

The final views were written once more with the own fill (5ad1fd1), which
took 161 s on this die of 2,720 um. The sign-off DRC and LVS of that GDS had
not finished when this record was written.
