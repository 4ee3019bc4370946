Interface
=========

nowra-qp is seen by the host through two byte links, by a test station through
the JTAG port and the scan pins, and by a board through two status pins. This
note gives everything that can be observed at those ports, which is enough to
verify the chip without its RTL. The numerical behaviour behind the result
packet is in :doc:`algorithm`.

Ports
-----

Every signal passes through a pad of the kit's I/O library. Directions are seen
from the chip.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - north, east end
     - (is the clock)
     - core clock, 140 MHz from the board oscillator
   * - ``rx_clk``
     - in
     - west, centre of the group
     - (is the clock)
     - forwarded link clock, 100 MHz, also clocks the transmit side
   * - ``rx_data[7:0]``
     - in
     - west
     - ``rx_clk`` rising
     - receive byte; scan inputs 0 to 7 while ``test_mode`` is 1
   * - ``rx_valid``
     - in
     - west
     - ``rx_clk`` rising
     - frame valid of the receive link
   * - ``tx_clk``
     - out
     - east, centre of the group
     - (is the clock)
     - forwarded copy of ``rx_clk``
   * - ``tx_data[7:0]``
     - out
     - east
     - ``tx_clk`` rising
     - transmit byte; scan outputs 0 to 7 while ``test_mode`` is 1
   * - ``tx_valid``
     - out
     - east
     - ``tx_clk`` rising
     - frame valid of the transmit link
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - reset of the core and link domains, active low
   * - ``trst_n``
     - in
     - south
     - asynchronous
     - TAP reset, active low
   * - ``tck``
     - in
     - south
     - (is the clock)
     - JTAG test clock, 20 MHz at most
   * - ``tms``, ``tdi``
     - in
     - south
     - ``tck`` rising
     - JTAG mode select and data in
   * - ``tdo``
     - out
     - south
     - ``tck`` falling
     - JTAG data out, driven low outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects scan test; held at 0 in the application
   * - ``scan_en``
     - in
     - south
     - ``clk`` rising
     - 1 shifts the scan chains (only while ``test_mode`` is 1)
   * - ``status_busy``
     - out
     - south
     - ``clk``, asynchronous to the board
     - 1 from the first byte of a configuration frame to its end (unless
       MBIST discards the frame), while a solve runs or a period frame waits,
       and while MBIST runs
   * - ``status_error``
     - out
     - south
     - ``clk``, asynchronous to the board
     - 1 while the configuration is invalid

The link inputs are valid 1.0 to 4.0 ns after the rising edge of ``rx_clk`` at
the pins. The link outputs must be valid at the board 5.0 ns before the next
rising edge of ``tx_clk`` with a 10 pF load, and change no earlier than the
edge of ``tx_clk`` that launches them.

Clocks and resets
-----------------

``clk``, ``rx_clk`` and ``tck`` are asynchronous to each other. The host must
keep ``rx_clk`` running whenever it expects a result packet, because the
transmit side runs on it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - unaffected
   * - ``rst_n`` low
     - 200 ns, with ``clk`` and ``rx_clk`` running
     - core domain (solver state, configuration valid flag, MBIST engine,
       result queue) and link domain (receive framing, transmit framing, both
       FIFOs)
     - TAP and its instruction register; SRAM contents
   * - ``trst_n`` low
     - 100 ns (two ``tck`` periods), ``tck`` need not run
     - TAP state machine (to Test-Logic-Reset), instruction register (to
       IDCODE), MBIST request (withdrawn)
     - core and link domains, except that a running MBIST is aborted as
       described under MBIST

``rst_n`` is asserted asynchronously in both domains and released separately in
each, two clock edges of that domain after ``rst_n`` rises. 200 ns is 28
``clk`` periods and 20 ``rx_clk`` periods, which covers the two-stage release
of both domains, the four-stage synchronizers of the FIFO pointers and a
transfer in flight on either side. The chip accepts no transfer while the
logic behind a port is in reset:

* bytes with ``rx_valid`` high are ignored while the link domain is in reset,
  and a frame that is already open when its reset is released is ignored up to
  its end (``rx_valid`` low);
* ``tx_valid`` falls within two ``rx_clk`` cycles of ``rst_n`` falling and
  stays 0 while the link domain is in reset, and a result packet interrupted
  by ``rst_n`` is not resumed;
* ``tdo`` is 0 and no instruction is loaded while ``trst_n`` is low.

After ``rst_n`` the configuration is invalid and ``status_error`` is 1. A frame
whose first byte is sampled at the third rising edge of ``rx_clk`` after
``rst_n`` rises, or later, is received. In ``test_mode`` the reset synchronizers are bypassed, so
``rst_n`` clears every scanned flop that has a reset directly. The FIFO
storage words and the receive pin-capture flops have none.

Link framing
------------

