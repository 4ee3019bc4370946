r11 Channel rows, repair on the routes, and sign-off on the own fill
====================================================================

This run takes the frozen RTL of a950166 (core 2,010 um, die 2,720 um)
through every stage with the scaled wire capacitance and wire cuts of r10,
and with the fixes that r10 called for. It ran as three builds from one
placement and tree:

- q, from ebdfe78: placement with the far channel rows made soft after
  global placement, the tree, and a global-route stage that repaired on the
  global routes.
- q2, from the tree of q: a trial global-route stage that repaired on the
  placement estimate before routing, then detailed route, final views,
  metal fill by ``flow/fill.py`` and sign-off.
- q3, from the routed database of q2: the scripted ECO (``make eco``) on
  the sign-off extraction.

Excerpts are in ``r11/``.

Placement and tree
------------------

The channel blockages over a bank's far rows are now soft once global
placement is done (``flow/place.tcl``), so legalization may use them. The
tree stage then placed its 916 hold buffers at the ``u_amat0`` pins without
the fallback, where r10 had stopped on DPL-0036. At placement the func mode
read WNS -1.98 ns and TNS -264 ns at slow, worst recovery +2.71 ns.

Global route
------------

Build q stopped twice in this stage:

- ``repair_design`` on the global routes stopped on GRT-0232 (congestion
  too high) inside its incremental routing, although the first route had
  no overflow. The first route now allows congestion, and a full route after
  the repairs must end clean.
- On the second attempt ``repair_design`` took 35 minutes (2,544 buffers on
  1,638 long wires) and setup repair 28 minutes, from TNS -3,105 ns to
  -1,060 ns. Taking out the rebuffer chains then crashed the router::

      Signal 11 received
       2# grt::GlobalRouter::removeNet(odb::dbNet*)

The worst endpoint there, -3.74 ns, was the scan data input of a chain
head, reached from ``rx_data`` through about 3 ns of shift-mode hold delay
and timed against the link budget in application mode. Those paths now keep
a bound of two core periods (``flow/constraints/func.sdc``, section SCAN
INPUTS).

Build q2 repaired on the placement estimate first, which was fast (setup
repair 11 minutes) but blind: TNS went from -356 ns to -263 ns on the
placement estimate and read -2,698 ns (WNS -3.64 ns) once routed. The
estimate's own wire values had not been scaled with the layer values. Both
now are (64fce9f), and the committed global-route stage (e5c1142) mends
long wires before routing and repairs setup on the routes by sizing only,
within a time bound. Build q2 was routed anyway, to measure what the
sign-off sees besides setup.

.. list-table::
   :header-rows: 1

   * - figure
     - q2
   * - global route overflow
     - 0 (Metal2 65%, Metal3 62% of resources used)
   * - detailed route violations, antenna nets
     - 0, 0
   * - fill (``flow/fill.py``)
     - 143 s
   * - setup, slow
     - -5.16 ns, 2,047 endpoints
   * - hold, slow / fast
     - -1.58 / -0.41 ns, bank address inputs
   * - recovery
     - passes

.. image:: r11/layout.png
   :width: 450

Sign-off
--------

Sign-off ran on q2 in two parts with ``--record``: every check but DRC
and LVS (-j 4, 36 minutes), and DRC with LVS beside it. Lock was not
compared, since the run tree was a copy of the project at the RTL of
a950166. The first part gave 14 passes, among them equiv, rtl (with the
``[[retimed]]`` list of 2fd6522; 1,209 of 31,007 points rest on random
cycles), crossings, sdc, constrained, exceptions, antenna and placement.

.. list-table::
   :header-rows: 1

   * - item
     - r09
     - r11 (q2)
   * - setup, slow / typical / fast
     - -5.57 / -0.20 ns / passes
     - -5.16 (2,047 endpoints) / +0.06 / +2.77 ns
   * - hold, slow / fast
     - -0.06 / -0.06 ns (bank inputs)
     - -1.58 / -0.41 ns (bank address inputs)
   * - link output hold, fast
     - -0.21 ns
     - +0.15 ns
   * - recovery, slow
     - -1.31 ns
     - +2.01 ns
   * - shift hold, fast
     - -0.85 ns
     - +0.07 ns
   * - shift setup, slow
     - -0.48 ns
     - -2.36 ns (``rst_n`` into data inputs)
   * - slew / capacitance pins over, slow
     - 277 / 106
     - 140 / 84
   * - clock-pin slew, typical
     - 220 ps, 3 pins
     - 189 ps, 7 pins
   * - grid
     - passes
     - 234 supply pins on no net

