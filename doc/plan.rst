Plan
====

nowra-qp is a solver chip for model-predictive control. It sits beside the host
microcontroller on a motor-drive or power-converter board and solves one dense
quadratic program in every 50 us control period (20 kHz switching). Each
problem has 16 variables and 64 inequality rows, in FP32 without subnormals.
The host sends the Hessian factor and the constraint matrix once, then a new
linear term and new bounds every period. The chip answers with the solution,
the active set and a few counters. The method is the online active-set method
of :doc:`algorithm`, warm-started from the previous period's working set.

We build it in IHP SG13G2 from RTL to GDS with a single 140 MHz core clock.

.. list-table::
   :header-rows: 1

   * - item
     - plan of record
   * - core clock
     - 140 MHz (7.14 ns), 7,000 cycles in a 50 us period
   * - logic
     - about 32,000 standard cells
   * - memories
     - 11 SRAM macros of the kit, 779,265 um\ :sup:`2`
   * - die
     - about 2,210 x 2,210 um, core about 1,500 x 1,500 um
   * - pads
     - 31 signal pads, 4 I/O supply pairs, 5 core VDD and 5 core VSS pads
   * - corners
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C

Units
-----

The hierarchy and the signals between units are fixed in :doc:`units`. The
cell counts below are our estimates before trial synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - function
   * - link receive and transmit
     - ``link_rx``, ``link_tx``, ``async_fifo``
     - 2,500
     - two 8-bit source-synchronous byte links at 100 MHz, each with a frame
       valid and a forwarded clock
   * - FMA lanes
     - ``fma_lane`` x ``LANES``
     - 18,000
     - three pipelined FP32 fused multiply-add lanes, L = 4 stages
   * - angle unit
     - ``angle_unit``
     - 4,000
     - Givens c and s through a reciprocal square root, diagonal reciprocals,
       the pivot loop closed inside the unit
   * - ratio test
     - ``ratio_test``
     - 1,500
     - exact comparison of candidate ratios
   * - sequencer and addressing
     - ``sequencer``, ``addr_gen``
     - 3,000
     - iteration control and bank addresses, warm start from the previous
       working set
   * - test
     - ``mbist``, ``jtag_tap``
     - 2,000
     - March C- on every macro port, IEEE 1149.1 TAP

The units add up to 31,000 cells. With the delay cells in front of the macro
inputs (see Memories) the chip comes to about 32,000 to 34,000 cells.

``LANES`` is 3. Trial synthesis may accept 2 or 3, but we keep 3 unless two
lanes are shown to hold an iteration within 1,400 cycles. The budgets below
show that they do not.

Cycle budget
------------

Period
~~~~~~

A period is 50 us x 140 MHz = 7,000 core cycles. The link moves one byte every
10 ns, so the 323-byte period packet takes 3.23 us (452 core cycles) and the
82-byte result packet 0.82 us (115 core cycles). That leaves
7,000 - 452 - 115 = 6,433 cycles for the solve. Four iterations of at most
1,400 cycles take 5,600, which leaves 833 cycles for the commit, the warm start
and the FIFO crossings.

A configuration packet of 5,127 bytes takes 51.3 us, longer than one period.
The host therefore loses at least one period whenever it reloads the
configuration.

Iteration
~~~~~~~~~

An iteration either adds a row or drops one. The worst cases are an add at
q = 0, where the rotation sweep is longest, and a drop at p = 0 with q = 16,
where the R rows are longest. With three lanes and L = 4:

.. list-table::
   :header-rows: 1

   * - step
     - add at q = 0
     - drop at q = 16
   * - ratio-test row products
     - 360
     - 275
   * - cross-products and tournament tail
     - 70
     - 70
   * - step updates
     - 35
     - 35
   * - J'a
     - 95
     - 0
   * - rotation sweep
     - 450
     - 520
   * - two triangular solves
     - 20
     - 256
   * - step direction products
     - 190
     - 95
   * - bookkeeping
     - 40
     - 40
   * - total
     - 1,260
     - 1,291

The main lines follow from product counts at three products a cycle:

* The ratio test needs 16 products for every row outside W. That is
  64 x 16 = 1,024 products at q = 0 (342 cycles) and 48 x 16 = 768 at q = 16
  (256 cycles), plus the pipeline tail.
* J'a and each of J'dg and J y take 256 products, 86 cycles. At q = 16 the
  direction products run in the lane slots that the latency-bound triangular
  solves leave free, so only their tail stays on the critical path.
* The step updates hold the 96 products of x, the residuals, the multipliers
  and g_cur. The 64 updates of b_cur must use lane slots that the rotation
  sweep leaves free (210 such slots in the add sweep and 98 in the drop
  sweep below).

Pivot loop
~~~~~~~~~~

Each rotation needs the pivot that the previous one produced, so the chain of
one rotation sets the pace of a sweep. The angle unit keeps the next pivot
inside itself.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - scaling and sum of squares
     - 7
   * - seed table and interpolation
     - 3
   * - Newton step
     - 9
   * - c, s and the next pivot
     - 5
   * - hand-off
     - 2
   * - total for an add chain (op 1)
     - 26
   * - total for a drop chain (op 2), two more products
     - 30

