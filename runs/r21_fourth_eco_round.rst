r21 Fourth ECO round on r20, and Metal5 fill
============================================

This run takes r20's third ECO round through a fourth round with the two
rules of ``flow/eco.tcl`` that r20's misses called for (f21eb1b), read with
r20's sign-off extraction (build ``flow-r20-eco4``, NUM_CORES=6), and
streams its final layout again with the Metal5 fill of f21eb1b. RTL of
4d7be9c. Excerpts are in ``r21/``.

Changes
-------

- ECO, late clocks for failing registers: a register at the end of a
  failing setup path whose own paths keep ``ECO_SKEW_SETUP_SLACK`` (0.8 ns)
  of setup slack and whose inputs keep ``ECO_SKEW_HOLD_SLACK`` (0.5 ns) of
  hold slack gets ``ECO_SKEW_DELAY_CELL`` (sg13g2_dlygate4sd2_1) in front of
  its clock pin. The section reads out all failing endpoints before its
  own searches, since a later search frees the path ends of an earlier one
  and the first trial stopped on signal 11.
- ECO, clock pins far from their leaf buffer: a register whose clock pin
  sees more than ``ECO_CLOCK_PIN_SLEW`` (0.18 ns) at the slow corner moves
  to the nearest leaf net of its clock with room under the fanout limit,
  if that leaf's buffer stands nearer than its own.
- Fill (``flow/fill.py``): Metal5 gets tiles only, no polygons between them.
- ``make eco-rounds`` runs four rounds.

Results
-------

The round (``r21/eco_round.txt``) put one dlygate4sd2_1 in front of
``read_data[0][1]``'s clock (own paths 1.234 ns, hold 2.273 ns) and moved
the clock pins of ``u_addr_gen/port_din[112]``, ``[114]`` and ``[116]``
to ``clknet_leaf_826_pad_clk_regs``, 136 to 177 um from its buffer; 7 cells
changed and 16 nets were rerouted.

Sign-off without DRC, LVS, bench, coverage and mutants (``r21/signoff.txt``,
``r21/timing.txt``) on the round's final database:

- Setup passes in every mode at every corner (worst 0.046 ns, u_rodd into
  ``read_data[6][16]``; ``read_data[0][1]`` 0.097 ns, r20 -0.177 ns). Hold
  passes (worst 0.081 ns). The slack check fails only on the pending row
  ``nowra_qp:slack``, which this tree still held.
- Clocks pass, clock-pin slew included; the check fails only on the
  pending row ``nowra_qp:clocks``.
- Every other check of the subset passes but rtl (``tool:`` row) and
  routing (locked top_layer), as in r20. Clock insertion 3.172 ns and skew
  0.602 ns pass (``scripts/clock_tree_check.sh``); utilization 53.86%;
  current density as in r20 (Via4 1.981 on 29 arrays, every other layer
  passes; ``r21/own_checks.txt``).
- The kit's density deck alone, on the layout streamed again with the
  Metal5 fill of f21eb1b, reads Metal5 at 51.99% (r20: 61.28%) and every
  layer within its limits (``r21/density.txt``).

- LVS passes on the round's GDS (26 of 26, ``r21/lvs.txt``).

Not run on r21: the full DRC of the refilled layout, the netlist
simulations and the stricter antenna deck. r20's figures for the last two
stand (netlist runs pass; antenna_strict 68 markers at six places).

Decision
--------

The ECO rules of f21eb1b and the Metal5 fill go into the flow, and
``make eco-rounds`` runs four rounds. The next whole run (``make signoff``
from an empty build folder) is to confirm setup, clock-pin slew and the
Metal5 density together, with DRC and LVS on one layout.
