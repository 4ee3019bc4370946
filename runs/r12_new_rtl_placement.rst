r12 Placement of the RTL after the drop change
==============================================

This run places the RTL that brings the drop at q = 16 to 1,354 cycles,
first at b3cfd83 (build r) and then with the dx chain's timing fix at
4c0af12 (build s), on the outlines that their synthesized areas give. Both
use the scaled placement estimate of 64fce9f. Build r also went on through
the tree into the global-route stage of e5c1142, to try that stage.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - a950166 (r11, unscaled estimate)
     - b3cfd83 (r)
     - 4c0af12 (s)
   * - core side
     - 2,010 um
     - 2,090 um
     - 2,100 um
   * - scan flops
     - 9,717
     - 10,960
     - 11,021
   * - WNS / TNS, func, slow, after stitching
     - -1.98 / -264 ns
     - -4.47 / -1,304 ns
     - -1.89 / -676 ns
   * - worst path
     - ``read_enable`` to ``active`` (sequencer)
     - ``q`` to ``chain_dx_reads`` (about 60 gates)
     - ``step_row`` to ``read_address`` (sequencer)
   * - global-route overflow estimate at placement
     - 20
     - not read
     - 499

In b3cfd83 the dx chain decoded the solve's reads of the next cycle from
the solve's next-state logic and arithmetic on q, about 60 gates. At
4c0af12 a copy of the solve runs two cycles ahead and its reads are
registered. Unit timing of the sequencer at slow without wires went from
-3.91 ns to +1.97 ns on that path. The CI flow checks pass on build s
(``scripts/check_floorplan.py``: eight chains of 1,367 or 1,368 flops,
every check passed; ``signoff run --early``: PARTIAL, nothing failed).

.. image:: r12/placed.png
   :width: 450

Global-route stage of e5c1142 (build r)
---------------------------------------

``repair_design`` on the placement estimate put in 562 buffers before the
route, and the route ended without overflow (43.6% of resources used). On
the routes ``repair_design`` still put 2,534 buffers on 1,585 nets, so the
routed nets run much longer than the placement estimate's trees. Setup
repair by sizing took 620 s on the worst 10% of endpoints and 2,980 s in
all, past the bound of 1,800 s, which is read only between the shares. It
ended at WNS -5.81 ns and TNS -1,820 ns in the application mode, with the
dx chain of b3cfd83 still worst. The stage was stopped after that, and its
result is not used. The bound needs a finer share than the whole remainder.

Not run
-------

No tree, route or sign-off of the new RTL yet; the outline of 4c0af12 is
the one for the next full run.
