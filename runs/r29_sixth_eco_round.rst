r29 Fifth and sixth ECO rounds on r26, and the fill's small Metal5 tiles
=========================================================================

This run answers r26's misses on r26's own layout. Run r28 (tree of 8da947b
on a copy of r26's build) ran a fifth ECO round on r26's fourth with r26's
sign-off extraction. Run r29 (tree of 9979c9e on a copy of r28's build) ran
a sixth round on r28's fifth with r28's extraction, then the final stage
with the fill of d5de02a, the sign-off command with ``--record``, the
hand-off views and the own checks. Excerpts are in ``r29/``, and the layout
is ``r29/layout.png``.

Changes
-------

- ECO (2e41692): a delay in front of a register's clock keeps that clock
  within 0.65 ns of the earliest pin of its clock, and delays of earlier
  rounds past that bound go down a size (r26's sd3 in front of
  ``read_data[7][17]`` became sd2). Registers on upper nets of the link
  clock trees move to a leaf, as those of the other trees did
  (``u_rx_fifo/storage[9][29]`` and ``[6][33]``).
- ECO (8da947b): the clock gates of u_linv, u_qodd and u_rodd, whose
  clock pins arrived more than 0.35 ns after the register median, move
  from their leaf net to the net that feeds the leaf buffer.
- ECO (9979c9e): registers within 0.02 ns of failing take a late clock
  too. r28's round had read 0.000 ns at ``u_sequencer/active[60]`` and its
  sign-off read -0.0001 ns there; in r29's round six sequencer registers
  took a dlygate4sd1.
- Fill (d5de02a): Metal5 takes 2 um tiles where the 4 um tiles do not fit
  (71,602 on r29).

Results
-------

The first sign-off run of r29 ran beside the stricter antenna deck and the
netlist runs, and the kernel's out-of-memory killer stopped the command
after 21 checks, with DRC and LVS under way (``r29/signoff_first_try.txt``).
Every check that had ended passed, among them slack (60 of 60), clocks (24
of 24, r26 failed one pin), electrical, corners, parasitics, gatesim,
equiv, crossings, sdc and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r29
   * - worst setup (ns, func, slow)
     - 0.0003
     - 0.0171 (``read_enable[2]`` into ``u_sequencer/working[82]``)
   * - worst hold (ns)
     - 0.070
     - 0.081
   * - clock-pin slew at typical
     - 166 ps at one link pin (fails)
     - passes
   * - clk insertion / skew (own check, ns)
     - 3.443 / 0.777 (fails)
     - 3.188 / 0.522 (passes)
   * - utilization (own check)
     - 52.81% (fails)
     - 52.82% (fails)

The sign-off command was then run again alone on the machine, with
``--record`` (``r29/signoff.txt``, ``r29/drc.txt``): SIGNOFF OPEN, 26
checks pass and only rtl (its ``tool:`` row) and routing (the locked
top_layer row) are open. DRC passes every rule with the small Metal5 tiles
(Metal5 54.58%, Metal2 35.05%, Activ 39.71%), LVS passes 26 of 26, setup
0.0171 ns, hold 0.081 ns, IR drop 0.46% at 173.3 mW. ``runs/signoff.csv``
holds this run's figures. The current-density check, the stricter antenna
deck and the netlist runs of r29 are not in this record. Utilization has
no mend yet.
