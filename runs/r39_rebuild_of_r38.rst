r39 The layout of r38 again, from an empty build folder
======================================================

r39 lays out 750a7ac: the RTL of 8ddc160 with the synthesis of 7fcdca3,
the fill of 6bab1e9 and three ECO rounds, the commit whose layout r38
routed and repaired but whose sign-off did not end, and of which no view
remains. The run is, in a clone of 750a7ac with an empty build folder and
the thread count of r38 (8), ``make eco-rounds NUM_CORES=8`` followed by
what ``make signoff`` runs after the rounds: the sign-off command (``signoff
run signoff/nowra_qp.toml -j 8``, here with ``--record``), ``make
handoff`` and ``make own-checks``.

Every stage so far gives r38's figures again (``r39/synth_cts_grt.txt``):
the same synthesized area (2,906,670.7 um\ :sup:`2`) and core side
(2,100 um); after the clock tree's repairs WNS -0.51 ns, TNS -63.10 ns and
worst hold 0.04 ns, and clk 3.339 ns of insertion and 0.363 ns of skew
(``scripts/clock_tree_check.sh`` on ``7_cts.odb``); at global route no
overflow (Metal2 58.79%, Metal3 55.65%), WNS -0.90 ns, TNS -233.36 ns and
worst hold -0.01 ns.

Detailed routing (``r39/detailed_route.txt``) ended its first routing with
no violation after 1 h 45 min; the antenna check then found 36 nets, and
two diode passes with their reroutes left no violation and no antenna
marker: 8,470,547 um of wire and 964,832 vias. The stages ended at 15:27
(synthesis), 15:48 (placement), 16:09 (clock tree), 17:34 (global route)
and 19:55 (detailed routing), UTC on 2026-12-31.

The first ECO round read the routed database with the sign-off extraction
of its final views at the same figures as r38's (WNS -0.77 ns, TNS
-7.87 ns, worst hold -0.08 ns) and made the same repair: 6,818 repair
buffers made smaller (84,820 um\ :sup:`2` given back), 7,040 cells new,
resized or moved and 10,942 nets to reroute (``logs/9_eco_9_route.log``,
as in ``r38/eco_round1.txt``). When this record was written that round's
reroute was running; the ECO rounds, the sign-off, the hand-off views and
the own checks of r39 have not ended, so no figure of them is given here.
