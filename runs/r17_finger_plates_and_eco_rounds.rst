r17 Finger plates and three ECO rounds
======================================

This run takes the RTL of 4d7be9c on the frozen outline (core 2,100 um, die
2,810 um) with the finger plates of ccd986c from the grid stage to a routed
and filled GDS (build z), and then through three ECO rounds, each read with
the sign-off extraction of the round before it (builds z-eco1, z-eco2 and
z-eco3). The synthesis, floorplan and scan stages are those of build y
(r16), and the placement, the tree stage and the placed timing reports came
out byte for byte the same, since the plates lie outside the core. It
answers these misses of r16:

- The sign-off DRC failed the top-metal slit rules at the whole pad-ring
  plates (56 Slt.c.TM1 and 114 Slt.c.TM2 markers).
- After the ECO one antenna net (204.01 against 200 on Metal4), one bank pin
  (u_amat2 A_BIST_WEN, 0.635 ns of slew against 0.5952 ns), one register
  clock pin (191 ps at typical against 150 ps), setup -0.330 ns and shift
  hold -0.018 ns on scan hops out of the receive FIFO.
- The current-density check ran out of memory.

Excerpts are in ``r17/``.

Changes
-------

- Grid (ccd986c): the plates between the core rings and the pad ring's
  supply buses are fingers at most 26 um across, 5 um apart on TopMetal2 and
  3 um on TopMetal1.
- Current-density check (6f741dd): the supply geometry goes to a file of its
  own and is read record by record against a closing count. On r16 the
  console had dropped characters from long via lines, so a few via arrays
  spanned kilometres and the bucket index took 49 GB; the check now takes
  1.5 GB and 9 minutes. A dump cut short or with a damaged line fails
  (``r17/own_check_tests.txt``).
- ECO (1e34178, d02ae51): diodes go in up to three rounds, each followed by
  detailed routing, until the antenna check is clean; the driver of a bank
  input over 0.45 ns of slew at the slow corner gets a buffer beside it.
  A move of slow register clock pins to other leaf nets was tried on r16's
  routed database, found nothing over its threshold and was taken out
  again.
- ECO (42db6dc, third round only): every scan data pin fed from a register
  of the other clock tree gets one delay cell in front of it. In shift mode
  the link flops run on clk through clock_mux with their clock still coming
  down the link tree, and the ECO times func mode only, so it could not see
  these hops. 136 hops get a cell.
- Own checks: ``scripts/antenna_strict.sh`` derives the stricter antenna
  deck from the kit's at run time and runs it on the GDS.

Route
-----

Global routing ends with no overflow (Metal2 56.56%, r16 56.48%), and
detailed routing with no violations and 8.33 m of wire, as in r16
(``r17/global_route.txt``). The routed setup repair of the global-route
stage stops on wall-clock time, so from there on build z differs a little
from build y: before the ECO the sign-off read -0.545 ns (r16 -0.681 ns),
with the worst path from u_qeven's A_DOUT[1] into ``read_data[0][1]``
(``r17/routed_signoff.txt``).

ECO rounds
----------

Each round reads the routed database of the round before it with that
database's sign-off extraction (``make eco ECO_INPUT=...``), so a net made in
one round is timed from its real wires in the next. The first two rounds ran
the ECO script of d02ae51 and the third that of 42db6dc.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 after its ECO
     - r17 routed
     - first round
     - second round
     - third round
   * - setup, slow
     - -0.330 ns, 48 endpoints, 7.67 ns
     - -0.545 ns, 77, 9.09 ns
     - -0.319 ns, 31, 5.29 ns
     - -0.157 ns, 16, 0.805 ns
     - -0.290 ns, 24, 3.47 ns
   * - hold, func and mbist
     - passes
     - -0.278 ns slow (26), at u_amat0 A_DIN
     - passes
     - passes
     - passes
   * - hold, shift
     - -0.018 ns fast (5)
     - -0.010 ns fast (7)
     - -0.015 ns fast (7)
     - -0.016 ns fast (7)
     - passes (worst hold slack 0.012 ns)
   * - electrical
     - one bank pin 0.635 ns
     - two bank outputs, 69.81 fF
     - passes
     - passes
     - passes
   * - clock-pin slew at typical
     - one pin, 191 ps
     - 17 pins, 242.19 ps
     - passes
     - passes
     - passes
   * - antenna
     - one net, 204.01
     - passes
     - passes
     - passes
     - passes
   * - static IR drop, VDD and VSS
     - 0.48%, 0.43%
     - 0.51%, 0.43%
     - 0.52%, 0.43%
     - 0.52%, 0.43%
     - 0.52% (6.23 mV), 0.43% (5.14 mV)
   * - insertion and skew (own check)
     - 3.190 ns, 0.692 ns
     - not run
     - not run
     - 3.183 ns, 0.707 ns
     - 3.184 ns, 0.707 ns
   * - utilization (own check)
     - 53.65%
     - not run
     - not run
     - 53.74%
     - 53.81%
   * - cells changed, nets rerouted
     - 808 nets
     - none
     - 308 cells, 753 nets
     - 54 cells, 102 nets
     - 151 cells, 304 nets

