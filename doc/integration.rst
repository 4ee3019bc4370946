Integration
===========

On the board nowra-qp sits next to the host microcontroller. The host talks to
it over two byte links, one in each direction, and a test station reaches it
through JTAG and the scan pins. The board supplies a core clock, two supplies
and a reset, and may watch two status pins. The port list and the packet
formats are in :doc:`interface`. These notes add what the board and the chip
integration need beyond them.

Pads
----

Every signal has its own pad. The pads of one link sit together on one edge,
with the forwarded clock in the middle of its group so that the clock and the
data see similar package and board paths.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - core supply
     - I/O supply
     - pads
   * - west
     - ``rx_clk``, ``rx_data[7:0]``, ``rx_valid``
     - 1 VDD, 1 VSS
     - 1 pair
     - 14
   * - east
     - ``tx_clk``, ``tx_data[7:0]``, ``tx_valid``
     - 1 VDD, 1 VSS
     - 1 pair
     - 14
   * - north
     - ``clk`` (east end)
     - 1 VDD, 1 VSS
     - 1 pair
     - 5
   * - south
     - ``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode``, ``scan_en``, ``status_busy``, ``status_error``
     - 2 VDD, 2 VSS
     - 1 pair
     - 16

That makes 31 signal pads, 10 core supply pads and 8 I/O supply pads, 49 in
all. The exact order within an edge is set by the pad ring of the layout.

.. list-table::
   :header-rows: 1

   * - pads
     - cell
   * - every input
     - sg13g2_IOPadIn
   * - every output
     - sg13g2_IOPadOut16mA
   * - core supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - I/O supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

A 16 mA output pad takes about 4.2 ns into 10 pF at the slow corner, and the
link outputs are timed with that load.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - rail
     - nominal
     - range covered by sign-off
     - pads
   * - core VDD, VSS
     - 1.20 V
     - 1.08 to 1.32 V
     - 5 VDD, 5 VSS
   * - I/O VDD, VSS
     - 3.3 V
     - 3.0 to 3.6 V
     - 4 pairs

The signal levels at the pads are those of the 3.3 V I/O supply.

The slow corner's 1.08 V is the voltage at the cells. At peak load the static
drop may take up to 1.6% on each rail (about 19 mV on VDD and 19 mV on VSS),
so the board must keep the core supply at the pads at or above 1.12 V.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement
   * - ``clk``
     - 140 MHz
     - Free-running from the board oscillator. The core's timing carries
       0.20 ns of setup uncertainty, which must cover the oscillator's period
       jitter.
   * - ``rx_clk``
     - 100 MHz
     - From the host, running whenever the host sends a frame or expects a
       result packet, because the transmit side runs on it as well.
   * - ``tck``
     - 20 MHz at most
     - From the test station, only while JTAG is used.

The three clocks may be asynchronous to each other. ``tx_clk`` is ``rx_clk``
returned through the chip, so the host receives on its own clock delayed by
the chip and the board.

Reset sequencing
----------------

At power-up the board must:

1. Hold ``rst_n`` low for at least 200 ns with ``clk`` and ``rx_clk`` running.
2. Hold ``trst_n`` low for at least 100 ns. ``tck`` need not run. A board
   without JTAG ties ``trst_n`` low, which keeps the TAP in reset.
3. Release ``rst_n``. The host waits at least two ``rx_clk`` cycles before it
   starts the first frame.
4. Send a configuration frame. ``status_error`` stays 1 until it is accepted.
5. Send a period frame every control period.

What each reset clears is listed in :doc:`interface`, section Clocks and
resets. A later ``rst_n`` pulse of the same length returns the chip to step 3.
It discards the configuration, so the host must send it again.

Link timing
-----------