An add at q = 0 makes 15 rotations, each of which rotates a column pair of J
(16 rows x 4 products = 64 products, 22 cycles on three lanes). The loop is
slower than the lanes, so the sweep takes 15 x 26 = 390 cycles. The last
column pair then drains in 22 + 4 cycles and the new diagonal's reciprocal
takes one more request, which gives 442 cycles against the budget of 450.

A drop at p = 0 with q = 16 also makes 15 rotations. Rotation k moves a column
pair of J (64 products) and a row pair of R in columns k+1 to 14
(4 x (14 - k) products), so the first rotation carries 120 products (40
cycles). The lanes set the pace for k = 0 to 7 and the loop for k = 8 to 14:

    sum over k = 0..7 of (120 - 4k)/3 = 283, plus 7 x 30 = 210, plus 26 for the
    last column pair, 519 cycles

The budget carries 520.

Two lanes
~~~~~~~~~

With two lanes a J column pair takes 32 cycles, more than the 26-cycle loop,
and the first drop rotation 60 cycles. The lanes then set the pace of every
drop rotation, and the sweep becomes (15 x 120 - 4 x 105)/2 + 36 = 726 cycles.
Every product-bound line grows by half.
An iteration then takes about 1,650 to 1,700 cycles and misses 1,400. This is
why ``LANES`` stays 3.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``clk``
     - pad on the north edge, east end
     - 7.14 ns (50 ns in shift)
     - core, macros, MBIST
   * - ``rx_clk``
     - pad on the west edge, centre of the link group
     - 10 ns
     - link domain, receive and transmit
   * - ``tx_clk``
     - generated, the forwarded ``rx_clk`` on the east edge
     - 10 ns
     - the host's receive side
   * - ``tck``
     - pad on the south edge
     - 50 ns
     - TAP

The three input clocks are asynchronous to each other. Data crosses between
``clk`` and the link domain only through the two Gray-pointer FIFOs, and
between ``tck`` and ``clk`` only through ``sync_2ff``.

Clock tree
~~~~~~~~~~

The ``clk`` trunk runs from the pad to the centre of the lanes on Metal4 and
Metal5 with a double-width, double-spacing rule. It crosses the northeast A
stack on Metal5, which the macros leave free, and drops west of the stack. From
the lane centre an H-tree spreads over the core and feeds the clock gates.
Every stage has a fanout of at most 8.

.. list-table::
   :header-rows: 1

   * - insertion at the slow corner
     - ns
   * - pad
     - 0.35
   * - trunk
     - 0.90
   * - H-tree
     - 0.80
   * - clock gate
     - 0.35
   * - leaf levels
     - 0.70
   * - total, against a limit of 3.5
     - 3.10

The skew limit of 0.7 ns includes the SRAM clock pins. Each macro's A_CLK and
A_BIST_CLK (and B_CLK and B_BIST_CLK) hang on one gated clock net, so that
functional and MBIST accesses see the same edge.

Resets
------

``rst_n`` is asserted asynchronously in the core and link domains and released
by ``reset_sync`` in each domain, two edges of that domain's clock after the
pin rises. ``trst_n`` resets the TAP directly. The minimum length of each
reset and what it clears are given by the reset table of :doc:`interface`
(section Clocks and resets). In ``test_mode`` the synchronizers are bypassed.

A reset can reach one domain alone in two ways:

* ``trst_n`` alone resets the TAP and withdraws the MBIST request. A running
  MBIST then stops with the same exit sequence as a normal end, the
  configuration becomes invalid and the solver state cold. Nothing else in the
  core or the link domain changes.
* When ``rx_clk`` is stopped, the link domain stays in reset after ``rst_n``
  rises while the core leaves it. No frame is received and no result can leave
  until ``rx_clk`` runs.

No port accepts a transfer while the logic behind it is in reset. The pin
behaviour that follows from this rule is listed in the same section of
:doc:`interface`. Inside the chip, each FIFO side is cleared by its own
domain's reset and must neither push nor pop while that reset is held.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
     - timed
   * - func
     - ``test_mode`` 0
     - ``clk`` 140 MHz, ``rx_clk`` and ``tx_clk`` 100 MHz, ``tck`` 20 MHz
     - every functional path
   * - shift
     - ``test_mode`` 1, ``clock_mux`` puts the link domain on ``clk``
     - ``clk`` 20 MHz, ``tck`` 20 MHz
     - shift and capture, since ``scan_en`` is left free
   * - mbist
     - ``test_mode`` 0, the TAP's MBIST enable set by case analysis
     - as func
     - the MBIST engine and its macro paths at 140 MHz

We leave ``scan_en`` free in shift so that the capture paths between core and
link flops, which share ``clk`` only in this mode, are timed somewhere.

Test
----

Scan
~~~~

Every flop outside the TAP is on one of 8 scan chains, with scan inputs on
``rx_data[7:0]`` and scan outputs on ``tx_data[7:0]``. Clock gates have a
test enable, so gated flops shift. The TAP flops stay off
the chains because shifting them would disturb the test controller. The
memory wrappers hold every enable and BIST_EN low while ``test_mode`` is 1.

MBIST
~~~~~

The engine and its entry and exit rules are described in :doc:`interface`
(section MBIST). The datasheet forbids any access in the cycle before and the
cycle after BIST_EN changes, which the idle cycles of the entry and exit
sequence cover. Every memory wrapper asserts this rule in simulation, so every
bench run checks it. MBIST must pass on every macro in a simulation of the
final netlist.

Verification
~~~~~~~~~~~~

