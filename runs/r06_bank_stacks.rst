r06 Bank stacks and the global-route overflow
=============================================

These runs take the RTL of commit a3c771f (the synthesis of r05, reused) and
change only the floorplan, the clock stage and the global-route stage. Each
ran with ``make`` in a build folder of its own, from a copy of the working
tree. Timing is at the slow corner with placement parasitics unless a line
says otherwise.

.. image:: r06/placed.png
   :width: 350

.. image:: r06/congestion_placed.png
   :width: 350

Causes and fixes
----------------

**Gaps between bank backs.** ``u_vec`` stood 60 um above ``u_reven`` and
``u_linv`` 60 um below ``u_qodd``, back to back, so no pin faced either gap.
The rows there filled with lane logic whose only way out was across a bank:
the r04 report put 3,477 of its 4,005 overflow in gcells without capacity
over those banks. With the gaps closed to the two halos (run g), global
routing ended at 3,121 after 60 iterations.

**One mouth for two banks.** In a face-to-face pair both banks' pins face the
same 80 um channel. Counted on the placed database, 360 nets leave the J
pair's channel and 388 the R pair's, against about 260 horizontal tracks on
Metal3 and Metal5 at the mouth after derating. The plan had counted 220
signals a pair. Each bank now faces a channel of its own, with the back of
the next bank across it (run i). The router had also found free gcells in
the seal-ring band outside the pads and sent long nets round the west banks
through it, crossing the pads. Routing layers are now closed outside the pad
ring. Run i ended at 2,377, all of it in the southwest stack, where ``u_vec``
(as wide as the R banks) closed the channel of ``u_reven`` and routes crossed
it instead of going round.

**The vector bank.** ``u_vec`` now closes the northeast stack, under
``u_amat1``, with its pins facing the free core (run j). The A banks'
channels open west past the vector bank's back.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - overflow, placement estimate (10 iterations)
     - overflow, global route (60 iterations)
   * - r05
     - face-to-face pairs, 60 um gaps behind ``u_vec`` and ``u_linv``
     - 4,246
     - not cleared, no figure
   * - g
     - pairs, gaps closed
     - 2,582
     - 3,121
   * - i
     - one channel a bank, ``u_vec`` above the R banks, ring closed
     - 1,998
     - 2,377
   * - j
     - ``u_vec`` in the northeast stack
     - 347
     - 372

Run j's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          248739        168949           67.92%             0 /  1 / 41
    Metal3          437097        313541           71.73%             2 /  1 / 58
    Metal4          619497        316725           51.13%             1 /  2 / 131
    Metal5          749062        332765           44.42%             4 /  1 / 142
    Total          2054395       1131980           55.10%             7 /  5 / 372

.. image:: r06/congestion_grt_stacks.png
   :width: 350

.. image:: r06/congestion_grt.png
   :width: 350

The first map is run i, the second run j. What is left in run j lies at the
mouth of ``u_qeven``'s channel and at the mouth of ``u_amat3``'s, 266 of it in
gcells without capacity next to the mouths, mostly horizontal.

Clock gates of the banks
------------------------

On the nearest leaf the bank clocks arrived 0.2 to 0.4 ns after the registers'
median (3.0 to 3.17 ns against 2.77 ns). Each bank gate now moves to the tree
net within 300 um whose arrival, with the gate's own delay, comes nearest the
median. Eight of the eleven banks then land within 0.1 ns of it; three find no
earlier net within reach and stay 0.3 ns late. With placement parasitics
(own script on ``7_cts.odb``):

.. list-table::
   :header-rows: 1

   * - run
     - clk insertion (ns)
     - skew (ns)
   * - r05
     - 3.53
     - 0.900
   * - g (gaps closed, nearest leaf)
     - 3.155
     - 0.522
   * - j (new taps)
     - 3.057
     - 0.507

Setup at placement
------------------

Run j reads WNS -2.00 ns and TNS -256 ns. The worst path, into the angle
unit's ``core_at[8]``, runs through 35 single-fanout ``rebuffer`` cells that
placement-stage repair strung in a row, 4 ns of buffers. A probe on run j's
database removed 470 such chain cells, repaired the nets, and ran setup repair
again without new buffers: the ``clk`` group went from -2.00 to -1.47 ns and
TNS from -256 to -122 ns. The worst ``clk`` endpoints are then the angle unit's
stage 1 multiplier (``s1_product_sum``, -1.47 ns). The stitch stage and the
global-route stage now remove the chains the same way.

The worst endpoint of all is then ``tx_data`` against ``tx_clk`` (-1.77 ns),
with ideal clocks: the output pad into 10 pF takes 4.6 ns, and the forwarded
clock's own pad delay only enters once the clocks propagate.

Utilization outside macros and halos (own script): 57.0% at placement and
61.5% after the tree (run j), against 52%.

Not run
-------

Detailed routing, final views, GDS and sign-off: no global route has been
clean yet. Run j's remaining 372 are the next target (more Metal3 capacity at
the mouths, or larger mouth blockages).