Each miss has a cause in the flow:

- Setup at slow: the worst path has a ``nand4_1`` driving 259 fF (4.58 ns
  of slew) and an ``xnor2_1`` driving 273 fF. Repair in q2 saw only the
  placement estimate, and no repair ran on the routes.
- Hold at the banks: each bank clock gate drove both ports' clock and BIST
  clock pins alone, 200 fF with 1.69 ns of slew at ``u_qeven``, which raised
  the bank's hold time to 2.32 ns. The tree stage and the ECO now put a
  buffer after each gate (ae5b397).
- Grid: ``global_connect`` passes over cells kept from repair (the nine
  link delay cells and 108 shift-hold buffers). The final stage now lifts
  the flag while it connects (ae5b397).
- Shift setup: in test mode ``rst_n`` reaches data inputs from the pin and
  was held to the core period. The tester changes it only between scan
  clocks, so the shift constraints now bound it by 50 ns (38d6bc0).

Bench, coverage, mutants, gatesim, power and IR stayed open on the
iteration budget of a950166 (1,504 cycles), and ``routing`` on the locked
``top_layer``.

ECO
---

The ECO (``make eco`` with the sign-off extraction of q2, build q3) ran
from ae5b397 and 4c0af12's ``flow/eco.tcl``: a buffer after each of the 11
bank clock gates, ``repair_design`` (145 buffers on 216 nets), setup repair
by sizing and pin swaps (1,559 cells resized; buffering failed on the
extracted nets with RSZ-0075), and hold repair (182 buffers). 1,696 cells
were new, resized or moved, and 3,491 nets were routed again, with no
violation and no antenna. Its final views connected the supplies of the
117 kept cells. A sign-off subset ran on q3 (-j 4, 12 minutes):

.. list-table::
   :header-rows: 1

   * - item
     - q2
     - q3 (ECO)
   * - setup, slow
     - -5.16 ns, 2,047 endpoints, 1,693 ns in all
     - -4.18 ns, 1,391 endpoints, 1,156 ns in all
   * - hold, slow / typical / fast
     - -1.58 / -0.83 / -0.41 ns
     - -0.10 / -0.03 / -0.01 ns (7, 3 and 1 bank data inputs)
   * - shift setup, slow
     - -2.36 ns
     - passes
   * - slew / capacitance pins over, slow
     - 140 / 84
     - 126 / 22
   * - clock-pin slew, typical
     - 189 ps
     - 177 ps, 7 pins
   * - grid
     - 234 pins on no net
     - passes
   * - clk insertion / skew (``scripts/clock_tree_check.sh``)
     - not run
     - 3.882 / 1.309 ns, latest ``u_amat0`` A_CLK
   * - utilization outside macros and halos
     - not run
     - 55.28%
   * - scan shift, reset, MBIST on the final netlist
     - not run
     - pass (8 chains of 1,204 or 1,205 flops; 11 of 11 macros)

The bank clock buffers went in after the taps were chosen, so the banks
now come late (``u_amat0`` 3.882 ns against registers from 2.573 ns); the
tree stage of ae5b397 places them before it chooses the taps. The worst
setup path is again a small gate on a routed net that repair saw short.

What was not run
----------------

- DRC on the GDS of q2 ran beside the rest; LVS passed (26 of 26 items,
  52 minutes). DRC had not ended when this record was written. Its
  finished parts had no marker in density (the own fill), front, wells and
  five of six extra decks; the back-end deck gave only Pad.fR markers (656,
  the recommended 7 um metal exit at the bond pads, which the command notes
  and does not count). One extra deck was still running after 2 hours.
- Lock, bench, coverage, mutants, gatesim, power, IR and rtl were not run
  on q3, and DRC and LVS not on its GDS.
- Current density was not measured (no workload activity at a950166).
- The committed global-route stage (e5c1142) was not used by any build of
  this run. Its first use is r12.