The bench ``tb/nowra_qp_tb.sv`` drives the chip only through its pins and
compares every result packet bit for bit with the packets that the model
expects, so it can run on the RTL and on the final netlist. The one problem
that the bench builds itself (H = I, one iteration) is small enough that the
numerical specification fixes its active set without the model, and only the
active set, iteration count and status of its result are compared. Tests are chosen
with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - test
     - purpose
   * - ``workload``
     - peak load for power: a cold start that fills the working set, then
       vertex exchanges at q = 16
   * - ``trajectory``
     - a closed-loop control sequence with warm starts
   * - ``random``
     - cold starts from q = 0, a drop at a full working set, bounds that
       exclude the origin
   * - ``extreme``
     - zero and extreme pivot pairs, scaling limits, overflow, and two
       ratios 2^-21 apart whose order the exact comparison must keep
   * - ``packets``
     - cut, corrupt, early and overlapping frames
   * - ``dependent``
     - dependent blocking rows and exchanges, rows 2^-12, 2^-11 and 2^-20 of
       their length off the span of W, iteration-limit stops, and held
       targets at degenerate vertices (``dependent.vec``, ``limit.vec`` and
       ``degenerate.vec``)
   * - ``mbist``
     - full runs, a request in mid-solve, requests while period frames are
       received, ``trst_n`` during March C-, and a request that ``trst_n`` cuts
       before March C- starts, after a complete run
   * - ``jtag``, ``resets``, ``status``
     - TAP registers, reset behaviour, status pins

The bench reports the largest ``iteration_cycles`` of a run as the figure
``bench_max_iteration_cycles``, which must stay at or below 1,400. The units
have benches of their own in ``tests/units``.

The mutation check of sign-off draws its mutants from the RTL of 8ddc160.
With the bench of 8ddc160 it catches 29 of 30 over all modules and 16 of 20
in control logic (CI rehearsal of 8ddc160). The ``status`` run catches the
transmit state after a result that runs dry and the receive side's
``damaged`` flag by running ``clk`` below its rated frequency (see the link
framing section of :doc:`interface`). Five mutants survive, and we list them
as known weaknesses of the bench:

* Two change terms that the design never reads with a value that matters,
  and ``scripts/mutant_proofs.sh`` proves them with Yosys's SAT solver on
  the sequencer, with probes added in front of its ``endmodule``
  (``tests/formal``). Bit 1 of ``drop_state`` inverted in the DROP_IDLE
  decode of ``next_vb_loaded`` leaves the register uncleared in DROP_IDLE
  and clears it in DROP_FIRST_LOAD. The register is read only through
  ``want_vb`` and ``drop_ready``, in the states of ``step_started``, and
  DROP_START writes it without reading it; the proof shows by 1-induction
  from reset that every state outside DROP_IDLE, DROP_FIRST_LOAD,
  DROP_SETTLE and DROP_START comes after a DROP_START since the last
  DROP_IDLE. ``lane_tau == 71`` stuck at 0 in the logic of ``lane_tail``
  changes nothing because, while a lane's tail counts, it lies between 72
  and 76 and a live group's tau is at most the tail count less 72
  (1-induction from reset). The same script keeps the proof for a survivor
  of the draw for 0440257: lane 2 never carries a KIND_TRI_FINAL result
  (the only such op is the pivot product, which goes to lane 0, and the
  proof shows that one cycle after any state lane 2 issues none). The
  probes fail from a free state, and the tail proof fails when the tail
  restarts at 71.
* Two more change nothing that a port can show. The reset of
  ``late_choice`` is reloaded from reset-held stages on every edge of a
  reset that lasts at least 28 periods. The inverted first-product test of
  the dx chain's y read only moves the cycle in which a dx store gives way
  during term 15, and no bench run reaches that case. These are arguments
  that no proof tool has checked.
* ``~push`` stuck at 0 in the receive FIFO's free-slot term acts only when
  the FIFO is full while its output slot is empty. The overrun case of the
  ``status`` run loses words and rejects the frame with and without it.

The bank enable term of the address generator's park condition stuck at 0,
which survived the draw for 5e9b21f, lets MBIST raise BIST_EN after one idle
cycle instead of the two that the MBIST section of :doc:`interface` gives.
It shows only at the macro pins, which the bench cannot probe by name on the
final netlist, and the bank wrappers' assertions, which check only the cycle
of the change and the one before, pass it in the ``mbist`` run too.

Memories
--------

Contents and addresses are in the memory table of :doc:`interface`. The
physical side is:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um\ :sup:`2`)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5
     - 416.64 x 118.78
     - 5 x 49,488.50 = 247,442.50
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5
     - 702.83 x 136.97
     - 5 x 96,266.63 = 481,333.13
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 50,489.13
   * - total
     - 11
     -
     - 779,264.75

Read timing
~~~~~~~~~~~

Read data leaves a macro 5.1 to 5.4 ns after the clock at the slow corner,
which leaves 7.14 - 5.4 = 1.74 ns of the cycle. The 0.20 ns uncertainty, about
0.3 ns of flop setup and the on-chip variation of the clock paths bring this
to about 1.1 ns, enough for the wire across a channel and little more. Every
read therefore lands in a register at the macro pins, and a second register
carries it on.

Input hold
~~~~~~~~~~

