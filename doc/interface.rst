Hakodate-CLU interface
======================

This page gives what is seen at the pins and in the registers. The behaviour behind it is
in :doc:`specification`.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, low for at least 160 ns
   * - ``rx_clk``
     - in
     -
     - input link clock, 100 MHz, forwarded with the data
   * - ``rx_frame``
     - in
     - rx_clk
     - high on the first beat of a hit
   * - ``rx_data[23:0]``
     - in
     - rx_clk
     - hit beats; rx_data[3:0] are the scan inputs in test mode
   * - ``tx_clk``
     - out
     -
     - output link clock, clk / 2
   * - ``tx_frame``
     - out
     - tx_clk
     - high on the first beat of a record
   * - ``tx_data[15:0]``
     - out
     - tx_clk
     - record beats; tx_data[3:0] are the scan outputs in test mode
   * - ``spi_sck``
     - in
     -
     - SPI clock, 12.5 MHz or slower
   * - ``spi_cs_n``
     - in
     - asynchronous
     - SPI select, low during a frame
   * - ``spi_mosi``
     - in
     - spi_sck rising
     - SPI data in
   * - ``spi_miso``
     - out
     - spi_sck falling
     - SPI data out
   * - ``test_mode``
     - in
     - static
     - 1 selects test mode (see below)
   * - ``scan_en``
     - in
     - static in function
     - 1 shifts the scan chains

Every output drives a 10 pF board load through an sg13g2_IOPadOut16mA pad.

Input link
----------

A hit is sent as two beats on consecutive rx_clk rising edges: bits 47:24 with rx_frame
high, then bits 23:0 with rx_frame low. Beats are sampled on the rising edge of rx_clk
with 1.0 ns to 4.5 ns of input delay. rx_frame low where a first beat is expected is
idle. rx_frame high where a second beat is expected is a framing error: the partial hit is
dropped, the error is counted, and the beat is taken as a first beat. At the full rate the
link carries 50 Mhit/s.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - sensor
     - 47:46
   * - pixel x
     - 45:38
   * - pixel y
     - 37:30
   * - tot
     - 29:20
   * - time (ticks, wraps at 2^20)
     - 19:0

The input link cannot be stalled. A hit that finds the eight-hit FIFO full is lost and
counted in FIFO_LOST. The counts of lost hits and framing errors travel with the next hit
written, so they reach the counters only when another hit is written, and each saturates
at 15 between two written hits.

Output link
-----------

A record is sent as four beats, one per tx_clk period: bits 63:48 with tx_frame high, then
47:32, 31:16 and 15:0 with tx_frame low. tx_data and tx_frame are launched by the same clk edge
that takes tx_clk low, so they change only at the falling edge of tx_clk, 8.695 ns before
the rising edge at which the receiver samples them. Each output lies within 7.0 ns of that
edge at the pins. Between records tx_frame and tx_data are low.
tx_clk runs whenever rst_n is high and the chip is out of reset.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Unit
   * - sensor
     - 63:62
     -
   * - x
     - 61:51
     - 1/8 pixel
   * - y
     - 50:40
     - 1/8 pixel
   * - charge (sum of tot)
     - 39:25
     - tot counts
   * - size
     - 24:20
     - hits, 1 to 31
   * - first time
     - 19:0
     - ticks

x is floor(8 x sum of tot x pixel x / charge), and y likewise. A cluster with zero charge
reports the position of its peak pixel (8 x x, 8 x y). The peak pixel is the hit with the
largest tot, and on equal tot the one with the lower 16-bit pixel number. First time is the
earliest hit time by signed difference.

SPI
---

A frame is 32 bits in SPI mode 0, most significant bit first, with spi_cs_n low
throughout. spi_mosi is sampled on the rising edge of spi_sck and spi_miso changes on the
falling edge, with 16 ns of input and output delay within the half period.

.. list-table::
   :header-rows: 1

   * - Bits of the frame
     - spi_mosi
     - spi_miso
   * - 0
     - 1 read, 0 write
     - 0
   * - 1 to 7
     - address[6:0]
     - 0
   * - 8 to 15
     - turnaround, ignored
     - 0
   * - 16 to 31
     - write data[15:0], ignored on a read
     - read data[15:0] on a read, 0 on a write

spi_cs_n must stay low for at least three clk periods after the last spi_sck edge of a
frame and high for at least three clk periods between frames. A write takes effect after
its 32nd bit. A write frame that ends early is discarded. A read whose data is not ready
at bit 16 returns zeros, which cannot happen at 12.5 MHz or slower. A frame sent while
rst_n is asserted, or whose request is still being synchronized when rst_n is asserted, is
discarded.

Registers
---------

