r26 The present RTL through ECO rounds and the whole sign-off
===============================================================

This run takes r24's routed database of the present RTL (5e9b21f) through
the ECO rounds, the final stage with the fill of f712539, the sign-off
command, the hand-off views and the own checks. It is ``make signoff
NUM_CORES=14`` in a tree of a06b4d0 whose build folder is r24's: the
stages from synthesis to detailed routing kept their results, since their
inputs had the same content. Rounds 1 to 3 ran with ``flow/eco.tcl`` of
a06b4d0. Round 3 left setup failing (below), so ``flow/eco.tcl`` and
``flow/stages.mk`` of 4ee4931 were copied into the tree before round 4
started. The hand-off views, the stricter antenna deck and the netlist
runs ran beside the sign-off command, and make's own-checks step was
stopped after the current-density check, since its antenna run repeated
the one beside it. Excerpts are in ``r26/``.

ECO rounds
----------

``r26/eco_rounds.txt``. Each round reads the sign-off extraction of the
round before. The start figures use the flow's constraints with scan_en
and test_mode free, so from round 2 on they are the test-mode reset bypass
paths, as in r23. The repair column is the round's own setup repair with
both held at 0.

.. list-table::
   :header-rows: 1

   * - round
     - start (WNS / TNS / hold, ns)
     - repair starts at (WNS, ns)
     - changes
     - time
   * - 1 (routed database)
     - -1.06 / -62.31 / -0.25
     - -1.096
     - 103 late register clocks, 6,746 repair buffers smaller (84,466
       um2), 7,271 cells new, resized or moved, 11,443 nets rerouted, 126
       diodes
     - 54 min
   * - 2
     - -1.31 / -226.79 / 0.06
     - -0.353 (``read_data[7][17]``)
     - 158 cells, 328 nets
     - 18 min
   * - 3
     - -1.32 / -210.03 / 0.08
     - -0.361 (``read_data[7][17]``)
     - 30 cells, 63 nets
     - 9 min
   * - 4 (rule of 4ee4931)
     - -1.32 / -209.26 / 0.06
     - -0.008, after the new delays
     - 45 late register clocks, 2 cells stronger, 76 cells, 122 nets
     - 10 min

After round 3, ``read_data[7][17]`` missed by 0.361 ns. Its data come from
u_rodd's B_DOUT[17], whose clock arrives at 3.262 ns, through seven buf_16
repeaters, into a register clocked at 2.524 ns. The ECO's fixed rule (a
dlygate4sd2 in front of the clock when the register's own paths keep 0.8
ns and its input 0.5 ns of hold) refused it, since its own paths kept only
0.53 ns, most of it lost in an inv_1 that drove 142 fF with 0.9 ns of
slew. Forty sequencer registers (``active`` and ``marked``, up to -0.134
ns behind ``read_enable[2]``) had only 0.29 to 0.40 ns of hold. The rule of
4ee4931 takes the smallest of dlygate4sd1, sd2 and sd3 that covers the miss,
within 0.20 ns of own-path and 0.15 ns of hold margin, and first makes the
slow stages of the register's own path stronger where no cell covers it.
In round 4 the inv_1 became inv_4 and the register sdfrbpq_2, and it took
an sd3.

Sign-off
--------

``r26/signoff.txt``, ``r26/timing.txt``, ``r26/drc.txt``: SIGNOFF FAIL,
24 checks pass, drc, clocks and record fail, rtl and routing are open.

- Setup passes in every mode at every corner: worst 0.0003 ns (func and
  mbist, slow; ``read_enable[2]`` into ``u_sequencer/active[60]``), shift
  0.204 ns. Hold passes, worst 0.070 ns (fast).
- clocks fails on one clock pin: ``u_rx_fifo/storage[9][29]`` sees 166 ps
  at typical against 150 ps. It hangs on ``clknet_4_5__leaf_link_clk``, an
  upper net of the link tree whose buffer stands about 630 um away. The
  ECO moves registers off upper tree nets, but its name pattern knew only
  the roots that begin with ``pad_``, so each round printed "no clock root"
  for the link trees' nets.
