Hakodate-CLU interface
======================

This page gives what is seen at the pins and in the registers. The behaviour behind it is
in :doc:`specification`, and the pads, supplies and board timing are in :doc:`integration`.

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
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low (see Resets seen at the pins)
   * - ``rx_clk``
     - in
     -
     - input link clock, 100 MHz, forwarded with the data
   * - ``rx_frame``
     - in
     - rx_clk rising
     - high on the first beat of a hit
   * - ``rx_data[23:0]``
     - in
     - rx_clk rising
     - hit beats; rx_data[3:0] are the scan inputs in test mode
   * - ``tx_clk``
     - out
     -
     - output link clock, clk / 2 (57.5 MHz)
   * - ``tx_frame``
     - out
     - tx_clk, changes on falling
     - high on the first beat of a record
   * - ``tx_data[15:0]``
     - out
     - tx_clk, changes on falling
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
     - static
     - 1 shifts the scan chains in test mode

Every input enters through an sg13g2_IOPadIn pad. Every output leaves through an
sg13g2_IOPadOut16mA pad and drives a 10 pF board load.

Input link
----------

A hit is sent as two beats on consecutive rx_clk rising edges: bits 47:24 with rx_frame
high, then bits 23:0 with rx_frame low. Beats are sampled on the rising edge of rx_clk
with 1.0 ns to 4.5 ns of input delay. rx_frame low where a first beat is expected is
idle. rx_frame high where a second beat is expected is a framing error. The partial hit is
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
counted in FIFO_LOST. Behind a hit that waits for room, ten more hits are held, eight in
the FIFO and two in registers ahead of the sorter. The next one is lost. The counts of lost
hits and framing errors travel with the next hit written, so they reach the counters only
when another hit is written, and each saturates at 15 between two written hits.

Output link
-----------

A record is sent as four beats, one per tx_clk period: bits 63:48 with tx_frame high, then
47:32, 31:16 and 15:0 with tx_frame low. tx_data and tx_frame are launched by the clk edge
that takes tx_clk low, so they change only at the falling edge of tx_clk, 8.695 ns before
the rising edge at which the receiver samples them. At the pins every output is stable at
least 7.0 ns before that rising edge and does not change before it. Between records
tx_frame and tx_data are low. tx_clk runs whenever clk runs and rst_n has been released,
in both soft resets too.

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
falling edge. spi_mosi and spi_cs_n settle within 16 ns after the falling edge of spi_sck,
and spi_miso is stable at least 16 ns before the rising edge.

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

A read is requested at the 8th rising edge of spi_sck and a write at the 32nd. A write
reaches its register within four clk periods after its 32nd rising edge. A write frame
that ends before its 32nd rising edge is discarded. A read frame that ends after its 8th
rising edge still makes its read. Bits after the 32nd are ignored. Outside test mode
spi_miso is 0 while spi_cs_n is high. A read whose data is not ready at bit 16 returns
zeros, which cannot happen at 12.5 MHz or slower.

spi_cs_n may rise 0 to 16 ns after the last falling edge of spi_sck in a frame, and must
stay high for at least three clk periods between frames. A frame whose request is raised
while the core is in reset, or is still being synchronized when rst_n falls, is discarded.
A read that meets rst_n returns its value or zeros.

Registers
---------

Registers are 16 bits, in the clk domain, and are reset by rst_n alone. Bits not listed
read as 0 and ignore writes. Unmapped addresses (0x05 to 0x07, 0x0B to 0x1F, 0x3C to 0x7F)
read as 0 and ignore writes, and so do writes to read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4843
     - [15:0] chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] link soft reset, [1] datapath soft reset
   * - 0x02
     - COMMAND
     - WO, reads 0
     - 0x0000
     - [0] flush, [1] BIST start, [2] clear counters, each acting once when written as 1
   * - 0x03
     - STATUS
     - RO
     - 0x00F0 when idle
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
   * - 0x20 + 2n, n = 0 to 13
     - counter n, low half
     - RO
     - 0x0000
     - [15:0] bits 15:0 of counter n; the read also captures bits 31:16
   * - 0x21 + 2n, n = 0 to 13
     - counter n, high half
     - RO
     - 0x0000
     - [15:0] bits 31:16 captured at the last low-half read of any counter

STATUS[1] and STATUS[3] hold until the next accepted BIST start or rst_n. STATUS[2] is
done with no fail bit set. STATUS[8] and STATUS[9] show the reset that the units see,
which is the CONTROL bit, rst_n or a running BIST. STATUS reads 0x03F6 after a passing
BIST with both soft resets set, and 0x00F0 when the chip is idle and out of reset.

WINDOW and RELEASE_DELAY may be written at any time. A new WINDOW applies to every later
match and lapse decision, open clusters included. A new RELEASE_DELAY applies to every later
release decision and window start, so lowering it releases held buckets at once, and
raising it moves nothing back.

.. list-table::
   :header-rows: 1

   * - BIST_RESULT bit (fail, done)
     - Macro
   * - 0 to 3, 8 to 11
     - ``u_sorter_ram_0`` to ``u_sorter_ram_3``
   * - 4 and 12, 5 and 13
     - ``u_queue_ram_0``, ``u_queue_ram_1``
   * - 6, 14
     - ``u_sums_ram``
   * - 7, 15
     - ``u_meta_ram``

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
     - hits beyond the window while its first bucket was releasable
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

Counters are 32 bits and wrap. Clear counters sets every counter to zero in one cycle
and leaves the captured high half as it is.

