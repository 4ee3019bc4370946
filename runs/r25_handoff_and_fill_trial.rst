r25 Hand-off views and stacked FEOL fill on a layout of d3e1ba6
================================================================

This run builds a final database and GDS on which the hand-off views and a
new FEOL fill unit can be tried before the present RTL reaches its final
stage. It is ``make final NUM_CORES=6`` in a tree of d3e1ba6 (the RTL of r23
and the flow before the hand-off target) with an empty build folder, on a
new machine, without ECO rounds. ``make handoff`` of 6d669e0 then ran on a
copy of its final folder, and ``flow/fill.py`` of e9dafa9 on its sealed
GDS. Excerpts are in ``r25/``.

Hand-off views
--------------

``r25/handoff.txt``. ``make handoff`` (NUM_CORES=4) wrote every view in
about 6 minutes: the abstract LEF (35 pins, each a bond pad on TopMetal2,
the four supplies with their pads and grid), SPEF of the three corners with
122,431 nets each, the Liberty model of each corner (35 pins, 61 timing
groups) and the SDC of the three modes, each read back on the final netlist
without a warning. The timing models were first written with the SDC's
board driving cell (buf_8) on every input, which ``write_timing_model``
counts into every arc. Written again without it, as the committed script
does, ``tx_data[0]``'s clock-to-output at the slow corner falls by 0.16 ns
(6.53 to 6.37 ns at the smallest load).

In the timing-model sessions 1,169 drivers have no parasitics, all of them
outputs without a load (unused Q_N pins, the tree's dummy loads) or input
ports, and 4 are partly annotated. The 4 are the nets of one cloned clock mux
(``clone_1_u_link_clock_mux/u_cell``), whose leaf name holds a slash.
OpenSTA's SPEF reader looks for a parent instance of that name and warns
(STA-1648, STA-1650). Escaping the slash in the written SPEF was tried on
this database and did not help: the reader then warns for the escaped name,
and the check written for it stopped the step. That change was not kept, and
the models take the cell's nets without parasitics.

Stacked FEOL fill
-----------------

``r25/fill.txt``. The unit of e9dafa9 stacks a 4.7 um GatPoly square over a
4.2 um Activ square (end cap 0.25 um against the 0.18 um of GFil.j) at a
5.6 um pitch, in place of a 2.6 um Activ square beside a GatPoly L. On r25's
sealed GDS it places 32,652 units and 27,167 GatPoly squares in 3.4
minutes.

.. list-table::
   :header-rows: 1

   * - layer
     - r23 (old unit, sign-off DRC)
     - r25 (new unit, kit density deck)
     - limit
   * - Activ
     - 35.06%
     - 39.89%
     - 35% to 55%
   * - GatPoly
     - 16.02%
     - 19.66%
     - at least 15%
   * - Metal2
     - 35.28%
     - 35.31%
     - 35% to 60%

The kit's density deck and its FEOL tables activ, activfiller, gatpoly and
gatpolyfiller pass on that GDS. The tables hold GFil.d, GFil.e and GFil.i
but not the width, space and end-cap rules of the fill (AFil.a, AFil.b,
GFil.a to GFil.c, GFil.j), which the unit meets by its drawn sizes. The
whole sign-off DRC has not run on the new fill. The two layouts differ (r23
has four ECO rounds on r20's routing), so the Activ figures compare fills
only roughly.