.. list-table::
   :header-rows: 1

   * - direction
     - at the chip pins
     - what the board must do
   * - host to chip
     - ``rx_data`` and ``rx_valid`` valid 1.0 to 4.0 ns after the rising edge
       of ``rx_clk``
     - keep the host's launch delay and the trace skew inside this window
   * - chip to host
     - ``tx_data`` and ``tx_valid`` valid 5.0 ns before the next rising edge
       of ``tx_clk`` into 10 pF, and changing no earlier than the launching
       edge
     - sample on the rising edge of ``tx_clk`` with at most 5.0 ns of setup,
       board skew included, and load each output with 10 pF at most

The chip gives no output hold beyond the launching edge of ``tx_clk``. A host
that needs hold time must delay its sampling clock, for
instance with a longer ``tx_clk`` trace, and take the delay out of its
5.0 ns setup window. Inside the chip, the output setup has about 3.9 ns to
spare at the slow corner, and ``tx_data`` and ``tx_valid`` carry about
0.2 ns of added delay so that the same-edge hold is met at the fast corner.

Frames are separated by at least one ``rx_clk`` cycle with ``rx_valid`` low.

Link use
--------

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - time on the link
   * - configuration
     - 5,127
     - 51.27 us
   * - period
     - 323
     - 3.23 us
   * - result
     - 82
     - 0.82 us

In a 50 us period the chip spends 452 core cycles receiving the period packet
and 115 sending the result, which leaves about 6,400 cycles for the solve. An
iteration takes at most 1,400 cycles, so an ``iteration_limit`` of 4 keeps
every solve inside the period with room for the warm start. Each further
iteration adds up to 10 us. A solve that stops at the limit still returns the
point reached and continues from it in the next period.

A configuration packet is longer than a period. The host must skip at least
one period when it reloads the configuration, and the first solve after it
starts cold.

The host should check in every result packet:

* The sequence number rises by one (modulo 256) for every packet and shows a
  lost result.
* The status code tells how the solve ended, and the ``rejected`` flag shows
  that a frame of the host was dropped.
* ``solve_cycles`` and ``iteration_cycles`` show how much of the period the
  solve used.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register and
no boundary scan. ``tdo`` changes on the falling edge of ``tck`` and is driven
low outside Shift-IR and Shift-DR. IDCODE reads 0x10051001.

A memory test runs as follows:

1. Load MBIST_CTRL and shift in 1. A running solve is aborted and the
   configuration becomes invalid.
2. Load MBIST_STATUS and poll until bit 0 (done) is 1. A full run makes about
   39,000 accesses, 10 for each word of each port, so it takes roughly 0.3 ms
   at 140 MHz.
3. Read the 11 fail flags in bits 12:2, one per macro in the order of the
   memory table of :doc:`interface`.
4. Load MBIST_CTRL and shift in 0, then send a configuration frame.

Frames that arrive during the test are rejected.

Status pins
-----------

``status_busy`` is 1 in the cases that the port table of :doc:`interface`
lists. ``status_error`` is 1 while the configuration is invalid, which is the case
after ``rst_n``, after MBIST and after a rejected configuration frame. Both are
registered on ``clk`` and change at any time relative to a board clock, so a
board that samples them must synchronize them first. They suit an LED or an
interrupt line. Their timing is not specified.

Test pins
---------

In the application ``test_mode`` and ``scan_en`` are tied low. A test station
sets ``test_mode`` to 1, drives ``clk`` at 20 MHz and uses ``rx_data[7:0]``
as the eight scan inputs and ``tx_data[7:0]`` as the eight scan outputs. In
this mode the link domain also runs on ``clk`` and ``rst_n`` clears every
scanned flop directly.

Board checklist
---------------

The board provides:

* core supply at 1.20 V (at least 1.12 V at the pads) and I/O supply at
  3.3 V on every supply pad
* ``clk`` at 140 MHz, and ``rx_clk`` at 100 MHz whenever the link is in use
* ``rst_n`` and ``trst_n`` sequenced as above
* link traces that keep the input window and the output setup above
* ``test_mode`` and ``scan_en`` tied low, and ``tck``, ``tms`` and ``tdi``
  tied off when JTAG is not used

The host observes:

* every result packet, with its sequence number, status and counters
* ``status_error`` after reset and after any configuration load
* ``status_busy``, if it wants a sign of life once per period