The macro inputs need 0.85 to 1.0 ns of hold at the slow corner (their setup
is negative). A flop launches in about 0.4 ns, so every macro input driven from
a flop needs a delay cell. sg13g2_dlygate4sd3_1 gives 0.66 to 0.73 ns at the
slow corner in 16.3 um\ :sup:`2`, so an input needs one cell, or two where the
macro clock arrives late.

.. list-table::
   :header-rows: 1

   * - macro
     - driven inputs per macro
     - macros
     - driven inputs
   * - 1P 256x32
     - 43 functional + 44 BIST = 87
     - 5
     - 435
   * - 2P 256x32
     - 2 x 87 = 174
     - 5
     - 870
   * - 1P 64x64
     - 73 + 74 = 147
     - 1
     - 147
   * - total
     -
     -
     - 1,452

The byte masks, A_DLY and B_DLY are tied (the DLY pins to 1), so they need no
delay. The 1,452 driven inputs take 23,700 to 47,400 um\ :sup:`2` of delay
cells, which sit in the channels in front of the pins.

The two-port macros have no collision handling. The sequencer never reads and
writes one address of a two-port bank in the same cycle, and the bench asserts
it.

Floorplan
---------

Die and pad ring
~~~~~~~~~~~~~~~~

On each side the seal ring offset (70 um), the bond pads (70 um), the pad
cells (180 um) and the core ring with its clearance (35 um) take 355 um, so a
core of 1,500 um gives a die of 1,500 + 2 x 355 = 2,210 um. The pad row of a
side runs between the 180 um corner cells, 2,210 - 2 x (140 + 180) = 1,570 um,
room for 19 pads of 80 um. The busiest side, the south, has 16 pads
(1,280 um), so the die is set by the core and not by the pads.

Core size
~~~~~~~~~

The core outline is set at RTL freeze so that standard cells fill 52% of the
area outside the macros and their halos. Every macro has a 10 um halo, and the
macros with their halos take 938,164 um\ :sup:`2` (779,265 of macro and
158,899 of halo).

.. list-table::
   :header-rows: 1

   * - core side (um)
     - free area (um\ :sup:`2`)
     - cell area at 52% (um\ :sup:`2`)
     - mean cell for 32,000 cells (um\ :sup:`2`)
   * - 1,400
     - 1,021,836
     - 531,355
     - 16.6
   * - 1,500
     - 1,311,836
     - 682,155
     - 21.3
   * - 1,550
     - 1,464,336
     - 761,455
     - 23.8

The first outline of 1,500 um assumes a mean cell of 21.3 um\ :sup:`2`. The
routed cell area fixes the side at sqrt(938,164 + A / 0.52) um. The flow
sizes the core before the routed area exists, so A is the synthesized area
with scan flops times the growth that the tree, tie cells and timing repair
gave in run r08 (1.24).

At RTL freeze (commit a950166) synthesis gives 1,157,890 um\ :sup:`2` of
cells without ABC buffers and 141,247 um\ :sup:`2` more for 9,717 scan
flops, so A = 1.24 x 1,299,137 = 1,610,931 um\ :sup:`2` and the side is
sqrt(938,164 + 1,610,931 / 0.52) = 2,009.0 um, rounded up to 2,010 um. The
die is 2,010 + 2 x 355 = 2,720 um square (7,398,400 um\ :sup:`2`). Run r09
(RTL e99d998, the same outline) routed 1,610,164 um\ :sup:`2` of cells, or
51.36% of the free core. The core is larger than the first outline because
the synthesized netlist holds 96,493 cells (the sign-off figure
``synth_cells`` of run r09) in place of the estimated 32,000.

The size check allows the synthesized netlist 1.5 times the planned 64,000
cells, buffers and ties aside (96,000). Mapped everywhere with the flow's
area script, which maps for delay on this kit, the RTL of 8ddc160 gives
96,877. From 7fcdca3 the link's FIFOs, receiver and transmitter, the JTAG
port, MBIST and the result and packet units are mapped with the flow's
speed script (``flow/synth.tcl``, ``ABC_SPEED_MODULES``), which gives them
2,228 fewer cells; ABC's own longest path in each of them is at most
1.87 ns, against 3.98 ns in the sequencer. The netlist then holds 94,649
(run r38).

Macro placement
~~~~~~~~~~~~~~~

These rules hold for every macro:

* The orientation is R0 or MX only, so the signal pins lie along one long
  edge (the south edge in R0).
* Every pin edge faces a channel of at least 60 um between halos.
* No row holds two two-port banks side by side.
* An island macro in the middle of the core leaves at least a third of every
  horizontal cut through it free for north-south routing.

Two two-port banks side by side take 2 x 702.83 = 1,405.66 um, plus their
halos, which is more than a core of 1,400 um has and nearly all of one of
1,550 um. The factor banks are therefore stacked in the west corners and the
A banks in the east corners, all against the core edges. Every bank faces its
own 80 um channel (60 um between halos), with the back of the next bank or
the free core across it. The northern stacks have their pins down (R0) and the
southern stacks up (MX), so the last bank of each stack faces the middle of
the core.