A datapath soft reset stops the datapath's counts after its first clk cycle. HITS_IN,
LATE_DROPS, BUCKET_FULL_DROPS, WINDOW_OVERFLOW_DROPS, JUMPS, FLUSHES, MERGES, FORCED_CLOSES,
CLUSTERS_CLOSED and QUEUE_DROPS take no increment from the second cycle of the reset up to
and including the first cycle after it is cleared. The increment of the reset's first cycle
carries an event of that cycle or of the cycle before it, and is the last one counted. A
merge step made in the reset's first cycle is lost with its entries and is not counted.
FIFO_LOST, FRAMING_ERRORS and FIFO_DISCARDS count through the reset, and RECORDS_SENT
counts the record that the output link finishes.

Unless a datapath soft reset or rst_n comes first, every hit taken from the FIFO is either
filed or counted in exactly one of LATE_DROPS, BUCKET_FULL_DROPS and WINDOW_OVERFLOW_DROPS.
Every filed hit then ends in a cluster, and every closed cluster ends as a sent record or in
QUEUE_DROPS.

Resets seen at the pins
-----------------------

Every reset is synchronous, so clk and rx_clk must run during rst_n and while a soft reset
is set or cleared. Outside resets, rx_clk may stop between hits once two rising edges have
followed the one that sampled a hit's second beat.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Registers
     - Input link
     - Output link
     - SPI
   * - rst_n low
     - 16 clk and 16 rx_clk cycles (160 ns)
     - to reset values
     - ignored, FIFO emptied
     - tx_clk stops low, tx_frame and tx_data low
     - see SPI
   * - Link soft reset
     - one write to set and one to clear
     - kept
     - ignored, FIFO emptied without a count, lost and error counts cleared
     - unaffected
     - unaffected
   * - Datapath soft reset
     - one write to set and one to clear
     - kept, flush refused
     - frames ignored and counted nowhere, FIFO contents discarded and counted in FIFO_DISCARDS, and the lost-hit and framing counts that they carry still reach FIFO_LOST and FRAMING_ERRORS
     - the record being sent is finished, then idle, queued records dropped without a count
     - unaffected
   * - spi_cs_n high
     - three clk periods
     - kept
     - unaffected
     - unaffected
     - frame logic cleared

The datapath soft reset also drops the hits held in the sorter and the open clusters
without a count.

An SPI frame may start as soon as rst_n rises, because no request is raised before the
8th rising edge of spi_sck. The first hit after rst_n rises, or after a soft reset is
cleared, must start at least 16 rx_clk cycles after rst_n rises or after the 32nd rising
edge of the clearing write. Hits sent earlier may be ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A hit and a close on one entry
     - A hit issued before the close is read is included in the record. A close is read no earlier than the slot after the entry's last write, taking the bypassed sums, so the record always holds every hit that joined. A full entry (31 hits) never matches, so no hit can follow its close into it.
   * - A hit that matches two entries
     - The hit joins the lower entry. The higher entry is merged into it if both hold at most 31 hits together, and stays open otherwise. MERGES rises by one per merged entry.
   * - Two hits for one bucket slot
     - Cannot happen. Filing takes one hit per cycle and gives each the next free slot. Hits of one bucket leave in arrival order.
   * - A hit for a bucket that is being read out
     - That bucket is not in the window. The hit is late if it is older, or waits for room if it is 31 buckets ahead. Filing and readout never address one sorter macro line in one cycle.
   * - A record written to and read from the output queue
     - A record is read no earlier than the clk edge after the one that wrote it, so the two ports never address one line in one cycle.
   * - Output queue full
     - The new record is dropped and counted. Records already queued are sent.
   * - A flush command while an earlier flush marker is still due
     - The flush waits until that marker has left the sorter, then moves the buckets filed since into the drain region with a marker of its own. Further commands in that wait make one flush.
   * - An idle flush and a flush command in one cycle
     - One flush, counted once.
   * - An SPI write to a domain in reset
     - Flush is discarded while the datapath is in reset. Every other register write is taken.
   * - A BIST start during traffic
     - Refused unless both CONTROL soft-reset bits are set. STATUS[3] is set and nothing else changes.
   * - A BIST start while the BIST runs
     - Ignored. STATUS and BIST_RESULT are unchanged.
   * - CONTROL cleared while the BIST runs
     - The register changes, but the units stay in reset until the BIST is done.
   * - rst_n while the BIST runs
     - The BIST stops, every BIST_MEN falls as soon as the synchronized reset rises, and the result is cleared.
   * - Clear counters and a counted event in one cycle
     - The event is lost. A COMMAND write with flush and clear counters clears the counters first, and the flush is counted.
   * - A counter read and a counted event in one cycle
     - The read returns the count before the event, and the event is counted.
   * - A high-half read with no low-half read before it
     - Returns the high half captured at the last low-half read of any counter, or 0 after rst_n.

The order of records on the output link follows the order of closes, which depends on
timing. Two records may leave in either order, so a receiver must not rely on it.

Test mode
---------

With test_mode high the rx_clk and spi_sck domains are clocked by clk through the test
clock muxes, and spi_cs_n no longer clears the SPI frame logic, so only one SPI frame can
be sent per entry into test mode. test_mode must change while clk, rx_clk and spi_sck are
low, so that the muxes make no extra edge. With scan_en high as well, the four scan chains
shift from rx_data[3:0] to tx_data[3:0] at up to 20 MHz, chain n from rx_data[n] to
tx_data[n]. With scan_en low the design works as in operation, with every domain on clk,
and tx_data[3:0] show the last flops of the chains, which are the tx_data output
registers.
