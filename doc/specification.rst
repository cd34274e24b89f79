Hakodate-CLU specification
==========================

Hakodate-CLU is a standalone cluster processor for a quad-sensor neutron and electron
imaging detector. It receives the four sensors' hits from a readout board on one link,
sorts them into time buckets, groups neighbouring hits of each sensor into clusters, and
sends one 64-bit centroid record per cluster on an output link. It is built as one flat
level, the chip ``hakodate_clu``, on IHP SG13G2: a pad ring of 74 pads, a core clocked at
115 MHz and eight SRAM macros. The design runs continuously for a 15-year life at up to
110 C junction, so supply electromigration is signed off against half the technology
limit.

The ports and registers are specified in :doc:`interface`, the results of the plan
review in :doc:`design_review`, and the integration data in :doc:`integration`.

Data flow
---------

Hits enter on the input link at the west edge, are sorted, clustered per sensor, turned
into records and leave on the output link at the east edge. The floorplan follows that
order from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Link receiver
     - ``link_rx``
     - rx_clk
     - captures two 24-bit beats per hit and checks framing
   * - Link FIFO
     - ``link_fifo``
     - rx_clk, clk
     - eight hits in flops, Gray-coded pointers
   * - Time sorter
     - ``time_sorter``
     - clk
     - files hits into 32 buckets of 64 slots, drops late hits, releases buckets oldest first
   * - Cluster bank (4)
     - ``cluster_bank``
     - clk
     - open clusters of one sensor, parallel match
   * - Cluster engine
     - ``cluster_engine``
     - clk
     - read-add-write of the sums and metadata, bypass, merge
   * - Table manager
     - ``table_manager``
     - clk
     - allocation and close
   * - Centroid unit
     - ``centroid_unit``
     - clk
     - two dividers and record assembly
   * - Output queue
     - ``out_queue``
     - clk
     - 512 records in two SRAMs
   * - Link transmitter
     - ``link_tx``
     - clk
     - four 16-bit beats per record, forwarded clock at clk / 2
   * - SPI target
     - ``spi_target``
     - spi_sck
     - 32-bit register frames
   * - Registers
     - ``csr_block``
     - clk
     - configuration, counters, soft resets
   * - Memory BIST
     - ``mbist``
     - clk
     - March C- on all eight macros
   * - Core
     - ``clu_core``
     - all
     - the units, synchronizers and macros

Formats
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Layout
   * - Link hit
     - 48
     - sensor[47:46], pixel[45:30] (x = [45:38], y = [37:30]), tot[29:20], time[19:0]
   * - Sorter record
     - 32
     - sensor[31:30], pixel[29:14], tot[13:4], fine time[3:0]
   * - Bucket tag
     - 16
     - time[19:4] of the bucket's hits, kept per bucket in flops
   * - Sums word (M0)
     - 64
     - sum of tot[63:48], sum of tot x x[47:24], sum of tot x y[23:0]
   * - Metadata word (M1)
     - 64
     - first time[63:44], size[43:39], peak tot[38:29], peak pixel[28:13], zero[12:0]
   * - Cluster record
     - 64
     - sensor[63:62], x[61:51], y[50:40], charge[39:25], size[24:20], first time[19:0]

A cluster holds at most 31 hits. Its charge is then at most 31 x 1023 = 31,713 and fits
15 bits, and the weighted sums stay below 31 x 1023 x 255 < 2^23, so no field can
overflow. The record carries the sensor, so equal clusters on two sensors give different
records.

Time sorter
-----------

Time is a 20-bit count that wraps. A bucket holds the hits of 16 ticks. The sorter keeps,
for each of its 32 buckets, a hit count and a tag (time[19:4]), and three pointers: the
head H (the oldest bucket not yet released), the drain count D and the active base A = H + D
(mod 32). Buckets from H to A - 1 form the drain region, which is released unconditionally.
Buckets from A onwards form the active window, whose first bucket starts at tick R x 16.

A hit at time t with bucket T = t[19:4] is classified by d = (t - 16 R) mod 2^20 and k = d / 16:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - d >= 2^19
     - late: dropped and counted
   * - k < 32 - D, less one while a bucket is being read out
     - filed in bucket A + k at its next slot, or dropped and counted if the bucket holds 64 hits
   * - 32 - D <= k < 32
     - filing waits until the drain region has released enough buckets
   * - 512 <= d < 2^19 while the head bucket is releasable and waiting for the release path
     - window overflow: dropped and counted
   * - 512 <= d < 2^19 otherwise
     - jump: the active buckets join the drain region, R = T - delay, the jump is counted, and the hit is filed

The first hit after a reset or a flush sets R = T - delay, where delay is the
RELEASE_DELAY register in buckets. Hits up to delay buckets earlier than the first one are
therefore still filed. A readout board sends the hits of one event out of order, and
without this margin the earlier hits of the first event of every burst would be dropped.