The first round buffered 12 bank outputs over 56 fF and the drivers of
15 bank inputs over 0.45 ns, resized 60 cells for setup, added 89 hold
buffers and needed two diode rounds (two nets, then none). The second
round, on the first's extraction, found u_amat2 A_BIST_WEN again at
0.568 ns (a net made in the first round) and buffered its driver, and
resized 40 cells; its own timer ended at -0.022 ns and the sign-off read
-0.157 ns. The third round added a delay cell in front of 136 scan data pins
fed across the trees, which cleared shift-mode hold, but its repair_design
put one more repeater into the read-data wire of the worst path, and setup
fell back to -0.290 ns. The third round's database is taken as r17's
result, since it closes hold in every mode; the second round's setup is the
better figure.

The worst setup path of the third round (``r17/eco3_signoff.txt``) starts at
the bank read register ``read_data[7][0]`` and crosses the core through nine
buf_16 repeaters (1.77 ns from the clock pin to the end of the wire). It
then meets an o21ai_1 driving 88.5 fF with 1.34 ns of slew (0.56 ns), and
the kit has no stronger o21ai; repair_timing cannot buffer under the
extraction (RSZ-0075). The remaining misses are of this kind, from read data
into the operand registers of lane 0.

LVS, DRC, current density
-------------------------

The sign-off DRC of the second round's GDS passes every rule (3,775 s,
``r17/drc_signoff_eco2.txt``): with the finger plates the slit markers of
r16 (56 Slt.c.TM1, 114 Slt.c.TM2) are gone, and the 656 markers where bond
pads meet their I/O cells fall inside black boxes, as before. LVS of the
second round passes, 26 of 26 (2,774 s). On the third round's GDS the sign-off DRC
passes every rule again (3,542 s, ``r17/drc_signoff.txt``) and LVS passes,
26 of 26 (2,618 s, ``r17/lvs_signoff.txt``).

The own current-density check now runs (9 minutes, 1.5 GB) and fails on
Via1 (``r17/own_checks.txt``). The worst array, 5.71 times the limit
read per square micron of cut, is one of the five-cut arrays that join a
rail to a Metal2 strap in the row along u_vec's halo at y 1901.3 um, where
the Metal2 straps end. There the current map puts 0.231 mA through the Via1
array and only 0.062 mA through the Via2 to Via4 stack above it, so the
share of the current that the Metal2 strap carried alongside the TopMetal1
strap turns into the rail at the strap's end. Elsewhere 1,156 Via1 arrays
are over by less than 2 times, which is the general load of one row of five
cuts per rail and strap. Read per cut, every layer passes. Two fixes follow
from this: three rows of Via1 on a Metal1 patch under each Metal2 strap,
where no cell is placed, and a stack sized for the strap's current at each
strap end.

The own checks after the third round: insertion 3.184 ns passes, skew
0.707 ns fails against 0.7 ns (u_reven's clock pins at 2.477 ns, the
sequencer's context_age registers at 3.184 ns), utilization 53.81% fails
against 52%. On the final netlist the scan shift passes through all eight
chains (1,336 or 1,337 flops), the four-state reset check passes, and MBIST
passes on all 11 macros with the planted fault reported.

Not done
--------

- No fourth round: the o21ai_1 on the worst path needs a buffer beside it,
  which repair_timing cannot place under the extraction, and repair_design
  should not split wires that already carry repeaters on a failing path.
- The skew miss was not worked on; delaying u_reven's clock would cost the
  bank-to-register paths that already miss setup.
- The current-density fixes above are not drawn.
- The stricter antenna deck ran on r16's GDS (three nets at ratios up to
  200.19). Its run on r17's GDS, from the sign-off tree with a relative
  output folder, ran every rule and then failed to write its report, since
  KLayout took the path from the GDS's folder; ``scripts/antenna_strict.sh``
  failed as it should ("klayout wrote no report"). The script now makes
  both paths absolute (checked on a one-cell GDS with a relative output
  folder); the r17 run was not repeated.
- ``make signoff`` runs no ECO round; the three rounds were run as single commands
  (``make eco ECO_INPUT=... ECO_SPEF_DIR=...`` and ``make final`` in build
  folders of their own).
- The grid stage took 31 GB of memory in the CI rehearsal of 42db6dc (a
  first rehearsal beside this run's DRC and LVS was stopped by the kernel
  for want of memory); its cause was not looked into.
