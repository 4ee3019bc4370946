r38 Synthesis within the size limit, and Metal2 fill in the pad ring
====================================================================

r38 answers two failures that a whole ``make signoff`` of 2fff565 (RTL of
8ddc160) showed: the size check read 96,877 synthesized cells, buffers and
ties aside, against 96,000 (1.5 times the planned 64,000), and the DRC
read Metal2 under its 35% global minimum (M2.j). Two changes answer them:

- 7fcdca3: ``flow/synth.tcl`` runs the flow's synthesis script with its
  one technology mapping split in two. The modules of ``ABC_SPEED_MODULES``
  (the link's FIFOs, receiver and transmitter, the JTAG port, MBIST, and
  the result and packet units) are mapped with the flow's speed script,
  the rest as before with the area script, which maps for delay on this
  kit.
- 6bab1e9: the fill stage tiles Metal2 inside the pad ring's cells
  (4.58 um squares on a 10 um pitch), as the kit's own metal fill does;
  bond pads and macros stay closed.

The run is ``make signoff NUM_CORES=8`` in a clone of e2f4d40 (these two
commits and the new ``synth_cells`` record) with an empty build folder,
through detailed routing (no violation, no antenna marker). Its ECO rounds
ran on that routed database in a second call, ``make signoff NUM_CORES=8``
in the same clone at 286e2c0 (documents only changed), which starts the
rounds anew from ``9_route.odb``. After the third round the sign-off
extraction showed setup and hold met, and the fourth round was stopped in
its repair. The sign-off command (``signoff run signoff/nowra_qp.toml -j 8
--record``), ``make handoff`` and the own checks of ``make own-checks``
were then started on the third round's final views, as ``make signoff``
runs them after ``ECO_ROUNDS`` = 3 (750a7ac). They were stopped before the
sign-off command had ended (see Sign-off below), and the build folder did
not outlast the machine it was on: no database, GDS or report of r38
remains beyond the excerpts in ``r38/``. The clone has no locked limits
beside it, so its lock check was not applicable. ``r38/layout.png`` is the
third round's GDS (seal ring and fill included), drawn by
``flow/gds_picture.py``. Run r39 lays out 750a7ac anew.

Synthesis
---------

Mapped with the area script everywhere, the RTL of 8ddc160 gives 96,877
cells (signoff's size check). ABC runs on a copy of the netlist just
before the flow's mapping, once with the area and once with the speed
script, gave for the whole design 96,877 and 79,116 cells; the speed
script's netlist was 0.1 to 0.4 ns slower by ABC's own timing in the
angle unit, the lanes, the ratio test and the core, so it is used only
where paths are short. In the eight modules named above it gives 7,725
cells for 9,953, and ABC's longest path in each is at most 1.87 ns
(MBIST), against 3.98 ns in the sequencer. The size check then passes
with 94,649 (``synth_cells`` 108,775 with buffers and ties, recorded).
Two other trials changed little and are not used: a Han-Carlson or
Brent-Kung carry tree in place of the flow's Kogge-Stone map (96,593 and
97,377), and a global required time in ABC's mapping (96,293 at 4.5 ns).

The synthesized area is 2,906,671 um\ :sup:`2` (2,906,122 before), and the
core side for 52% is 2,095.4 um, inside the frozen 2,100 um.

.. list-table::
   :header-rows: 1

   * - figure
     - r38 (synthesis of 7fcdca3)
     - r37 (8ddc160, area script everywhere)
   * - clock tree, after its repairs: WNS / TNS / worst hold (ns)
     - -0.51 / -63.10 / 0.04, 523 hold buffers
     - -0.99 / -50.56 / 0.08, 511 hold buffers
   * - clk insertion / skew at the clock tree (ns)
     - 3.339 / 0.363
     - 3.336 / 0.479
   * - rx_clk insertion / skew at the clock tree (ns)
     - 2.695 / 0.403
     - 2.637 / 0.431
   * - global route: overflow; Metal2 / Metal3 use
     - 0; 58.79% / 55.65%
     - not reached in r37
   * - global route, after its repairs: WNS / TNS / worst hold (ns)
     - -0.90 / -233.36 / -0.01
     - not reached in r37

The worst endpoints after the tree and at global route are W's register
(``u_sequencer/working_row``), as in r37; the sequencer and the core are
mapped as before. The speed-mapped modules' worst paths at the tree are
the link transmitter's CRC and the transmit FIFO's empty flag, with
0.72 ns and more to spare in their max-delay group.

Metal2 fill in the pad ring
---------------------------

The pad ring's cells cover 1.692 mm\ :sup:`2`, 21.4% of the die. The I/O
fillers and corner cells carry no Metal2, and the pad cells 7% to 66%, so
the ring held the die's Metal2 down. The trial streams the floorplan
database (pad ring, macros and grid, no placed cells and no routing),
seals it and fills it with the fill of 2fff565 and with that of 6bab1e9:

