r24 The present RTL from an empty build folder
=============================================

This run lays out the RTL of 5e9b21f, which holds the zero-step marks and
the exchange's exponent floor of the numerical specification, the request
handling at a solve start and at a result packet, and MBIST's done two clk
cycles after its last fail flag. It is ``make signoff NUM_CORES=8`` in a
tree of 5e9b21f with an empty build folder, on a new machine. Detailed
routing ended with no violation after 1 hour 16 minutes, and this record
is written while the route stage's antenna rounds run (25 nets in the
first), so its timing figures end at global route. Excerpts are in ``r24/``, and the placed design is
``r24/placed.png``.

Run r25, started 2 hours earlier beside it on six threads, built the RTL of
d3e1ba6 (that of r23) through the same stages to the final GDS, and its
figures serve as the comparison below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r24 (5e9b21f)
     - r25 (d3e1ba6)
   * - synthesis, cell area (um2)
     - 2,860,811, of which 532,327 sequential
     - 2,855,682, of which 528,261 sequential
   * - clock tree, after its repairs (WNS / TNS, ns)
     - -1.02 / -124.22, worst hold 0.05
     - -1.21 / -157.12, worst hold 0.08
   * - global route, at the end of the stage (WNS / TNS, ns)
     - -1.19 / -322.77, worst hold -0.17
     - -0.95 / -99.65, worst hold -0.05
   * - global route overflow
     - 0 (Metal2 57.26%, Metal3 57.73%)
     - 0
   * - stage times (hh:mm)
     - synthesis 0:05, floorplan to placement 0:18, stitch 0:10, clock tree
       0:08, global route 1:21, detailed route to no violation 1:16
     - synthesis 0:04, floorplan to placement 0:09, stitch 0:04, clock tree
       0:06, global route 1:14, detailed route 2:10, final 0:05

The new logic (a 64-bit mark register read by the ratio test's candidate
valid, the exponent floor of z, and the request terms of packet_commit and
the sequencer) adds 5,130 um2, about 80 flops. None of it is among the worst
paths at global route: as in r20 to r23, these are the bank reads into
``read_data`` and the first lane's product, and the path group of the
transmit link (``u_link_tx/tx_data``, ``crc``). TNS at global route is three
times r25's. The ECO rounds closed r20's routed database from -0.96 ns,
and r24's figures after detailed route are not known yet.

Not done
--------

The route stage's antenna rounds were running, and the ECO rounds, the
final stage, the hand-off views, the sign-off command and the own checks
of r24 had not run, when this record was written. The two runs shared the machine with the bench, CI and the
hand-off trial, so their stage times are not those of a quiet machine.