Earlier layouts placed the banks as face-to-face pairs around one channel.
The J pair's channel then carried about 360 nets through an 80 um mouth that
has about 260 horizontal tracks on Metal3 and Metal5 after derating, and
global routing overflowed at the mouths and over the banks beside them (run
r06). A stack of two banks with their channels is
702.83 x (2 x 136.97 + 2 x 80) = 702.83 x 433.94 um for J or R, and
416.64 x (2 x 118.78 + 80) = 416.64 x 317.56 um for A.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner in the 1,500 um core (um)
     - place
   * - ``u_qeven``, ``u_qodd``
     - R0, R0
     - (0, 1,363.03), (0, 1,146.06)
     - northwest stack, channels open east
   * - ``u_linv``
     - R0
     - (0, 947.28)
     - below the J stack, pins south towards the link receive logic
   * - ``u_rodd``, ``u_reven``
     - MX, MX
     - (0, 0), (0, 216.97)
     - southwest stack, channels open east
   * - ``u_vec``
     - MX
     - (0, 433.94)
     - above the R stack, pins north towards the lanes
   * - ``u_amat0``, ``u_amat1``
     - R0, R0
     - (1,083.36, 1,381.22), (1,083.36, 1,182.44)
     - northeast stack, ``u_amat1`` facing the free core
   * - ``u_amat3``, ``u_amat2``
     - MX, MX
     - (1,083.36, 144.36), (1,083.36, 343.14)
     - southeast stack above the bounds bank, ``u_amat2`` facing the free core
   * - ``u_bounds``
     - MX
     - (715.52, 0)
     - south edge under the southeast stack, pins north into an 80 um channel

The layout snaps these corners to the site and row grid. The stacks are
anchored to the core corners and keep their places when the outline changes.
Where a channel lies between a bank's pins and the back of the next bank,
only the 20 um of rows along the pins hold cells (pin registers, hold delay
cells and antenna cells). With the whole channel open, the placer filled it
with address and angle-unit logic, whose nets crowded the mouth (run r07).
Outside the pad ring the routing layers are closed: the global router had
found free room in the seal-ring band and sent long nets round the west
banks through it (run r06).

The islands are first positions, which the trial placement may move within the
rules above.

The lanes and the angle unit sit between the J and R channel mouths, so that
reads and write-backs travel about 200 to 350 um. The ratio test, the A-side
operand registers and the bounds bank sit between the lanes and the A mouths.
The wide buses run east-west on Metal3 and Metal5 through the middle band,
where no macro blocks them. Link receive runs along the west edge between the
J and R stacks and link transmit along the east edge between the A stacks, with
each FIFO next to its pads.

The bounds bank is longer than half the core. It first stood against the
east edge at mid-height, where it cut the east half in two: run r02 found
6,600 of the 11,250 global-route overflow over it, from north-south routes that
crossed it. It now lies along the south edge with its pin edge facing north,
so no route has to cross it, and the southeast A stack stands on it, 80 um
higher. Its pins span its whole length, so the 80 um between its halo and the
A stack form its channel, open to the west.

Width
~~~~~

The stacks alone need 702.83 + 416.64 = 1,119.47 um, plus the gap between a
factor stack and an A stack. The gap takes about 416 signals north-south
(below). At 60% of the Metal2 and Metal4 tracks this needs
416 / 0.6 / 2 x 0.48 = 166 um, so the arrangement works from a core of about
1,290 um. The 52% rule gives 1,400 to 1,550 um, a gap of 281 to 431 um.

Routing tracks
~~~~~~~~~~~~~~

The technology LEF gives the pitches below. Macros block Metal1 to Metal4 and
leave Metal5 free. We count Metal2 and Metal4 for north-south signals and
Metal3 and Metal5 for east-west signals, and leave Metal1 to the cells.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - tracks per 100 um
   * - Metal1
     - horizontal
     - 0.42
     - 238
   * - Metal2
     - vertical
     - 0.48
     - 208
   * - Metal3
     - horizontal
     - 0.42
     - 238
   * - Metal4
     - vertical
     - 0.48
     - 208
   * - Metal5
     - horizontal
     - 0.42
     - 238
   * - TopMetal1
     - vertical
     - 3.28
     - power only
   * - TopMetal2
     - horizontal
     - 4.00
     - power only

A factor bank sends through its mouth a read address and a write address
(8 bits each), three enables for each port, 32 bits of write data and
32 bits of read data, 86 signals, plus the MBIST signals. This assumes that
port A reads and port B writes, and that port B's read data, needed only by
MBIST, is selected after the pin registers. On the placed database the
count is higher, because buffers, hold delay cells and the channel's own
cells add nets: 360 nets left the channel of a face-to-face J pair (run r06).
Each bank therefore has a channel of its own.

We keep every cut at or below 60% of its tracks, leaving the rest to power
via stacks, pin access and detours. The north and south gaps are the free
width between the factor stack and the A stack.

.. list-table::
   :header-rows: 1

   * - cut in the 1,500 um core
     - free width (um)
     - layers
     - tracks
     - signals
     - use
   * - J or R channel mouth, one bank
     - 80
     - Metal3, Metal5
     - 380
     - about 180
     - 47%
   * - A channel mouth, one bank
     - 80
     - Metal3, Metal5
     - 380
     - about 110
     - 29%
   * - north gap (J and A north traffic, clock trunk)
     - 380.53
     - Metal2, Metal4
     - 1,584
     - 416
     - 26%
   * - south gap (R and A south traffic, south pads)
     - 380.53
     - Metal2, Metal4
     - 1,584
     - 425
     - 27%
   * - through ``u_linv``
     - 1,083.36
     - Metal2, Metal4
     - 4,514
     - 416
     - 9%
   * - through ``u_vec``
     - 797.17
     - Metal2, Metal4
     - 3,320
     - 425
     - 13%
   * - through ``u_bounds``, all factor and A traffic at most
     - 715.52
     - Metal2, Metal4
     - 2,980
     - 645
     - 22%
   * - middle band east-west, between the A stacks
     - 864.88
     - Metal3, Metal5
     - 3,965
     - about 500
     - 13%