Registers are 16 bits, in the clk domain, and are reset by rst_n alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4843
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] link soft reset, [1] datapath soft reset
   * - 0x02
     - COMMAND
     - WO, reads 0
     -
     - [0] flush, [1] BIST start, [2] clear counters
   * - 0x03
     - STATUS
     - RO
     -
     - [0] BIST busy, [1] BIST done, [2] BIST pass, [3] BIST start refused, [4] FIFO empty, [5] sorter empty, [6] no open cluster, [7] queue empty, [8] datapath in reset, [9] link in reset
   * - 0x04
     - BIST_RESULT
     - RO
     - 0x0000
     - [7:0] fail per macro, [15:8] done per macro
   * - 0x08
     - WINDOW
     - RW
     - 0x0010
     - [7:0] cluster time window W in ticks
   * - 0x09
     - RELEASE_DELAY
     - RW
     - 0x0002
     - [4:0] release delay in buckets of 16 ticks
   * - 0x0A
     - IDLE_FLUSH
     - RW
     - 0x0100
     - [15:0] idle time before a flush, in units of 16 clk cycles, 0 turns it off
   * - 0x20 + 2n
     - counter n, low half
     - RO
     - 0
     - bits 15:0 of counter n; the read also captures bits 31:16
   * - 0x21 + 2n
     - counter n, high half
     - RO
     - 0
     - bits 31:16 captured at the last low-half read of any counter

Unmapped addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts
   * - 0
     - HITS_IN
     - hits taken from the link FIFO into the sorter
   * - 1
     - FIFO_LOST
     - hits lost because the link FIFO was full
   * - 2
     - FRAMING_ERRORS
     - first beats where a second beat was expected
   * - 3
     - LATE_DROPS
     - hits older than the start of the window (d of 2^19 or more)
   * - 4
     - BUCKET_FULL_DROPS
     - hits whose bucket already held 64
   * - 5
     - WINDOW_OVERFLOW_DROPS
     - hits beyond the window while the oldest bucket waited for release
   * - 6
     - JUMPS
     - window moves by a hit 512 or more ticks ahead
   * - 7
     - FLUSHES
     - flushes by command or idle time
   * - 8
     - MERGES
     - entries merged into another
   * - 9
     - FORCED_CLOSES
     - clusters closed to make room in a full bank
   * - 10
     - CLUSTERS_CLOSED
     - clusters handed to the centroid unit
   * - 11
     - QUEUE_DROPS
     - records dropped because the output queue was full
   * - 12
     - RECORDS_SENT
     - records sent on the output link
   * - 13
     - FIFO_DISCARDS
     - hits discarded from the FIFO during the datapath soft reset

Counters are 32 bits and wrap. Clear counters sets every counter to zero in one cycle;
an event in that cycle is lost.

Every hit taken from the FIFO ends in exactly one of: filed, LATE_DROPS,
BUCKET_FULL_DROPS or WINDOW_OVERFLOW_DROPS. Every filed hit ends in a cluster, unless a
datapath soft reset comes first. Every closed cluster ends as a sent record or in
QUEUE_DROPS.

Resets seen at the pins
-----------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
     - Input link
     - Output link
     - SPI
   * - rst_n
     - to reset values
     - ignored, FIFO emptied
     - tx_clk stops low, tx_frame and tx_data low
     - a frame in progress is discarded
   * - Link soft reset
     - kept
     - ignored, FIFO emptied, lost and error counts cleared
     - unaffected
     - unaffected
   * - Datapath soft reset
     - kept, flush refused
     - frames ignored, FIFO contents discarded and counted
     - the record being sent is finished, then idle
     - unaffected
   * - spi_cs_n high
     - kept
     - unaffected
     - unaffected
     - frame logic cleared

The first SPI frame after rst_n rises must start at least 16 clk cycles later. The first
hit after a soft reset is cleared must start at least 16 rx_clk cycles after the register
write ends. Hits sent earlier may be ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A hit and a close on one entry
     - A hit issued before the close is read is included in the record. A close is read no earlier than the slot after the entry's last write, taking the bypassed sums, so the record always holds every hit that joined. A full entry (31 hits) never matches, so no hit can follow its close into it.
   * - A hit that matches two entries
     - Merged into the lower entry if both hold at most 31 hits together, else the hit joins the lower entry and both stay open. The merge count rises by one per merged entry.
   * - Two hits for one bucket slot
     - Cannot happen: filing takes one hit per cycle and gives each the next free slot. Hits of one bucket leave in arrival order.
   * - A hit for a bucket that is being read out
     - That bucket is not in the window. The hit is late if it is older, or waits for room if it is 31 buckets ahead.
   * - A BIST start during traffic
     - Refused unless both soft resets are asserted. STATUS[3] is set and nothing else changes.
   * - An SPI write to a domain in reset
     - Flush is discarded while the datapath is in reset. Every other register write is taken.
   * - Flush command while a flush is draining
     - The second flush covers the buckets filed since the first, and one flush marker follows both.
   * - Clear counters and a counted event in one cycle
     - The event is lost.
   * - Output queue full
     - The new record is dropped and counted. Records already queued are sent.

The order of records on the output link follows the order of closes, which depends on
timing. Two records may leave in either order, so a receiver must not rely on it.

Test mode
---------

With test_mode high the rx_clk and spi_sck domains are clocked by clk through the test
clock muxes, and spi_cs_n no longer clears the SPI frame logic, so only one SPI frame can
be sent per entry into test mode. With scan_en high as well, the four scan chains shift
from rx_data[3:0] to tx_data[3:0] at up to 20 MHz. With scan_en low the design works as
in operation, with every domain on clk, and tx_data[3:0] show the last flops of the
chains, which are the tx_data output registers.