An active bucket is released when the newest filed hit lies at least delay buckets beyond
its end. The drain region is released first, bucket by bucket, and an empty bucket is
passed in one cycle. Released hits leave in slot order, which is arrival order, through a
four-hit release buffer that feeds the cluster pipeline at up to one hit every two cycles.
Each released hit carries its full time, {tag, fine time}.

A flush moves every active bucket into the drain region, clears the window, and puts a
flush marker into the release stream behind the last hit of the drained buckets, including
a bucket whose readout is in progress. No release starts while a marker is due, so no later
hit can pass it. Filing goes on during a flush, and the next hit sets R again. A flush is
started by the COMMAND register or by the link FIFO staying empty for IDLE_FLUSH x 16 clk
cycles after at least one hit has been filed since the last flush. A hit that waits for
room across a flush is filed in the new window and counts towards the next idle flush. A
flush requested while an earlier marker is still due waits until that marker has left, so
every flush interval ends with its own marker. A time source that restarts at a lower time needs a flush or a datapath reset,
because its hits read as late.

Because a jump or a flush does not stop filing, the link FIFO overflows only when filing
waits for room in the window. Hits lost at the FIFO are counted one by one.

Cluster pipeline
----------------

There are four banks, one per sensor, of ``CLUSTERS_PER_BANK`` entries each. An entry holds
valid, the bounding box (xmin, xmax, ymin, ymax), the last time and the hit count in
flops. The sums and metadata of entry e of sensor s lie at address {s, e} of the M0 and M1
macros.

A hit matches an entry when the entry is valid, holds fewer than 31 hits, the pixel lies
in the bounding box grown by one pixel (without wrap at 0 and 255), and the signed
difference t - last time (mod 2^20) lies within plus or minus W, the WINDOW register.

.. list-table::
   :header-rows: 1

   * - Matches
     - Outcome
   * - None
     - the lowest free entry is allocated; if the bank is full, the entry with the oldest last time (lowest index on a tie) is closed first and counted as a forced close
   * - One
     - the hit joins it
   * - Several
     - the hit joins the lowest matched entry i; each further matched entry j, in increasing index, is merged into i if the two hold at most 31 hits together, and stays open otherwise

Joining and merging take the union of the boxes, the later last time and the earlier first
time (both by signed difference), add the sums and the sizes, and keep as peak the hit
with the larger tot, or on equal tot the lower pixel number. A merged entry is freed
without a record. The peak rule makes the record independent of the order in which hits
and merges meet.

The core issues at most one hit every two clk cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - the released hit is registered, one copy per bank
   * - E1
     - the sensor's bank compares all entries, selects, and starts the M0 and M1 reads
   * - E2
     - the read data is registered, and the entry's box, last time and count are updated
   * - E3
     - the hit is added, with the previous hit's E3 result in place of the read data when both address one entry
   * - E4
     - the sums and metadata are written back

Each single-port macro reads on even cycles and writes on odd cycles. A hit two cycles
behind another sees the bank flops already updated in E2 and the sums through the E3
bypass. A merge stalls issue for one slot per extra entry while that entry is read.

An entry is closed when its count reaches 31, when it lapses, when the bank needs it for a
forced close, or at a flush marker once every earlier hit has been written. After a flush
marker no hit is issued until every open entry has been read out, so a hit of the next
flush interval can never join a cluster of the previous one. It lapses when
rt - last time > W by signed difference, where rt is the start of the bucket of the last
hit issued to E1. Every later hit lies at or after rt, so no later hit can match a lapsed
entry. Taking rt from the issued hits, rather than from the sorter's window, keeps a
cluster open while its next hit waits in the release buffer behind empty buckets. A close
reads M0 and M1 in a free read slot, no earlier than the slot after the entry's last write,
and hands both words to the centroid unit through a three-entry queue. Issue stalls while
a close waits and that queue has no room for it, counting the close already on its way.
The queue is three deep because, in a saturated window of four-hit clusters, almost every
allocation evicts a lapsed entry, and a one-deep hand-off lost 61 read slots in 3,200
hits of the workload run.

Centroid unit and output
------------------------

The centroid unit accepts one cluster every six cycles (19.2 M clusters/s) with two
radix-4 dividers. With Q the sum of tot, the record holds x = floor(8 x sum of tot x x / Q)
and y likewise, in eighths of a pixel. A cluster with Q = 0 reports its peak pixel, x = 8
x peak x. The output queue holds 512 records in two 512x32 SRAMs at one address. A record
that finds the queue full is dropped and counted.