The J and R mouths are the tightest cuts.

Standard-cell area
~~~~~~~~~~~~~~~~~~

At 1,500 um and 52%, 682,155 um\ :sup:`2` of cells fit. Each factor channel
(702.83 x 80 um) holds its bank's 64 pin registers (63.5 um\ :sup:`2` scan
flops) and 174 delay cells at one a pin, 6,900 um\ :sup:`2` in
56,226 um\ :sup:`2`, or 12%. Two delay cells a pin raise this to 17%.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 and is fed by five VDD and five
VSS pads, two pairs on the south edge and one pair on each other edge.
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the
whole core. Metal5 straps cross every macro's Metal4 supply pins (VDD,
VDDARRAY and VSS) and rise to TopMetal1. The standard-cell rows have Metal1
follow-pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - first grid
   * - TopMetal1, TopMetal2
     - ring
     - 5 um a rail (11.5 um from r14)
   * - TopMetal1, TopMetal2
     - plates from the ring over the pad ring's supply buses, every side
     - from r16
   * - TopMetal1
     - vertical straps
     - 2.2 um every 75.6 um a rail (8 um from r16)
   * - TopMetal2
     - horizontal straps
     - 2.2 um every 75.6 um a rail (8 um from r16)
   * - Metal5
     - straps across the macros
     - 4 um, a VDD and VSS pair every 20 um
   * - Metal2
     - vertical straps under the TopMetal1 straps, over the rows only
     - 2.2 um every 75.6 um a rail (from r15)
   * - Metal1
     - follow-pins
     - 0.44 um, from the cells

The 2.2 um straps covered 6% of each top layer and the 8 um straps of r16
cover 21%, so metal fill must bring TopMetal1 and TopMetal2 up to their 25%
minimum density. The top metals carry no signal, so the wider straps cost
no routing; the stacks from the rails stay five cuts (2.2 um) wide, so that
they take no more Metal2 and Metal4 tracks than before.

Metal2 is the one routing layer whose density the fill could not bring up:
the DRC of r13 read 33.04% over the die against 35% (M2.j) and 21.2% to
22.8% in five 800 um windows of the core centre against 25% (M2Fil.h), where
routed Metal2 covers 17% to 20% and the gaps between wires are mostly too
narrow for a fill shape. From r15 a Metal2 strap of each rail lies under each
TopMetal1 strap over the rows. There the rail-to-strap via stacks already
stop every upright Metal2 track at each rail, so the straps cost the router
little; they join the stacks' Metal2 and add about 5.8% Metal2 over the cell
area. Each strap carries a placement blockage of its own outline, since a cell
under it could not reach its Metal1 pins, which takes 5.8% of the row area.
The grid script draws these straps itself, because pdngen drops a stripe that
no via joins and would join two parallel straps along their whole length.

The pad ring's cells cover 21.4% of the die, and they carry little Metal2:
none in the I/O fillers and corner cells, 7% to 66% in the pad cells. The
fill stage (``flow/fill.py``) tiles the open Metal2 inside these cells, as
the kit's own metal fill does, keeping 0.42 um from their drawn Metal2 and
1 um from TRANS; bond pads and macros stay closed. The tiles are 4.58 um
squares on a 10 um pitch, sparser than elsewhere, so that the 800 um
windows along the die's edges stay well under the 75% maximum (M2Fil.k).
On a GDS of the floorplan database they add 0.292 mm\ :sup:`2`, 3.70% of
the die (run r38).

Each rail's stack to a TopMetal1 strap is one row of five cuts, the height
of the rail. Read per square micron of cut, the Via1 rows carried up to
5.71 times the limit in r17 and Via2 to Via4 up to 1.84 times. From
5f39ef1 the grid stage draws, under each Metal2 strap where no cell
stands, a Metal1 plate on every rail of the strap's net with rows of four
Via1 cuts at 0.48 um pitch on both sides of the stack's row, reaching to
0.22 um from the other net's rails: 53 cuts a rail where there were five.
The rows stand 0.35 um from the stack's row, beyond the 0.311 um of the
three-neighbour rule (V1.c), and their own cuts 0.29 um apart, as that
rule asks of an array; the plates keep 0.23 um inside the strap's outline.
Every rail of the other net that crosses the strap gets the stack's Via2 to
TopVia1, so the Metal2 strap is fed through twice the cuts on those layers,
and a strap runs 3.2 um past its last rail where no row lies, so that the
rail at its end gets rows on both sides. The final stage gives the same
Via1 to every rail that pdngen left without a stack (``flow/rail_vias.tcl``
holds the rows for both stages). A database routed on the older grid gets
the rows and, wherever Metal3 to Metal5 are free, the other net's stacks
by the grid ECO (``flow/grid_eco.tcl``, run r19).