A frame is the run of ``rx_clk`` cycles in which ``rx_valid`` is 1, one byte a
cycle. There is at least one cycle with ``rx_valid`` low between frames. Every
frame starts with a type byte and ends with a CRC-16 of two bytes, sent high
byte first. The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR) over the type byte and the payload.
Multi-byte fields are little-endian. Real numbers are IEEE 754 binary32.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - direction
     - payload bytes
     - total bytes
   * - 0x01
     - configuration
     - host to chip
     - 5,124
     - 5,127
   * - 0x02
     - period
     - host to chip
     - 320
     - 323
   * - 0x81
     - result
     - chip to host
     - 79
     - 82

A received frame is accepted when its type is known, its length is exactly the
one in this table and its CRC matches. Any other frame is rejected. A rejected
frame changes no state that the solver reads, and sets the ``rejected`` flag
of the first result packet that the chip starts after the frame has ended.

The link relies on ``clk`` running at its rated frequency, because neither
direction has flow control. With ``clk`` far below it, a result packet whose
next byte has not reached the transmit FIFO when it is due is cut short
(``tx_valid`` falls early), its sequence number is not sent again and the
next packet goes out whole. A received frame that meets a full receive FIFO
loses bytes and is rejected.

Configuration payload
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - field
   * - 0
     - 1
     - ``iteration_limit``, the number of iterations after which a solve
       stops (0 is taken as 1). An exchange under way at the limit still
       takes its two further iterations.
   * - 1
     - 3
     - reserved, sent as 0 and ignored
   * - 4
     - 1,024
     - L^-1, 256 words, row-major (element (i, j) at word 16i + j); the
       strictly upper part must be zero
   * - 1,028
     - 4,096
     - A, 1,024 words, row-major (element (i, j) of row i, column j at word
       16i + j)

The first byte of a configuration frame aborts any running solve (its result
packet has status ``aborted``) and makes the configuration invalid. The
configuration becomes valid when the frame is accepted. The solver state then
starts cold (see :doc:`algorithm`). A configuration frame that is rejected
leaves the configuration invalid, whatever it was before.

Period payload
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - field
   * - 0
     - 64
     - linear term g, 16 words
   * - 64
     - 256
     - bounds b, 64 words, row 0 first

A period frame is written into a staging area of the vector bank and takes
effect only when it is accepted, by one switch of the staging base address.
A solve then starts. From the frame's acceptance its solve counts as
running, so a configuration frame or an MBIST request that follows aborts it
with a result. With the configuration invalid, an accepted period frame
is answered at once by a result packet with status ``configuration invalid``
and the solver state is not touched.

Result payload
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - field
   * - 0
     - 64
     - x, 16 words
   * - 64
     - 8
     - active set, bit i for row i (bit 0 of byte 64 is row 0)
   * - 72
     - 1
     - iterations taken by this solve, saturating at 255
   * - 73
     - 1
     - status: bits 2:0 the outcome code, bit 7 ``rejected``, bits 6:3 zero
   * - 74
     - 2
     - ``solve_cycles``: core cycles from the solve's start to its end,
       saturating at 65,535
   * - 76
     - 2
     - ``iteration_cycles``: core cycles of the longest iteration in this solve
   * - 78
     - 1
     - sequence number: the first result packet after reset carries 0, and
       every later one the next value modulo 256

.. list-table::
   :header-rows: 1

   * - code
     - outcome
     - state afterwards
   * - 0
     - converged: the path reached the packet's g and b
     - warm
   * - 1
     - iteration limit: the path stopped short; x is the point reached
     - warm, from the point reached
   * - 2
     - infeasible: a dependent blocking row had no active row to exchange
     - cold
   * - 3
     - overflow: a value became infinite or NaN
     - cold
   * - 4
     - configuration invalid: no solve was run; x and the active set are 0
     - unchanged
   * - 5
     - aborted: a configuration frame or MBIST ended the solve; x and the
       active set are reported as 0
     - cold once a configuration is accepted