The link transmitter divides clk by two into tx_clk and sends each record as four 16-bit
beats, bits 63:48 first with tx_frame high. The output link carries 14.4 M records/s,
above the 12.5 M/s of four-hit clusters at the input link's full rate.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate
   * - Input link at full rate
     - 50 Mhit/s (two beats per hit at 100 MHz)
   * - Sorter filing
     - 115 Mhit/s
   * - Cluster issue without merges
     - 57.5 Mhit/s (one hit every two cycles)
   * - Centroid unit
     - 19.2 M clusters/s
   * - Output link
     - 14.4 M records/s
   * - Four-hit clusters at the input link's full rate
     - 12.5 M clusters/s

The link FIFO holds eight hits. It covers the two synchronizer stages of each pointer and
the cycles in which filing and readout share a bucket.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - pad
     - 8.695 ns
     - core, every SRAM port and BIST clock
   * - ``rx_clk``
     - pad, forwarded with rx_data
     - 10 ns, asynchronous
     - link receiver, FIFO write side
   * - ``spi_sck``
     - pad
     - 80 ns or longer, asynchronous
     - SPI target
   * - ``tx_clk``
     - divider flop on clk, output pad
     - 17.39 ns
     - the tx_clk pin

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four as above
   * - ``bist``
     - 0
     - 0
     - as func, with the BIST select held at 1
   * - ``shift``
     - 1
     - 1
     - clk at 50 ns clocks every flop through the test clock muxes, tx_clk at 100 ns

The rx_clk and spi_sck domains cross into clk through the Gray-pointer FIFO and through a
level request and acknowledge with held data. Every crossing is bounded by the smaller of
its two clock periods, so both pointer buses are bounded by 8.695 ns.

The tx data registers run on clk and load in the cycle in which tx_clk falls, so the data
is centred on the rising edge that the receiver samples: 8.695 ns from launch to that edge,
1.7 ns beyond the 7.0 ns output delay. The hold check against the rising edge that
launches no data is removed by a multicycle exception, which an assertion in ``link_tx``
backs.

Resets
------

All resets are synchronous. The only asynchronous clear is spi_cs_n on the SPI frame logic,
which is timed by recovery and removal against spi_sck and held inactive in test mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_n (pin, low)
     - 16 cycles of clk and 16 of rx_clk (160 ns)
     - every clk and rx_clk register through its two-flop synchronizer, and the SPI acknowledge
   * - Link soft reset (CONTROL[0])
     - one register write
     - link receiver and both sides of the FIFO, entered and left together
   * - Datapath soft reset (CONTROL[1])
     - one register write
     - sorter, banks, engine, table manager, centroid unit, queue and transmitter, keeping configuration and counters
   * - spi_cs_n high
     - three clk periods
     - the SPI frame logic

While the datapath is in reset, the link receiver ignores frames, the FIFO read side
discards and counts what it holds, and the transmitter finishes the record it is sending
and then stays idle. No port accepts a transfer while the logic behind it is in reset.

Memory BIST
-----------

A BIST start is accepted only while the link and datapath soft resets are both asserted,
so every functional memory enable is low, and a refused start is reported. The BIST then
tests the six 512x32 macros together and then both 64x64 macros with March C- at the full
clk rate through the macros' BIST ports. BIST_MEN stays low for one cycle on each side of
every BIST_EN edge, as the macros' datasheet requires. The result gives done and fail per
macro.

Floorplan
---------

The die consists of 140 um of seal ring and bond pads, 180 um of pads and a 40 um ring gap
on each side of the core. The core is an L whose south-east notch, one third of its width
and height, carries no cell, wire or grid shape and stays clear for the analog group's
temperature sensor and reference. Macros keep a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - First estimate
   * - Free area
     - standard-cell area / 0.54
     - 0.74 / 0.54 = 1.37 mm2
   * - L area
     - free area + macros (1.005 mm2) + halos (0.15 mm2)
     - 2.53 mm2
   * - Core box
     - L area x 9 / 8
     - 2.85 mm2
   * - Core
     - the west macro column needs 6 x 220 + 3 x 120 = 1,680 um of height
     - 1,600 x 1,780 um
   * - Die
     - core + 2 x 360 um per axis
     - 2,320 x 2,500 um

The six 512x32 macros (685 x 220 um) stand in a column at the west side, S0 to S3, Q1 and
Q0 from south to north, in facing pairs whose pin edges are 120 um apart and whose backs
abut. The sorter and queue logic lies in the three channels between the pin edges. The
64x64 macros M1 and M0 (784 x 64 um) face each other across the bank field, which holds the
banks, the cluster engine and the table manager. The release buffer and E0 copies lie in
the lower arm, west of the notch. The north strip holds the clock root, the SPI target,
the registers and the BIST.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area
     - Cells
     - Utilization
   * - West strip
     - 0.09 mm2
     - 2,700
     - 69%
   * - Channels
     - 0.21 mm2
     - 6,500
     - 72%
   * - Bank field and lower arm
     - 0.78 mm2
     - 18,000
     - 53%
   * - North strip
     - 0.33 mm2
     - 4,600
     - 32%