- drc fails M5Fil.h alone: the 800 um windows centred at (1200, 1200),
  (1200, 1600) and (1600, 1200) um hold 22.7 to 24.2% of Metal5 and fill
  against 25%. The windows lie over the logic, where the Metal5 wires leave
  few openings for the fill's 4 um tiles (14 to 17% drawn, 5 to 10% fill).
  Every other rule passes,
  Activ 39.71% and Metal2 35.06% (35% minimum).
- LVS passes (26 of 26). IR drop 0.46% (5.54 mV) at 172.64 mW, slew, load,
  fanout, corners, parasitics, gatesim, equiv, crossings, sdc and
  exceptions pass.
- record fails because the run's figures moved from those of
  ``runs/signoff.csv`` (r20's), for example setup 0.0003 against -0.727 ns
  and cell area 1.851 against 1.936 mm2. This run did not record them.
- rtl stays open under its ``tool:`` row. This version of the report lists
  ``u_mbist/macro_third`` among the 1,213 differing registers too.
- bench, coverage and mutants ran with the bench of a06b4d0: 28 of 30 and
  15 of 20 mutants, 49.6 s.

Hand-off views (``r26/handoff.txt``): every view written, 35 pins on
TopMetal2, 124,585 SPEF nets a corner, 59 timing groups.

Own checks
----------

``r26/own_checks.txt``.

- ``scripts/clock_tree_check.sh`` fails: clk insertion 3.443 ns, skew
  0.777 ns against 0.7 ns. The latest sink is ``read_data[7][17]`` behind
  its sd3; without it the latest is u_rodd at 3.262 ns (skew 0.596 ns).
- ``scripts/utilization_check.py`` fails: 52.81% against 52% (r23 51.65%).
- ``scripts/current_density_check.py`` fails: Via4 2.045 times its limit
  on u_bounds' VDD pin (37 arrays over), and Via2 and Via3 1.117 on a VSS
  array at (1956.40, 2451.18) um (r23 0.993).
- ``scripts/antenna_strict.sh`` passes with no marker (r23 32 markers on 6
  gates).
- ``make netsim``: scan shift through all eight chains, the four-state
  reset check and MBIST on all 11 macros (with the planted fault reported)
  pass on the final netlist.

The layout is ``r26/layout.png``.

Stage times (14 threads, a shared machine): round 1 1 h 7 min with its
final stage and extraction, rounds 2 to 4 21 to 33 min each, final stage 4
min, sign-off command 1 h 24 min (DRC and LVS the longest), hand-off views
5 min.

Follow-up
---------

The misses of the sign-off command and of the clock skew have causes in the
ECO and the fill, mended in 2e41692 (delays that keep each clock within
0.65 ns of the earliest pin of its clock, smaller delays where an earlier
round passed that bound, link-tree registers on upper nets moved to a leaf)
and in the fill. 3c58b7a let Metal5 fill cover the SRAM macros, but the
banks' straps already cover 79% of them and it added 0.005 mm2 (tried on
this run's GDS), so 66288bb took it back. d5de02a adds 2 um Metal5 tiles where the 4 um
ones do not fit; on this run's sealed GDS the three windows then hold 28.8
to 32.0%, Metal5 grows from 4.02 to 4.31 mm2, and the kit's density deck
passes (Metal5 54.58%, ``r26/drc.txt``). A fifth round with 2e41692 alone took the sd3 of
``read_data[7][17]`` down to sd2 and left the register at -0.070 ns, which
its repair could not mend, so that run was stopped before its sign-off.
8da947b moves the clock gates of the late banks up one tree level. Run r28
applied both ECO mends as a fifth round on this layout, with the fill of
3c58b7a. Its round moved the gates of u_linv, u_qodd and u_rodd and the
two link registers, and its sign-off read setup -0.0001 ns at
``u_sequencer/active[60]`` (func and mbist, slow; the round had read 0.000
ns there), so that run was stopped after its slack check. 9979c9e gives a
late clock to registers within 0.02 ns of failing too, and run r29 applies
it as a sixth round on r28's, with the fill of d5de02a. Utilization and
current density have no mend yet.
