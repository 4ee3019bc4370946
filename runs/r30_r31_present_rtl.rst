r30 and r31 The present RTL from its synthesis
===============================================

Both runs lay out the RTL of 0440257, which readmits a marked row that
blocks at the pass that would end a run of zero steps and re-adds an
exchanged row without a dependence test. Neither reached sign-off: both
stopped when their machine was shut down, r30 in the extraction of its third
ECO round and r31 in detailed route, and their build folders were lost with
it. Run r32 lays the same RTL out again from an empty build folder
(:doc:`r32_present_rtl`).

* r30 is ``make signoff NUM_CORES=12`` in a tree of 0440257 with an empty
  build folder. Its clock tree stage ran the ``flow/cts.tcl`` of 1487470,
  which builds the leaves from buf_8 (the file was replaced in the run's
  tree before that stage began, and its stamp was taken from the new file).
  Its grid is that of r24 to r29.
* r31 is ``make signoff NUM_CORES=4`` in a tree of af5a79e on a build folder
  that holds r30's synthesis, so it starts at the core size. Its grid stage
  draws the bank taps, half-pitch TopMetal2 straps and strap end stacks of
  af5a79e. Its first global route stopped in repair_design with RSZ-3006,
  where it would have buffered in front of ``hold59727``, a shift-mode hold
  buffer that the hold stage keeps from later repairs. 5ffd122 leaves the
  nets into kept cells out of repair_design, and the run went on from the
  clock tree's database with the ``flow/global_route.tcl`` of 5ffd122.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r30 (0440257, buf_8 leaves)
     - r31 (0440257, grid of af5a79e)
     - r24 (5e9b21f)
   * - synthesis, cell area (um2)
     - 2,875,046, of which 539,038 sequential
     - the same netlist
     - 2,860,811, of which 532,327 sequential
   * - grid stage
     - as r24
     - 124 bank taps removed, 944 made 3 x 3; 55 half-pitch TopMetal2
       straps with 1,540 TopVia2 arrays; 3,023 strap end stacks
     - as r19 to r23
   * - clock tree, after its repairs (WNS / TNS, ns)
     - -0.98 / -177.12, worst hold 0.08; 1,585 leaf buffers on pad_clk_regs
     - -1.35 / -163.22, worst hold 0.08
     - -1.02 / -124.22, worst hold 0.05
   * - global route, at the end of the stage (WNS / TNS, ns)
     - -0.76 / -74.15, worst hold -0.17
     - -0.72 / -73.74, worst hold -0.08
     - -1.19 / -322.77, worst hold -0.17
   * - global route overflow
     - 0 (Metal2 56.99%, Metal3 55.34%)
     - 0 (Metal2 57.00%, Metal3 55.21%)
     - 0 (Metal2 57.26%, Metal3 57.73%)
   * - utilization at global route (``scripts/utilization_check.py``)
     - 52.98% (1,839,705 um2 logic, 17,358 um2 antenna cells)
     - 52.97%
     - not read
   * - detailed route
     - no violation after 56 minutes with the antenna round; 8,308,064 um
       of wire, 941,128 vias
     -
     - no violation after 1 hour 16 minutes
   * - stage times (hh:mm)
     - synthesis 0:03, floorplan to placement 0:12, stitch 0:02, clock
       tree 0:07, global route 1:00, detailed route 0:56
     -
     - synthesis 0:05, floorplan to placement 0:18, stitch 0:10, clock tree
       0:08, global route 1:21, detailed route 1:16

The placed design of r30 is ``r30/placed.png``.

r30's first ECO round read the sign-off extraction of the routed database
at WNS -0.54 ns and TNS -3.55 ns. It made 4,791 slack-rich repair buffers
two sizes smaller (67,280 um2) and 1,902 one size smaller (15,747 um2), gave
35 failing registers a later clock and moved 12 clock pins to a nearer
leaf, and its setup repair ended at WNS -0.268 ns on 12 endpoints on its
own estimate, with 68 hold buffers. ``scripts/utilization_check.py`` reads
50.83% on its result (``9_route_eco_1.odb``) against 52%, where r29 read
52.82% on its final database.

Not done
--------

r30 stopped in the extraction of its third ECO round and r31 in detailed
route. The last ECO rounds, the final stage, the sign-off command, the
hand-off views and the own checks of either run never ran, and no DRC or
LVS saw the grid of af5a79e in them. The next ECO rounds of r30 keep the grid
of r24; ``make grid-eco-em`` would add the new grid's shapes to its ECO
result.