The input link uses the west edge (18 pads) and the west half of the north edge (8 pads),
with rx_clk in the middle of its group. The output link uses the east edge with tx_clk in
the middle. Clock, reset, SPI and test pins are on the north edge's east half. The 22
supply pads are spread with at least one core VDD and one core VSS per side, and an I/O
filler stands beside every supply pad. Fifteen output pads face the core above the notch,
and the three lowest are reached through the ring gap on Metal2 to Metal5.

Power grid
----------

The grid has Metal1 followpins, TopMetal1 and TopMetal2 straps with stacked vias, and
Metal5 stripes across each SRAM's Metal4 supply pins tied up to TopMetal1. A TopMetal1 and
TopMetal2 ring in the ring gap joins the twelve core supply pads. Signals stay on Metal1 to
Metal5.

Static drop is linear in current, so the limit of 2% at 1.25 times peak power is signed
off as 1.6% at the peak workload. The chip is one level, so the whole budget belongs to
it. Electromigration is checked from the sign-off run's segment currents scaled by 1.25
against half the technology LEF's DC current density for every strap, via and pad
connection.

.. list-table::
   :header-rows: 1

   * - Layer
     - DC limit
     - Derated limit
   * - Metal1 to Metal5
     - 1 mA/um (Metal1), 2 mA/um (Metal2 to Metal5)
     - 0.5 and 1 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.2 mA per cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA per cut
     - 0.7 and 5 mA per cut
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
     - 7.5 and 8 mA/um

The peak workload is the input link at 50 Mhit/s of four-hit clusters on all four sensors
with the output link streaming. The clk trunk from the pad through the shared buffer levels
is routed at twice minimum width.

Test
----

Four scan chains, balanced to within one flop, are stitched by location after global
placement. Their heads are rx_data[3:0] and their tails tx_data[3:0], selected by
test_mode ahead of the output pads. No chain ends on a synchronizer's first stage. Clock
gates are sg13g2_slgcp_1 with their test enable on scan_en. Test clock muxes put the rx_clk
and spi_sck flops on clk in test mode.

Sizing
------

The size is set mostly by ``CLUSTERS_PER_BANK`` (N), accepted from 8 to 16. One entry
costs about 309 cells (59 flops, a clock gate, the box compares and the update logic), so a
step of N moves the design by about 1,240 cells. The first synthesis at N = 12 gave 38,266
cells, so N is 8, the nearest to 32,000 cells within the accepted range. The synthesized
cells per unit at N = 8 are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - cluster_bank (four)
     - 3,272 to 3,308 each, 13,138 in all
   * - cluster_engine
     - 4,089
   * - time_sorter
     - 3,623
   * - table_manager
     - 3,170
   * - csr_block
     - 2,568
   * - link_fifo
     - 2,221
   * - centroid_unit
     - 1,768
   * - mbist
     - 1,525
   * - pads and top-level logic
     - 402
   * - out_queue, link_tx, link_rx, spi_target
     - 358, 294, 194, 167
   * - total
     - 33,517

The sorter holds a count and a tag per bucket in flops (736 flops), and the table manager
holds the three-entry close queue, so both lie above the first estimate. The link and
output units lie below it.

Outline
-------

The first outline (core 1,600 x 1,780 um) came from an estimated cell area of 0.74 mm2.
After routing, the standard cells take 0.763 mm2 (42,186 cells with scan flops, the clock
trees and the repair buffers, without fill), which is 55.1% of the 1.385 mm2 of free core.
The outline follows from the measured area as below. The height stays fixed by the west
macro column, so only the width moves.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Value
   * - Free area
     - 0.763 mm2 / 0.54
     - 1.413 mm2
   * - Macros and halos
     - L area of the first outline less its free area, 2.532 - 1.385 mm2
     - 1.147 mm2
   * - L area
     - free area + macros and halos
     - 2.560 mm2
   * - Core box
     - L area x 9 / 8
     - 2.880 mm2
   * - Core
     - core box / 1,780 um, rounded up to 10 um
     - 1,620 x 1,780 um
   * - Die
     - core + 2 x 360 um per axis
     - 2,340 x 2,500 um (5.85 mm2)

RTL freeze
----------

The RTL is frozen at commit 81c1faf, after the first routed runs and the first complete
sign-off run called for no further change. The frozen RTL passes every testbench run, the
coverage and mutant bars, and the equivalence and RTL checks of the sign-off command
against the routed netlist. A later change of the RTL needs a reason from a report, a
review or a failing test, and is made as a patch under eco/ on a copy, so that the frozen
RTL still rebuilds its database.
