r33 The RTL of 2a3776a from an empty build folder
=================================================

r33 lays out the RTL of 2a3776a: the method of 816db89 (residue floor of
the primal candidates, dependence scale 2^-40, re-add with the dependence
test and a further exchange with a carried multiplier) with ea(i) formed
in the ratio test from the A words of the row's own dot product, together
with the mends laid out in r32 (configuration abort race, MBIST parking,
degenerate-vertex cycling, MBIST status order, hand-off views). It is
``make signoff NUM_CORES=12`` in a clone with an empty build folder: the
synthesis and the floorplan, scan and grid stages ran first, at 2a3776a
with 6 threads (``make synth`` and ``make floorplan``), and the make of
``signoff`` went on from placement. During global route the clone
followed main to a9effdf, whose only flow change is the early-bank rule of
the ECO (``flow/eco.tcl``), read when the ECO rounds begin. Excerpts are in
``r33/``; ``r33/placed.png`` is the placed database (6_stitched.def) and
``r33/layout.png`` the routed GDS with seal ring and fill, before any ECO
round.

Before the layout
-----------------

The RTL of e431a43 kept ea(i) in 64 registers of 8 bits, written as a
configuration frame writes A, and read them through three 64-way
multiplexers. Its synthesized area was 2,949,061 um2 against 2,875,046 um2
for 0440257, and ``flow/core_size.tcl`` asked for a core of 2,130 um at 52%
against the 2,100 um frozen at RTL freeze, so CI's floorplan stopped
(``core side 2130 um exceeds the frozen 2100 um``; the next recipe then ran
with an empty side, which the Makefile of 2a3776a no longer allows). In
2a3776a each lane keeps a running maximum of the exponent field of the A
words that the ratio test feeds it, one of four row slots a cycle, and the
floor takes its ea(i) from that register as the candidate operation enters
the lane: 2,893,694 um2, core side for 52% 2,087.2 um (computed 2,090,
frozen 2,100; ``r33/synth_cts.txt``). A scratch copy with both forms and
an assertion that they agree compared 35,976 primal candidates over the
ten bench runs with no difference. The CI rehearsal of 2a3776a (4
threads, beside this run) passed in 3,970 s: model checks and the
degenerate-vertex search (204 vertices), unit benches, mutant proofs,
bench 15 of 15, coverage 98.1% of lines and 96.8% of branches, mutants 29
of 30 and 16 of 20 in control, and the placed design's floorplan checks
(utilization 49.0% at placement) and early run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r33
     - r32 (0440257)
   * - synthesis, cell area (um2)
     - 2,893,694, of which 537,814 sequential
     - 2,875,046, of which 539,038 sequential
   * - grid stage
     - 124 bank taps removed, 944 reduced to 3 x 3 cuts, 55 half-pitch
       TopMetal2 straps, 3,023 strap end stacks
     - the same
   * - clock tree, after its repairs (WNS / TNS, ns)
     - -0.65 / -30.50, worst hold 0.08
     - -1.35 / -163.22, worst hold 0.08
   * - clk at the tree (``scripts/clock_tree_check.sh``, placement
       parasitics)
     - insertion 3.573 ns, skew 0.872 ns (earliest u_reven's pins at
       2.701 ns); rx_clk 3.519 ns and 1.084 ns
     - insertion 3.628 ns, skew 0.755 ns; rx_clk 3.244 ns and 0.702 ns
   * - global route, at the end of the stage (WNS / TNS, ns)
     - -0.86 / -64.16, worst hold -0.08 (worst endpoint
       u_tx_fifo/read_empty)
     - -0.74 / -99.64, worst hold -0.07
   * - global route overflow
     - 0 (Metal2 57.67%, Metal3 55.94%)
     - 0 (Metal2 56.94%, Metal3 55.15%)
   * - clk at global route (global-route parasitics)
     - insertion 3.514 ns, skew 0.902 ns; rx_clk 3.009 ns and 0.632 ns
     - not read
   * - utilization at global route (``scripts/utilization_check.py``)
     - 53.37% (1,853,386 um2 logic, 17,353 um2 antenna cells), above the
       52% target
     - 52.85%
   * - detailed route
     - no violation at the sixth iteration (57,022, 27,536, 24,866, 1,336,
       150, 13, 0); 29 nets over the antenna ratio took 42 diodes, and the
       reroute ended at 0 (875 at its first iteration) with no antenna
       violation; 8,481,396 um of wire, 963,032 vias
       (``r33/detailed_route.txt``)
     - no violation after two antenna rounds; 8,303,011 um, 942,132 vias
   * - stage times (hh:mm)
     - synthesis 0:05, floorplan to grid 0:02 (6 threads); placement
       0:19, stitch 0:07, clock tree 0:09, global route 1:10, detailed
       route 1:29, final stage and GDS 0:07 (12 threads)
     - floorplan to placement 0:17, stitch 0:06, clock tree 0:08, global
       route 0:59, detailed route 1:33, final stage 0:07 (14 threads)

Utilization at global route is 0.52 points above r32's there; r32's ECO
rounds took it from 52.85% to 50.86% by making slack-rich repair buffers
smaller, and whether r33's rounds take it under 52% is open. The clock tree
at global route has clk's latest register pins (u_core/read_data) 0.9 ns
after u_reven's clock pins; the ECO's early-bank rule of a9effdf takes the
latest of the registers' and the banks' pins as its reference, since after
r32's fourth round u_amat0's pins, 3.350 ns, were later than every
register, and u_amat2's, 0.749 ns before them, got no delay. On that
round's database with its sign-off extraction the new rule's bound is
2.700 ns and takes in u_amat2 (2.601 ns), u_qodd (2.606 ns) and u_vec
(2.639 ns).

State of the run
----------------

The routed database went through the final stage to a sealed, filled GDS,
and the ECO rounds began with the sign-off extraction of its final views
(``r33/eco_round1_start.txt``). With it the first round read WNS -0.49 ns,
TNS -16.07 ns and a worst hold slack of -0.31 ns. It gave 73 failing
registers a later clock, and the registers' clock pins had a median of
2.761 ns. It moved the clock buffers of u_amat0 (3.259 ns) and u_qeven
(3.301 ns) to their gates. The early-bank rule of a9effdf took 3.301 ns,
u_qeven's pins before that move, as the latest pin (the registers' latest
was 3.065 ns), and put delays in front of u_vec (2.606 ns), u_amat2 (2.595
ns), u_qodd (2.605 ns) and u_reven (2.392 ns), whose bound was 2.651 ns.
Moving a buffer makes its bank earlier, so this bound may be later than
the round's result needs; the next round's extraction shows it, and the
rule that takes out delays past the skew target acts on it. The round made
5,008 slack-rich repair buffers two sizes smaller (70,475 um2) and 2,034 one
size smaller (16,448 um2), and its timing before setup repair read WNS
-0.32 ns and TNS -3.68 ns on its own estimate. The round's detailed route
was running when this record was written. Nothing after that is recorded
here: no finished ECO round, no sign-off and no own checks of this layout.