``solve_cycles`` and ``iteration_cycles`` depend on the implementation. In an
aborted packet the iteration count is free as well, and a packet with status
``configuration invalid`` reports 0 iterations. The
rest of the packet is fixed by the numerical specification, bit for bit.
``iteration_cycles`` is at most 1,400 for every problem with 16 variables and
64 rows. An iteration's cycles count from the start of its first step (the
new direction, R z = d for the drop of an exchange, or step 1 of Add for its
re-add) to the start of the next iteration or, for the last one, to the start
of the result.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - period frame accepted while a solve runs
     - the frame waits in its staging area; it is committed once the running
       solve's result packet has been handed to the transmit FIFO, about
       0.65 us after its first byte appears on ``tx_data``. The running solve
       is not disturbed.
   * - period frame after an accepted configuration
     - the cold start runs at the beginning of the next solve and counts in
       its ``solve_cycles``, so a period frame may follow an accepted
       configuration after one idle cycle
   * - period frame starts while an accepted frame already waits
     - the new frame is rejected (the waiting one is kept) and sets
       ``rejected``
   * - configuration frame starts while a solve runs or a period frame waits
     - the solve is aborted (result ``aborted``), the waiting frame is
       discarded without a result. A waiting frame committed in the cycle in
       which the configuration frame's first byte is taken counts as running
       and is aborted with a result.
   * - period frame starts while a configuration frame is being received
     - impossible on one link: frames do not overlap
   * - MBIST requested while a solve runs
     - the solve is aborted (result ``aborted``), the configuration becomes
       invalid and the solver state cold; a waiting frame is discarded
   * - frame received while MBIST runs
     - the frame is rejected and sets ``rejected``
   * - result packet due while the previous one is still being sent
     - the solver waits until the previous packet has been handed to the
       transmit FIFO; the wait counts in ``solve_cycles`` of neither packet
   * - ``rst_n`` while a result packet is being sent
     - ``tx_valid`` falls within two ``rx_clk`` cycles; the rest is lost
   * - read and write of one address of a two-port bank in one cycle
     - never issued: the sequencer keeps a rotation's read and write-back on
       different columns, and the testbench asserts it on every two-port bank

JTAG
----

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
not offered and select BYPASS. The TAP's flops are not on the scan chains,
because shifting them would disturb the test controller itself.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE (after reset)
     - 0b0001
     - 32 bits, 0x10051001 (version 1, part 0x0051, manufacturer field zero)
   * - MBIST_CTRL
     - 0b1000
     - 1 bit: 1 requests MBIST, 0 withdraws the request
   * - MBIST_STATUS
     - 0b1001
     - 13 bits, read only: bit 0 done, bit 1 running, bits 12:2 fail flags of
       the macros in the order of the memory table below
   * - BYPASS
     - 0b1111 and every unused code
     - 1 bit, captures 0

The instruction register captures 0b0001 in Capture-IR. The request written in
Update-DR of MBIST_CTRL crosses into the ``clk`` domain through a two-flop
synchronizer, and done, running and the fail flags cross back the same way,
each bit on its own synchronizer. done rises two ``clk`` cycles after the last
fail flag is written, so a capture that shows done 1 holds every fail flag of
the run.

MBIST
-----

The engine runs March C- on every macro, on both ports of a two-port macro, one
macro after another in table order:

``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``

with a data background of all zeros and all ones. On a request it parks the
solver (every functional memory enable low), waits two idle cycles, raises
BIST_EN on every macro, waits one more idle cycle and starts. When it ends, when
the request is withdrawn and when ``trst_n`` is asserted, it stops accessing,
waits one idle cycle, lowers BIST_EN, waits one more idle cycle and hands the
memories back. The memories then hold no valid data, so the configuration is
invalid and the solver state cold until a configuration frame is accepted.
BIST_EN and every memory enable are held low while ``test_mode`` is 1.

done and the fail flags stay until the next request or ``rst_n``. A withdrawn
or aborted run reports done 0. The TAP's Test-Logic-Reset state, reached by
``trst_n`` or by TMS, withdraws the request, and MBIST_CTRL reads back the
request level. A request that is still held when ``rst_n`` is released starts
a new run. A frame that starts 0.1 us or more after the Update-DR that
withdraws the request is received.

Memories
--------

.. list-table::
   :header-rows: 1

   * - order
     - instance
     - macro
     - contents and address
   * - 0 to 3
     - ``u_amat0`` to ``u_amat3``
     - 1P 256x32
     - A, bank k holds columns 4k to 4k+3; element (i, 4k+c) at 4i + c
   * - 4
     - ``u_linv``
     - 1P 256x32
     - L^-1, element (i, j) at 16i + j
   * - 5, 6
     - ``u_qeven``, ``u_qodd``
     - 2P 256x32
     - J, column j in bank j mod 2, element (m, j) at 16(j div 2) + m
   * - 7, 8
     - ``u_reven``, ``u_rodd``
     - 2P 256x32
     - R, column j in bank j mod 2, element (k, j) at 16(j div 2) + k
   * - 9
     - ``u_bounds``
     - 1P 64x64
     - row i at address i: bits 63:32 the reached bound, bits 31:0 the residual
   * - 10
     - ``u_vec``
     - 2P 256x32
     - staging areas at 0 and 128 (g at base + 0 to 15, b at base + 16 to 79);
       x, multipliers, reached g, steps and diagonal reciprocals in the rest

Status pins
-----------

``status_busy`` and ``status_error`` are registered in the ``clk`` domain and
are meant for a board LED or an interrupt line. Their timing to the board is
not specified.