The IR analysis joins all pins of a bank's supply terminal in one node, so a
bank also carries grid current from one end to the other through its Metal5
straps, and on r29 the Via4 arrays under the TopVia1 taps over a bank's end
pins read 2.05 times the limit, while the bank itself draws little (u_bounds
94 uW). From af5a79e the grid stage (``flow/grid_em.tcl``) removes the taps
over each bank's first and last supply pin of a net and those more than
305 um from its centre (124 of 1,068), and makes the rest 3 x 3 cuts. A
TopMetal2 strap is added half way between each two of the grid's TopMetal2
straps, with TopVia2 to every TopMetal1 strap of its net, which takes back
the drop that the fewer taps add. Near the ends of a Metal2 strap, at the
core's edge and at a bank's halo, the last rail stacks carry the rows beyond
them, and their five Via2 and Via3 cuts read 1.12 times the limit on r29, so
each of the last ten rail gaps at either end gets one more Via2 to TopVia1
stack half way between the rails (3,023). Probed on r29's routed database
with the sign-off command's IR scripts, these shapes read 0.86 of the limit
at worst (TopVia1), Via2 to Via4 0.81, and the drop fell from 5.56 to 5.43 mV
on VDD. ``flow/grid_eco_em.tcl`` puts the same shapes on a database routed on
the older grid where Metal3 to Metal5 are free; on r29 one stack found no
room and read 1.007.

Limits
~~~~~~

The static drop must stay within 2% of the supply on each rail at 1.25 times
the peak workload's power, which is 1.6% at 1.0 times, the figure checked at
sign-off. The chip is a single flat level, so these 2% are the whole budget,
with nothing held back for a parent level.

Current density in straps, vias and pad connections must stay under 70% of
the technology LEF's DC limit at 125 C under the same 1.25 times load. The LEF
gives cut-layer limits in mA per square micron of cut, and we use that
stricter reading:

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - cut (um)
     - limit a cut
     - at 70%
   * - Via1 to Via4
     - 0.4 mA/um\ :sup:`2`
     - 0.19 x 0.19 = 0.0361 um\ :sup:`2`
     - 0.0144 mA
     - 0.0101 mA
   * - TopVia1
     - 1.4 mA/um\ :sup:`2`
     - 0.42 x 0.42 = 0.1764 um\ :sup:`2`
     - 0.247 mA
     - 0.173 mA
   * - TopVia2
     - 10 mA/um\ :sup:`2`
     - 0.9 x 0.9 = 0.81 um\ :sup:`2`
     - 8.1 mA
     - 5.67 mA

For the wires the same 70% gives 0.7 mA/um of width on Metal1, 1.4 mA/um on
Metal2 to Metal5, 10.5 mA/um on TopMetal1 and 11.2 mA/um on TopMetal2. A
2.2 um top strap thus carries 23 mA and a 5 um ring side 52 mA.

Memory current
~~~~~~~~~~~~~~

The kit's fast view gives 34.0 pJ for a read and 41.3 pJ for a write of a
256x32 port at 1.32 V. A factor bank that reads and writes every cycle takes
75.3 pJ x 140 MHz / 1.32 V = 8.0 mA. With the vector bank doing the same, the
four A banks reading (3.6 mA each) and the bounds bank writing (64.1 pJ,
6.8 mA), the macros draw 61 mA at peak and 77 mA at 1.25 times.

At 10 mA a rail, a factor bank needs 10 / 0.0101 = 990 Via4 cuts on each rail.
A 4 um Metal5 strap takes 8 x 9 = 72 cuts on a 4.42 um supply pin and
8 x 6 = 48 on a 2.81 um pin (0.48 um cut pitch, 0.05 um enclosure). One strap
across a two-port bank therefore lands 32 x 72 + 8 x 48 = 2,688 cuts on VSS,
and one across its array region 32 x 72 = 2,304 on VDDARRAY. A single-port
bank gets 36 x 48 = 1,728 on VSS. A crossing of a Metal5 strap with a 2.2 um
TopMetal1 strap holds 5 x 2 = 10 TopVia1 cuts (1.7 mA), and a TopMetal1 to
TopMetal2 crossing holds one TopVia2 cut (5.67 mA). A two-port bank spans about
nine TopMetal1 straps of each rail, and each crosses several of its Metal5
straps.

Cut counts at every crossing, at the macros and at the pad connections are
sized from the current map first, and only then the strap widths.

Mesh drop
~~~~~~~~~

We model the top grid as a resistor mesh with a node at every strap crossing,
the TopVia2 cuts between the layers, the ring and five pads a rail in their
places on the edges, under a uniform load.

.. list-table::
   :header-rows: 1

   * - grid
     - worst node (mV per A)
     - ring part (mV per A)
     - current for 24 mV
   * - first grid, 2.2 um straps every 75.6 um, 5 um ring
     - 79
     - 65
     - 0.30 A
   * - 15 um straps every 100 um, 20 um ring
     - 16
     - 14
     - 1.5 A

2% of 1.20 V is 24 mV. The memories' 77 mA at 1.25 times peak cost 6 mV in
the first grid. The ring carries most of the drop, so it is the first thing
to widen if the current map needs more room.