.. list-table::
   :header-rows: 1

   * - figure
     - fill of 2fff565
     - fill of 6bab1e9
   * - Metal2 fill over the die (mm2)
     - 3.5966
     - 3.8887, of it 13,925 tiles in the ring
   * - Metal2 outside the core in the die's corner window (0, 0) to (800, 800) um
     - 40.0%
     - 47.4%
   * - kit deck, Metal2 and Metal2-fill tables
     - not run
     - clean

The ring's tiles add 0.292 mm\ :sup:`2`, 3.70% of the die, to whatever the
routed layout holds. With the core empty the stage fills it to 77% and
more, so both GDS break M2Fil.k in the same twelve core windows and the
new one M2.k (61.29% over the die against 60%); these come from the empty
core, which a routed layout does not have. Along the die's edges the
densest 800 um window reads 61.86% even with that empty core, under the
75% of M2Fil.k. On the GDS of r38's routed database (the first ECO round's final views,
before its repairs) the own script ``r38/metal2_density.py`` reads Metal2
at 38.41% over the die (3.0327 mm\ :sup:`2`, of it 1.5188 of fill), against
the 35% of M2.j, and its 800 um windows at 400 um steps read 26.18% to 48.07% (M2Fil.h and M2Fil.k: 25% to 75%). The kit's full BEOL deck on the floorplan trial GDS
(``r38/fill_trial.txt``) breaks no Metal2-fill rule; it lists M2.c1 (two
markers), metal1_pin_Offgrid and the Pad rules inside the kit's pad cells,
which were traced in its report database by cell: both M2.c1 markers lie
in the kit's dual-port SRAM row decoder ``RM_IHPSG13_2P_ROWDEC6``, none at
a pad-ring tile (``r38/m2c1_trace.txt``). The kit's density deck on the GDS
of r38's routed database (the final stage of ``9_route.odb``, with the fill
of 6bab1e9) passes every density rule, Metal2 at 38.41%, Metal4 at 55.49%
and Metal5 at 55.42% against 35% to 60% (``r38/density_round0.txt``). The
sign-off DRC of r38 did not finish.

ECO rounds
----------

Each round reads the database of the round before with the sign-off
extraction of its final views (``signoff run --only parasitics``), and the
figures below are those of that extraction at the slow corner in mode
``func`` (hold: worst of the slow and fast corners), read from its timing
reports; the clock figures are ``scripts/clock_tree_check.sh`` on the same
extraction. Excerpts of the rounds' logs are in
``r38/eco_round1.txt`` to ``r38/eco_round3.txt``, the clock checks in
``r38/clock_tree.txt``.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns)
     - hold (ns)
     - clk insertion / skew (ns)
     - round's changes
   * - routed (``9_route.odb``)
     - -0.772 (TNS -7.87)
     - -0.080
     - not measured
     - 
   * - after round 1
     - -0.248, into ``operand_a[0][15]``
     - -0.111, at u_qeven's B port
     - 3.278 / 0.635
     - 6,818 slack-rich repair buffers made smaller (84,820 um\ :sup:`2`),
       7,040 cells new, resized or moved, 10,942 nets rerouted
   * - after round 2
     - -0.158, into ``operand_a[0][15]``; recovery -0.032 into
       ``u_addr_gen/port_wen[4]``
     - 0.082
     - 3.326 / 0.679
     - 108 cells, 214 nets
   * - after round 3
     - 0.054, ``u_sequencer/read_enable[15]`` into ``working_row[66]``
     - 0.077 (fast corner, ``u_addr_gen/port_din[79]`` into u_amat2)
     - 3.326 / 0.624
     - 34 cells, 68 nets; three early banks given a clock delay

The first round's three diode passes left one net over the antenna limit
(``u_core/u_addr_gen/net56142``, Metal2 ratio 256.02 against 200); the
second round's check found none. The latest clk pins after the second
round were the ``operand_a[0]`` registers behind the rounds' clock delays
(3.326 ns), and the third round's delays in front of three early banks
took the skew from 0.679 ns to 0.624 ns.

Sign-off
--------

The sign-off command ran on the third round's final views. When it was
stopped, DRC, LVS, levels, faults, goals and records had not ended and no
``report.json`` was written; every other check had ended and passed, but
routing, which was open on the pending row ``nowra_qp:routing:top_layer``
alone, and the lock check, not applicable in the clone. The rtl check
passed (6 of 6 items) on the final netlist of the RTL of 8ddc160 and noted
that nothing failed under the pending row ``nowra_qp:rtl``. The IR check's
log read 0.36% (4.29 mV) on VDD and 0.30% (3.54 mV) on VSS at 1.0 x peak
power. No figure of this run was recorded in ``signoff.csv``.

Of the own checks, the utilization check (51.96% against 52%,
``r38/utilization.txt``) and the clock-tree check (clk 3.326 ns of
insertion and 0.624 ns of skew, rx_clk 2.370 ns and 0.353 ns, tck
1.432 ns and 0.694 ns, ``r38/clock_tree.txt``) ended and passed. The
current-density check, the strict antenna check and the netlist
simulations (scan shift, reset, MBIST) had not ended; the scan simulation
had found eight chains of 1,367 flops.
