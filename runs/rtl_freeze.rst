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
reason from a report, a review or a failing test.

Change at b3cfd83
-----------------

``+test=workload`` and ``+test=dependent`` failed on their drops at q = 16
(1,504 and 1,509 cycles against 1,400, design review row P1). The triangular
solves now keep their running sums in a register file of the core, and dx
runs on lane 2 beside them from a second one, so the drop takes 1,354
cycles and every bench run passes (``make bench`` at b3cfd83, coverage 97.7%
of lines and 96.2% of branches). The two register files and their read
ports add 1,243 flops, and the outline grows with them:

.. list-table::
   :header-rows: 1

   * - figure
     - a950166
     - b3cfd83
     - 4c0af12
   * - standard cells after synthesis, without ABC buffers
     - 1,157,890 um2
     - 1,278,107 um2
     - 1,283,340 um2
   * - added by scan flops
     - 141,247 um2 (9,717)
     - 159,290 um2 (10,960)
     - 160,175 um2 (11,021)
   * - cell area for the 52% rule, times 1.24
     - 1,610,931 um2
     - 1,782,372 um2
     - 1,789,958 um2
   * - core side
     - 2,010 um
     - 2,090 um (2,089.5)
     - 2,100 um (2,092.9)
   * - die side
     - 2,720 um
     - 2,800 um
     - 2,810 um
   * - die area (``die_area_um2``)
     - 7,398,400 um2
     - 7,840,000 um2
     - 7,896,100 um2

Placement of b3cfd83 then missed by 4.47 ns on the new dx chain (run r12),
and 4c0af12 registers a copy of the solve two cycles ahead for it, with
the same cycle counts. The figures for b3cfd83 and 4c0af12 come from the
synthesis and core-size steps of the flow on those commits. The core size
step rounds up to 10 um. Runs r09 to r11 were made on the earlier outline and
RTL. The new RTL has been placed (r12) but not routed.