The first routed chips (r11, r13) dropped 2.11% on VDD, most of it along the
5 um ring between the five pads, and the Metal1 rails, which then ran on into
the ring, carried ring current in parallel with the straps through their via
stacks at the ring's edge (11.6 times the cut limit). From r14 the rails end
at the rows, so that every rail is fed from the straps alone. The ring is
as wide as the 35 um between the pad cells and the core allows, 11.5 um on
each layer and 5 um apart as TM2.bR asks of lines over 5 um. A 25 um ring
in r14 lay over the pad cells and shorted to their supply bus. The 11.5 um rings,
routed in r15, clear the pad cells but meet the pad ring's supply bus only
through the narrow stubs that ``-connect_to_pads`` draws, and r15 dropped
7.35% on VDD; each supply pad needs a connection to its ring as wide as the
pad, checked with the grid probe of r14 (``runs/r14/ir_probe.tcl``) before
placement.

Every cell of the pad ring, fillers included, carries the core supplies on
buses along its core-facing edge: VSS on TopMetal1 and Metal5 2 to 20 um
deep, VDD on TopMetal1 and Metal5 22 to 40 um deep, and in the VDD pad also
on TopMetal2. From r16 the grid script joins these buses to the rings along
the whole of each side, so that they carry the supply along the sides in
parallel with the rings. On the north and south sides, where the rings run
on TopMetal2, one TopMetal2 plate runs from the VDD bus over the VSS bus into
the VDD ring with TopVia2 down to the bus, and TopMetal1 plates run from the
VSS bus under the VDD ring into the VSS ring between the VDD straps. On the
east and west sides, where the rings run on TopMetal1, TopMetal2 plates of the
two nets alternate, each around the TopMetal2 straps of its net and 5 um from
the other's. No cut goes within 2 um of the VDD pad's own TopVia2 or of the
cuts that pdngen draws where straps meet the rings. The grid probe on r15's
placement (0.155 W spread over the cells by area) read 161 mV worst VDD drop
for r15's grid, 40.7 mV with bars at the supply pads only, 27.2 mV with the
plates, and 16.1 mV with the plates and 8 um straps. The kit's DRC tables
for Metal1 to TopMetal2 and their vias pass on that grid streamed with the
pads and banks but without the standard cells; the slit rules, which sit in
a deck of their own, were not among them, and the sign-off DRC of r16 found
the plates over 30 um across without slits (Slt.c.TM1, Slt.c.TM2). From
ccd986c the plates are fingers at most 26 um across, 5 um apart on
TopMetal2 and 3 um on TopMetal1, and the VDD fingers stop 38.5 um deep,
where slots in the VDD pad's TopMetal2 begin; the grid probe then reads
17.3 mV against 16.1 mV for whole plates. Routed in r17, the fingers pass
the sign-off DRC (every rule, on the second ECO round's GDS), and the drop
at the sign-off's sources is 0.52% on VDD and 0.43% on VSS. Routed in r16,
the grid
dropped 1.84% on VDD and 2.11% on VSS, all of it on two rails that run along
a macro's halo: pdngen leaves out the stack from such a rail to the straps,
so each was fed from one end, 700 um away. The final stage adds a Via1 array
wherever a grid Metal2 strap ends on a rail without one (38 in r16), and
r16 then dropped 0.48% on VDD and 0.43% on VSS at the sign-off's sources.
From 2c984c7 it adds the array and the Via1 rows on every rail of a strap's
net that crosses the strap without a Via1, wherever along the strap.

The logic current and its map come from the activity of ``+test=workload``
without scaling. That run loads about 71% of the lane slots in an add sweep
and leaves the R banks idle, so the map is not yet that of a full load, and
the item stays open in ``signoff/pending``.

The core-supply pad meets the ring over 70 um on TopMetal1 and TopMetal2,
good for 735 mA on TopMetal1 alone at 70%.

Sign-off targets
----------------

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, in every mode.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - setup, ``clk``
     - 7.14 ns with 0.20 ns uncertainty (50 ns in shift)
   * - setup, ``rx_clk`` and ``tx_clk``
     - 10 ns with 0.30 ns uncertainty
   * - hold
     - 50 ps uncertainty, slow and fast
   * - link inputs
     - valid 1.0 to 4.0 ns after ``rx_clk``
   * - link outputs
     - 5.0 ns output delay into 10 pF, hold to the launching edge
   * - clock insertion from the pad
     - at most 3.5 ns
   * - clock skew, SRAM clock pins included
     - at most 0.7 ns
   * - clock fanout
     - at most 8 at every stage
   * - static IR drop
     - at most 2% a rail at 1.25 x peak power (1.6% at 1.0 x)
   * - current density
     - under 70% of the LEF DC limit at 125 C, same load
   * - MBIST
     - passes on every macro in simulation of the final netlist
   * - iteration
     - ``bench_max_iteration_cycles`` at most 1,400

The kit characterizes its SRAMs at -55 C for the fast corner, while the cells
and pads use -40 C. Fast-corner figures on macro paths rest on that view and
are reported with this caveat.

Link outputs
~~~~~~~~~~~~

A 16 mA output pad takes about 4.2 ns into 10 pF at the slow corner. Because
``tx_clk`` leaves through the same kind of pad, the two pad delays cancel. Of
the 10 ns period, the board's 5.0 ns and the 0.30 ns uncertainty leave 4.7 ns,
and the launching flop and the clock skew to the forwarding point take about
0.8 ns, so setup has about 3.9 ns to spare. At the fast corner the pads' 5%
derate leaves the same-edge hold about 0.15 ns short, so ``tx_data`` and
``tx_valid`` get about 0.2 ns of added delay.
