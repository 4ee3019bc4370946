RTL freeze
==========

The RTL is frozen at commit a950166. Its last changes before the freeze
were each called for by a report or a failing test: the loop form of
``add_read`` (the mutation check's write-back, e99d998), the ratio test's
decision fan-out (the placed worst path of r07, ca370e2), and the exchange
in three iterations with the ratio test started under dx (the bench's
``iteration_cycles``, fceaf06 and a950166).

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis, without ABC buffers
     - 1,157,890 um2
   * - added by 9,717 scan flops
     - 141,247 um2
   * - routed growth (tree, tie cells, repair), measured in r08
     - 1.24
   * - cell area for the 52% rule
     - 1,610,931 um2
   * - macros with their 10 um halos
     - 938,164 um2
   * - core side, sqrt(938,164 + 1,610,931 / 0.52)
     - 2,009.0 um, set to 2,010 um
   * - die side, core plus 2 x 355 um
     - 2,720 um
   * - die area (``die_area_um2``)
     - 7,398,400 um2

Run r09 routed the RTL of e99d998 on this outline with 1,610,164 um2 of
cells, 51.36% of the free core. The figures above come from the synthesis
and core-size steps of the flow (``make`` of ``core_side.txt``) on a950166.

After the freeze
----------------

Coverage joins CI (``make bench``). An RTL change after the freeze needs a
reason from a report, a review or a failing test. Two such reasons are open
at the freeze:

- ``+test=workload`` and ``+test=dependent`` fail on their drops at q = 16
  (1,504 and 1,509 cycles against 1,400). The triangular solves keep their
  accumulators in the J banks that D and dx read, so closing this needs a
  new memory map.
- Setup at the slow corner (r09, -5.57 ns in the ratio test) has not been
  judged with the corrected wire capacitance yet; RTL changes follow only
  if that run still misses.
