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
head H (the oldest bucket not yet released), the drain count D (0 to 32) and the active base
A = H + D (mod 32). H moves on when a bucket's release starts, so a bucket under readout
belongs to neither region. Buckets from H to A - 1 form the drain region, which is released
unconditionally. Buckets from A onwards form the active window, whose first bucket starts at
tick R x 16. The window has room for 32 - D buckets, less one while a bucket is being read
out. N is the largest offset k of a hit filed since the window was set.

Hits are classified one at a time in arrival order, and none in a cycle in which a release
starts. A hit that waits holds back every later hit. A hit at time t with bucket
T = t[19:4] is classified by d = (t - 16 R) mod 2^20 and k = d / 16:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - d >= 2^19
     - late: dropped and counted
   * - k below the room
     - filed in bucket A + k at its next slot, or dropped and counted if the bucket holds 64 hits
   * - room <= k < 32
     - filing waits until the drain region has released enough buckets
   * - 512 <= d < 2^19 while N > delay
     - window overflow: dropped and counted
   * - 512 <= d < 2^19 while N <= delay or nothing is filed
     - jump: buckets R to R + N join the drain region, R = T - min(delay, 31 - delay), N is cleared, and the jump is counted; the hit is then classified again in the new window

The first hit after a reset or a flush sets R = T - delay, where delay is the
RELEASE_DELAY register in buckets. Hits up to delay buckets earlier than the first one are
therefore still filed. A readout board sends the hits of one event out of order, and
without this margin the earlier hits of the first event of every burst would be dropped.

A jump keeps the same margin up to a delay of 15 buckets, and 31 - delay buckets above it,
so the new window always starts after the last drained bucket. A jump is taken only while
N <= delay, whatever the drain region holds, because the hit is otherwise a window overflow.
The drained buckets then end at R + delay or earlier, while the jump's hit lies at R + 32 or
later, and the new window starts at R + delay + 1 or later. Released bucket times
(time[19:4], modulo the wrap) therefore never step back between two flush markers. Within a
bucket, hits leave in arrival order, so the fine time can step back by up to 15 ticks. A hit
that arrives after the jump with a time before the new window is late: it is dropped and
counted in LATE_DROPS, and the release stream holds no record of it. The jump's own hit
follows the room rule in the new window. It can wait until drained buckets have left, which
it always does with a delay of 16 or more when N = delay. JUMPS counts the event, and the hit
itself is then filed or counted once like any other.

Release 1.0.3 sets R = T - delay at a jump as well. With a delay of 17 buckets or more, its
new window can start inside the drained buckets' times, and a hit filed there is released
after the drained buckets, up to 2 x delay - 32 buckets back in time (review finding LF-6).

An active bucket can be released only if N can exceed delay, and N is below the room. With a
delay of 31 no active bucket is ever released by time, and with 30 only while D = 0 and no
bucket is being read out. The window then moves only by jumps and flushes, and hits of a
steady stream can be dropped as late. RELEASE_DELAY should therefore stay at 28 or below.

An active bucket is released when the newest filed hit lies at least delay buckets beyond
its end. The drain region is released first, bucket by bucket, and an empty bucket is
passed in one cycle. Released hits leave in slot order, which is arrival order, through a
four-hit release buffer that feeds the cluster pipeline at up to one hit every two cycles.
Each released hit carries its full time, {tag, fine time}.

A flush moves the active buckets R to R + N into the drain region, clears the window, and
puts a flush marker into the release stream behind the last hit of the drained buckets,
including a bucket whose readout is in progress. The marker counts only the buckets that
its flush drained, and no release starts while it is due, so no later hit can pass it.
Buckets that a jump drains after the flush are released behind the marker. Filing goes on during a flush, and the next hit sets R again. A flush is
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
     - the lowest entry that is free, or due to close because it has lapsed or holds 31 hits, is allocated, and a cluster that it held is closed in the hit's read slot. Only when there is none is the bank full, and then the entry with the oldest last time (lowest index on a tie) is closed in the hit's read slot and counted as a forced close.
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

Each bank keeps the age order of its entries' last times, one flop per pair of entries, set
when the lower entry's last time is at or before the higher one's. The written time (the
hit's, or a merge partner's) is compared with every last time in E1 and the results are
registered, and the write updates the entry's pairs in E2. The oldest entry of a full bank is therefore known when the hit is decided in E1, and
a forced close, like the eviction of a lapsed entry, takes no read slot beyond the hit's own.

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
allocation evicts a lapsed entry. In the workload run (``make handoff-depth``, on the RTL of
release 1.0.1), a one-deep hand-off loses 289 read slots in 4,750 hits and the three-deep
queue 26, and the burst after the idle flush takes 2.184 instead of 2.005 clk cycles per hit.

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

Memories
--------

The eight macros are the kit's SRAMs with BIST ports. Every port of every macro is clocked
by clk.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Ports in operation
   * - ``u_sorter_ram_0`` to ``u_sorter_ram_3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - the sorter slots, macro n holding the buckets with bucket[1:0] = n at address {bucket[4:2], slot}
     - port A writes the filed hit, port B reads the released one
   * - ``u_queue_ram_0``, ``u_queue_ram_1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - record bits 63:32 and 31:0 of the 512 queued records, at one address
     - port A writes, port B reads
   * - ``u_sums_ram`` (M0)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - the sums word of entry e of sensor s at address {s, e}
     - read on even cycles, write on odd cycles
   * - ``u_meta_ram`` (M1)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - the metadata word, addressed as M0
     - as M0

A two-port macro is never read and written at one address in one cycle. Filing skips the
bucket that is being read out, and a queued record is read no earlier than the clock edge
after the one that wrote it.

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
   * - Advance of hit times at the input link's full rate
     - up to one bucket (16 ticks) per hit on average. A faster stream makes filing wait for room, and hits are lost at the FIFO.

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
     - as func, with the BIST_EN pin of every macro held at 1
   * - ``shift``
     - 1
     - 1
     - clk at 50 ns clocks every flop through the test clock muxes, tx_clk at 100 ns
   * - ``capture``
     - 1
     - 0
     - as shift, with every flop taking its functional input

The rx_clk and spi_sck domains cross into clk through the Gray-pointer FIFO and through a
level request and acknowledge with held data. Every crossing is bounded by the smaller of
its two clock periods, so both pointer buses are bounded by 8.695 ns.

The tx data registers run on clk and load in the cycle in which tx_clk falls, so the data
is centred on the rising edge that the receiver samples: 8.695 ns from launch to that edge,
1.7 ns beyond the 7.0 ns output delay. The hold check against the rising edge that
launches no data is removed by a multicycle exception. The exception is backed by the
testbench, which checks at the tx pins in every run that tx_data and tx_frame change only
where tx_clk falls.

In shift mode the functional D inputs of the scan flops are false paths. The scan flop
takes SCD while SCE is high (next state SCE x SCD + !SCE x D in the kit's Liberty), and
the mode holds scan_en high on every edge, so nothing that arrives at D is captured. Timed
as paths, they would have had hold buffers for the shift clock added to the functional
inputs. The scan shift simulation through all four chains of the final netlist, and its
fault case with the scan enable of one flop tied low, show that the chains take SCD.

The capture mode is the capture cycle of every scan pattern. The rx_clk and spi_sck flops
run on clk there, so each crossing becomes a path that clk launches and captures on two
branches of its tree, and the mode has no exception between the former domains. Setup and
hold are timed at the slow and fast corners, with the tester's port timing of shift mode, and
the layout's last repair rounds fix hold in this mode as well as in shift mode.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Set in
   * - Setup uncertainty
     - 0.25 ns on every clock
     - constraints/margins.sdc
   * - Hold uncertainty
     - 0.05 ns on every clock
     - constraints/margins.sdc
   * - On-chip variation
     - early 0.95, late 1.05 on every delay
     - constraints/margins.sdc
   * - Repair targets after the tree and at global routing
     - setup 0.05 ns, hold 0.1 ns
     - flow/config.mk
   * - Repair targets of the routed ECO
     - setup 0 ns, hold 0.05 ns
     - flow/eco.tcl
   * - SRAM clock lead
     - 0.4 ns ahead of the partner registers, at most 0.45 ns on the routed layout
     - flow/clock_finish.tcl, flow/sram_trim.tcl
   * - Output link
     - 1.7 ns beyond the 7.0 ns output delay
     - the tx launch edge above

The hold repair target is larger than the hold uncertainty, because hold into the SRAM
pins needs more. The SRAM clock lead is derived under Clock tree.

Clock tree
----------

The clk tree is built after placement with leaf clusters of at most eight sinks, the cells'
fanout limit, within 200 um. At 60 um (releases 1.0 to 1.1) a leaf held 3.3 sinks on average
and the tree 2,756 cells; at 200 um the tree stage built 1,440 with the same hold cost
(:doc:`../runs/records/power-01`). No buffer distance is set. At 100 um the tree grew to 44
levels and 3.3 to 4.0 ns of latency, against 12 levels and 1.9 to 2.6 ns when the tree
builder spaces its own repeaters. The tree's cells are named, buffers and inverters of every
size (``CTS_BUF_LIST``). Left to choose, the tree builder kept to buffers alone once the SPI
target was placed under its pads, and every clk sink came 0.3 to 0.4 ns later, which cost
hold cells through the derates on the branches that launch and capture do not share
(:doc:`../runs/records/route-07`).

The clock pins of the SRAMs are taken off the clk net before the tree is built, because
the tree builder would put them on a separate tree, clocked well before the registers that
talk to them. After the tree, the clock pins of each SRAM get a buffer for that SRAM alone
(sg13g2_buf_4), hung on a rising net of the ungated clk tree that drives fewer than eight
loads, so that the SRAM clocks 0.4 ns ahead of the mean arrival of its partner registers,
which are the registers that launch into it or capture from it within four cells. The
buffer's stage, with its wire to the SRAM pins and the load that it adds to the tree net,
takes 0.17 to 0.30 ns, so a net chosen from a nominal stage delay missed the lead by up to
0.6 ns. Each SRAM therefore tries the eight tree nets nearest to its target in turn (1 ps of
arrival weighing as much as 3 um of wire), measures its lead on estimated wires, and keeps
the net that comes closest. A lead over 0.44 ns counts as a miss, because the routed SRAM
clock pins must stay within 500 ps of the mean of their group, which a lead of 0.5 ns broke
by up to 64 ps in run full-04. A second pass redoes each SRAM whose net later took another.
In run full-07 (release 1.0.2) two SRAMs aimed at 0.39 to 0.40 ns on placed wires came out
0.51 and 0.52 ns ahead after routing, and the skew bar was missed. Routing moves each SRAM's
lead by a different amount (0.00 to 0.13 ns in that layout), so the functional ECO now trims
it on the routed layout (flow/sram_trim.tcl): it reads each SRAM's lead on the extracted
wires and puts sg13g2_buf_1 stages, at most three, ahead of the SRAM's clock buffer until
the lead is within 0.45 ns, which leaves room for the 0.03 ns that the sign-off's
extraction added in full-07. The trimmed nets are rerouted with the ECO's other changes. In
release 1.0.3 (run full-09) it put one stage ahead of queue_ram_0, sorter_ram_0,
sorter_ram_3 and sums_ram, whose leads of 0.455 to 0.492 ns became 0.351 to 0.388 ns, and
every SRAM ended within 0.450 ns on the flow's extraction and within 0.468 ns of its group's
mean with the sign-off's. Hold cells on SRAM inputs rose from 329 to 344 against release
1.0.2, whose routed layout ahead of the ECO is the same, as the four SRAMs now clock later.

The lead is most of the hold time of the SRAM itself, about 0.3 ns at the fast corner and
0.5 to 0.9 ns at the slow one. An SRAM clocked ahead of the registers that write it leaves
their data that much longer to stay, and the read paths, the worst setup paths without the
lead, gain it as setup margin. Against the same flow with no lead, the lead saves 285 hold
cells on the SRAM inputs (306 against 591) and gives the read paths 0.28 ns more setup slack
at the slow corner (+0.867 against +0.588 ns, runs route-10 and route-11).

The rx_clk and spi_sck sources and the outputs of the test clock muxes have too few
registers for a tree, so each of them that drives registers directly gets a root buffer
(sg13g2_buf_8). The divided tx_clk reaches its pad from the divider flop through one
sg13g2_buf_8, as the tx data leave their pad registers.

The clk trunk runs from the pad through every buffer that all clk sinks still lie behind.
It is routed on a rule of twice the minimum width and twice the minimum spacing on Metal1
to Metal5. The timing repair runs on the built tree with the mode's constraints read again
and every clock propagated.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Value
   * - clk latency, largest
     - 1.53 ns (sign-off figure clock_latency_ns, run full-05)
   * - clk skew
     - 0.767 ns as the sign-off reports it over every clk sink; the registers of the register tree spread over about 0.25 ns (``scripts/clock_arrivals.tcl``)
   * - SRAM clock pins from their group mean, worst
     - 0.385 ns (u_sorter_ram_0, run full-05), limit the larger of 3% of the period and 500 ps
   * - Trunk nets and their width
     - 3 nets, at least 0.400 um on every segment against a 0.200 um minimum (run full-05)

Clock gating and power (release 1.2)
------------------------------------

Release 1.2 keeps release 1.1's function and cuts the core's power, all but the pads, by at
least 15% at the typical corner over the peak workload: from 42.957 mW to at most 36.513 mW,
so ``power_mw`` at most 68.591 mW with the pads' 32.078 mW. The breakdown of release 1.1
(:doc:`../runs/records/power-01`) sets the levers:

.. list-table::
   :header-rows: 1

   * - Lever
     - Breakdown
     - Expected saving
     - Risk
   * - Clock gates on the registers that have none and whose load is rare
     - registers' clock pins 15.8 mW; 3,689 of 6,945 registers ungated (cluster engine, CSR
       block, link FIFO, table manager, centroid unit, output queue, links), most of them
       holding their value through the window
     - about 4.9 mW of clock pins (2.4 uW for each register-cycle saved) and about 1.2 mW of the
       tree below the gates, which is quiet while they are closed
     - an enable that misses an update (a reset, soft reset, SPI write, clear or BIST step); scan
       shift through a closed gate; the skew and hold of more gated branches
   * - Skip the 64x64 SRAM writes that the next write to the same address overwrites
     - the two 64x64 SRAMs 8.45 mW, enabled in 88% of cycles; 17% of their writes are
       overwritten before any read uses them (the read takes the bypass)
     - about 0.7 mW
     - the new enable's timing into the macro (it must stay a registered signal), and a soft
       reset between the two writes
   * - Leaf clusters of 200 um in the clk tree
     - 2,756 tree cells at 60 um, 3.3 sinks a leaf
     - about 1,300 tree cells, and little power (7.80 against 7.75 mW at the tree stage)
     - port and SRAM clock skew, hold

Left out, because the breakdown does not support them: isolating the banks' compare inputs
between hits (the compare operands are registers that change only with a new hit, and the
banks' logic draws about 0.5 mW each), removing placement repair buffers at their cause
(1.97 mW in all, 1.2 mW of it on high-fanout nets inside units, spread over about 1,300
buffers with no dominant net; the 935 on the scan enable tree draw no dynamic power),
suppressing 64x64 SRAM reads (only 2% are unused, and knowing which needs the banks' compare
result, too late for the macro's enable), gating the link receiver and transmitter (their
registers load on 43% to 50% of cycles), and leakage (0.011 mW at typical, 0.052 mW at
slow).

Every new gate is the clock gate wrapper (the kit's sg13g2_slgcp_1) with its test enable on
scan_en, as the banks' and sorter's gates have, so scan shift clocks every flop. A gated group
holds registers that load together. Its enable is their old load condition, or a superset of
it built from registers, and takes in every reset, clear and SPI write that the group's
registers have: core_reset (rst_n through its synchronizer) and the counter clear in the CSR
block, the datapath reset in the output queue's pointers and count. The groups in the cluster
engine, the link FIFO, the table manager and the centroid unit are data registers that have no
reset, as in release 1.1; every valid, phase, merge and control flop stays on the ungated clock
with its reset. Each register keeps its own load condition (its hold path stays), so a gate
that opens more often than its register loads changes nothing. Reading a register over SPI
needs no clock, so a counter reads the same with its gate closed. The tree builder builds the
clk tree through the test clock muxes and the gates, so every gated net, the link FIFO's
words on rx_clk among them, gets its own subtree with leaves of at most eight sinks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers (flops)
     - Enable
     - Duty at the peak
   * - CSR block
     - ``u_access_gate``
     - read data, control, window, release delay, idle flush, snapshot (63)
     - core_reset or the synchronized SPI request
     - 0 in the window
   * - CSR block
     - ``g_counter[n]``, n = 1 to 13
     - one event counter each (32 each)
     - core_reset, clear_counters or the counter's increment
     - 0.108 (clusters closed, records sent), 0 for the rest
   * - CSR block
     - ``g_counter[0]``, ``g_split.u_upper_gate``
     - hit counter, bits 7:0 (8) and 31:8 (24)
     - as above; the upper bits on core_reset, clear_counters or a carry out of the low byte
     - 0.435 and 0.002
   * - Link FIFO (rx_clk)
     - ``g_word[i]``, i = 0 to 7
     - storage word i (56 each)
     - the write of word i
     - 0.063 of rx_clk cycles each
   * - Link FIFO
     - ``u_read_hit_gate``
     - read hit register (48)
     - pop
     - 0.435
   * - Cluster engine
     - ``u_release_gate``, ``u_probe_gate``
     - E0 and E1 hit fields (49 each)
     - the release handshake; the probe load
     - 0.435
   * - Cluster engine
     - ``u_decision_gate``
     - survivor index and issued tag (20)
     - read phase with a hit in E1 (a superset of the old loads, from registers)
     - 0.436
   * - Cluster engine
     - ``u_e2_gate``, ``u_e3_gate``
     - E2 addresses and fields (58); E3 close fields (90)
     - read phase; write phase
     - 0.5
   * - Cluster engine
     - ``u_read_data_gate``, ``u_write_gate``
     - SRAM read data (115); SRAM write address and data (134)
     - write phase with a read in E2; read phase with a write in E3
     - 0.434, 0.435
   * - Table manager
     - ``handoff[i]``, i = 0 to 2
     - hand-off queue entry i (107 each)
     - land or advance of entry i
     - 0.108, 0.020, 0.004
   * - Cluster bank
     - ``u_order_gate``, ``u_compare_gate``
     - age order of the last times (28); compare results (16)
     - a write to the bank's entries; the bank's hit in E1
     - 0.046 and 0.10 over the workload run
   * - Centroid unit
     - ``u_close_gate``, ``u_load_gate``, ``u_rec_gate``
     - closed cluster (107), divider operands (93), record (64)
     - take, load, finish
     - 0.108
   * - Output queue
     - ``u_prefetch_gate``, ``u_write_gate``, ``u_read_gate``, ``u_count_gate``
     - prefetched record (64), write pointer (9), read pointer (9), count (10)
     - read arrive; reset or write; reset or read; reset, write or read issue
     - 0.108 to 0.203

The 64x64 SRAMs' write phase enable is a register, ``wr_store``, loaded in the read phase with
the E3 write unless the next slot writes the same address; the write data stay in the bypass
register for the read between the two writes. A datapath soft reset that cancels the second
write also clears the banks, so the entry that was not written is never read again.

``make gate-duty`` runs the bench's workload with a counter bound into every clock gate and
fails if any enable is high in more of the cycles than ``tests/gate_duty/bounds.tsv`` allows,
so an enable stuck high, which changes no output, is caught outside the bench;
``make gate-duty-bad`` shows it failing on a copy with one enable tied high.

Resets
------

All resets are synchronous, so clk and rx_clk must run while rst_n is low. The only
asynchronous clear is spi_cs_n on the SPI frame logic, which is timed by recovery and
removal against spi_sck and held inactive in test mode.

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

The event counters are kept through a datapath soft reset, but the datapath's own
counts stop after its first clk cycle. Their increment pulses come from registers that the
reset clears, or from a register and a ready, so a pulse in the first cycle of the reset
carries an event of that cycle or of the cycle before it and is the last one counted, and
none follows until the second cycle after the reset is cleared. A merge step in the
reset's first cycle is lost with its entries, since the engine's E2 controls are cleared
by the reset, and is not counted. The link FIFO's counts and RECORDS_SENT go on, as
:doc:`interface` lists for each counter.

Memory BIST
-----------

A BIST start is accepted only while the link and datapath soft resets are both asserted,
so every functional memory enable is low, and a refused start is reported. The BIST then
tests the six 512x32 macros together and then both 64x64 macros with March C- at the full
clk rate through the macros' BIST ports. March C- takes ten operations per address, so the
whole test lasts about 5,770 clk cycles (50.2 us). BIST_MEN stays low for one cycle on
each side of every BIST_EN edge, as the macros' datasheet requires. The result gives done
and fail per macro.

Floorplan
---------

The die consists of 140 um of seal ring and bond pads, 180 um of pads and a 40 um ring gap
on each side of the core. The core is an L whose south-east notch, one third of its width
and height, carries no cell and no wire or grid shape, and stays clear for the analog
group's temperature sensor and reference. Only fill enters the notch. Every macro keeps a
halo of 10 um on each side, because the platform's default of 40 um would take most of
each channel.

The plan sized the core from an estimate of the cell area.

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

The six 512x32 macros (685.49 x 219.77 um) stand in a column at the west side, S0 to S3,
Q1 and Q0 from south to north, in facing pairs whose pin edges are 120 um apart. The backs
of neighbouring pairs stand 1.8 um apart and do not abut. The macros' NWell reaches their
back edges, so abutted backs broke the kit's M2.b and NW.b rules in the merged GDS, and a
gap of 0.62 um left a PWell strip narrower than the 1.8 um that NW.b1 requires between
NWells of different nets. Metal1 to Metal4 are blocked in both gaps, because the macros' drawn metal
lies closer to their edges than their obstructions. The sorter and queue logic lies in the
three channels between the pin edges. The 64x64 macros M1 and M0 (784.48 x 64.36 um)
stand flush with the east edge of the core and face each other across the bank field,
which holds the banks, the cluster engine and the table manager. The release buffer and
E0 copies lie in the lower arm, west of the notch. The north strip holds the clock root,
the SPI target, the registers and the BIST.

The SPI target is placed in a region under its four pads, from the west edge of the spi_sck
pad to the east edge of the spi_miso pad and 150 um into the core (flow/place.tcl). Its
frame flops are cleared asynchronously by spi_cs_n through the frame clear gate, because
spi_sck stops between frames, and no timing check sees a glitch on that net. Every input
pad whose signal reaches a set or reset pin without a register between, spi_cs_n and
test_mode, therefore drives a buf_16 on the row under the pad, fixed and kept, with the
pad's own net kept too, so that no weaker buffer goes ahead of it. Every net from such a
pad to its clear pins has a routing rule of double spacing, which is given again after
each repair that may add cells on the tree (flow/async_clears.tcl). The tree from the
spi_cs_n buffer to the 23 clear pins spans about 150 um.

Spare cells for metal-only changes are added after global placement (flow/spare_cells.tcl):
65 groups of three inverters, two NAND2, two NOR2, a mux, an a21o, an a22oi and a scan flop
at the drive strengths that the design uses most, with their inputs on tie cells and their
outputs open, 975 cells and 11,676 um2 in all, 1.6% of the standard-cell area. They stand on
a lattice of 230 um over the rows and of 115 um over the placed logic of the banks and the
sorter, clear of the notch, the macros and their halos. The gates and tie cells are
dont_touch. The spare flops hang on the clk tree, so that the tree balances them and a
change finds them clocked, with data, scan input and enable tied low and reset tied high,
and they are on no scan chain. Hung on the nearest leaf after the tree instead, four far
spares broke the 150 ps clock slew limit at the typical corner (:doc:`../runs/records/full-07`). :doc:`integration` lists every spare and its place.

The macros are placed by flow/floorplan.tcl. The positions are the lower left corners of
the macros on the die, in um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Position
     - Pins face
   * - S0
     - ``u_sorter_ram_0``
     - MX
     - 410.00, 362.88
     - north
   * - S1
     - ``u_sorter_ram_1``
     - R0
     - 410.00, 702.65
     - south
   * - S2
     - ``u_sorter_ram_2``
     - MX
     - 410.00, 924.22
     - north
   * - S3
     - ``u_sorter_ram_3``
     - R0
     - 410.00, 1,263.99
     - south
   * - Q1
     - ``u_queue_ram_1``
     - MX
     - 410.00, 1,485.56
     - north
   * - Q0
     - ``u_queue_ram_0``
     - R0
     - 410.00, 1,825.33
     - south
   * - M1
     - ``u_meta_ram``
     - MX
     - 1,195.52, 975.52
     - north
   * - M0
     - ``u_sums_ram``
     - R0
     - 1,195.52, 1,742.88
     - south

The sizes below follow from the scripts. Rows are 3.78 um high on a grid from the die's
origin, so the core holds 470 rows from y = 362.88 to 2,139.48 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Core
     - flow/die.tcl, at 360 um from the die's south-west corner
     - 1,620 x 1,780 um, with 1,776.6 um of rows
   * - Notch
     - two thirds of the core width to the east edge, one third of the row height from the south edge
     - 540.00 x 592.20 um, from (1,440.00, 362.88) to (1,980.00, 955.08)
   * - Macro column
     - 6 x 219.77 + 3 x 120 + 2 x 1.8 um, 50 um from the west edge
     - 685.49 x 1,682.22 um
   * - Channels
     - 120 um between pin edges less two halos
     - three, each with 100 um of rows over the column width
   * - West strip
     - 50 um to the column less its halo
     - 40 um of rows
   * - North strip
     - rows above the halos of Q0 and M0
     - 86.74 um of rows over the column, 322.24 um over M0
   * - Bank field
     - 703 um between the pin edges of M1 and M0, less two halos
     - 683 um of rows
   * - Lower arm
     - from the column's halo to the notch
     - 334.51 um wide

The free area of each region is the area of its rows outside halos and the notch. The
placed figures come from the utilization script on the final layout of run full-03.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area
     - Planned cells
     - Placed cells
     - Utilization
   * - West strip
     - 0.075 mm2
     - 2,700
     - 1,599
     - 44.1%
   * - Channels
     - 0.205 mm2
     - 6,500
     - 6,635
     - 56.8%
   * - Bank field and lower arm
     - 0.791 mm2
     - 18,000
     - 24,534
     - 55.9%
   * - North strip
     - 0.339 mm2
     - 4,600
     - 8,590
     - 44.2%
   * - Free core
     - 1.416 mm2
     - 31,800
     - 41,906
     - 53.2%, target 54%

The input link uses the west edge (18 pads) and the west half of the north edge (8 pads),
with rx_clk in the middle of its group. The output link uses the east edge with tx_clk in
the middle. Clock, reset, SPI and test pins are on the north edge's east half. The 22
supply pads are spread with at least one core VDD and one core VSS per side, and an I/O
filler stands beside every supply pad. Of the 18 output pads on the east edge, tx_data[0]
to tx_data[2] face the notch and are reached through the ring gap on Metal2 to Metal5. The
others face the core above it.

Power grid
----------

The grid has Metal1 followpins, TopMetal1 and TopMetal2 straps with stacked vias, and
Metal5 stripes across each SRAM's Metal4 supply pins tied up to TopMetal1. A TopMetal1 and
TopMetal2 ring in the ring gap joins the twelve core supply pads. Signals are routed on
Metal2 to Metal5. The sizes are set in flow/pdn.tcl.

.. list-table::
   :header-rows: 1

   * - Shapes
     - Layers
     - Width
     - Pitch and place
   * - Rails
     - Metal1, on every row
     - 0.44 um
     - the cell rows
   * - Straps
     - TopMetal1 and TopMetal2
     - 3.0 um
     - 100 um, the first 25 um from the core edge, extended to the ring
   * - Core ring
     - TopMetal1 and TopMetal2
     - 12 um per net, 6 um apart
     - 6 um outside the core, so 36 um of the 40 um ring gap
   * - SRAM stripes
     - Metal5 over each macro
     - 3.0 um
     - 20 um, the first 5 um from the macro edge

The two ring lines stand 6 um apart because the kit recommends 5 um of space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR), and the ring's
TopMetal2 sides run side by side for about 1,660 um. The floorplan still builds them 4 um
apart, as release 1.2 was placed, because the placer reads the whole grid and any change to it
moves every cell. After the routed ECO, flow/top_grid.tcl rebuilds the grid with the final
spacing and fails unless every supply shape below TopMetal1 and every supply port comes back
unchanged, so only TopMetal1, TopVia2 and TopMetal2 differ from release 1.2's layout.
``make check-topmetal2-space`` measures the rule on the final GDS, since the kit's deck does
not report such a pair.

The straps were first 6 um wide. Drop and current density left a wide margin at that
width, so they were narrowed to 3 um. Under the derated limits below, a 3 um TopMetal1
strap may carry up to 22.5 mA and a 12 um ring wire up to 90 mA.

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
with the output link streaming.

.. list-table::
   :header-rows: 1

   * - Figure at the peak workload
     - Value
   * - Power
     - 74.6 mW at the typical corner over 25,981 to 72,078 ns of the workload run (pads 32.1 mW, macros 10.2 mW, clock 7.4 mW), run full-05
   * - Static drop, VDD and VSS
     - 0.638% (7.66 mV), 0.499% (5.99 mV), limit 1.6%
   * - Worst segment against its derated limit
     - a Metal1 rail at 51.4% at 1.25 times the current; straps, vias, ring and pad connections at most 18.5% (TopVia2), run full-05

Fill
----

The whole die is filled, the notch included, with dummy fill only on the kit's fill
datatypes (flow/seal_and_fill.py, run by flow/flow.mk on the merged GDS after the kit's
seal ring is added).

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill
   * - Activ and GatPoly
     - tiles of 5.0 x 3.4 um shapes, Activ and GatPoly paired first and GatPoly alone after, then GatPoly bars of 5.0 x 1.4 um, all 1.1 um apart and kept off every cell with front-end layers by the kit's fill spacings
   * - Metal1 to Metal5
     - square tiles of 3.0 um at 0.6 um spacing, then 1.0 um tiles at 0.42 um (the kit's minimum filler width and spacing) in the gaps between routes, off the macros, pads and bond pads
   * - TopMetal1 and TopMetal2
     - the kit's filler script

The 3.0 um tiles stand 0.6 um apart, so that the density over open ground stays under
the 75% window limit. The kit's filler script, which filled Metal1 to Metal5 before,
steps over the gaps between routes and left some 800 um windows over the bank field below
25%. The 1.0 um tiles fill those gaps.

Test
----

Every flop is swapped for its scan twin (sg13g2_sdfrbpq) at the floorplan stage. Four scan
chains, balanced to within one flop, are stitched by location after global placement, and
stitched again once the clock tree is built (flow/scan_reorder.tcl). The second time each
chain keeps its band of rows, finishes the leaf group of the tree that it is in, and then
takes the flop that costs least in wire and in later capture clock, 1 ps of later clock
weighing as much as 3 um of wire. A shift hop from an early-clocked flop into a later one
needs hold cells, and before the second stitch such hops put 256 hold cells on scan data
(run full-06).
Chain n starts at the rx_data[n] pad and ends on the register that drives the tx_data[n]
pad, so no scan-out mux lies on the output path. The falling-edge flops (the SPI read
shift register) stand at the heads of the chains. Clock gates are sg13g2_slgcp_1 with their
test enable on scan_en. Test clock muxes put the rx_clk and spi_sck flops on clk in test
mode.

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

Release 1.2's clock gates replace the load multiplexers of the registers behind them, and
each bank adds the age order of its last times (28 pair flops, eight compares of the written
time and their 16 result flops). Synthesis at N = 8 gives 33,672 cells: cluster_bank 4,151
to 4,180 each (16,655 in all), time_sorter 3,629, cluster_engine 3,022, csr_block 2,685,
table_manager 2,625, mbist 1,530, centroid_unit 1,201, link_fifo 1,065, pads and top-level
logic 383, and out_queue, link_tx, link_rx and spi_target 217, 300, 195 and 165. The age
order grows with N x (N - 1) / 2, so N = 8 stays the nearest to 32,000 cells.

Outline
-------

The first outline (core 1,600 x 1,780 um) came from an estimated cell area of 0.74 mm2.
After routing, the standard cells took 0.763 mm2 (42,186 cells with scan flops, the clock
trees and the repair buffers, without fill), which is 55.1% of the 1.385 mm2 of free core.
The outline follows from that measured area as below. The height stays fixed by the west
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

On this outline the free core is 1.416 mm2, and the standard cells of the final layout
take 0.752 mm2 (41,900 placed cells, run full-05). The utilization by region is given under
Floorplan.

RTL freeze
----------

The RTL is frozen at commit 81c1faf, after the first routed runs and the first complete
sign-off run called for no further change. The frozen RTL passes every testbench run, the
coverage and mutant bars, and the equivalence and RTL checks of the sign-off command
against the routed netlist.

A change asked for as an ECO is made as a patch under eco/ on a copy, so that the frozen
RTL still rebuilds its database. Release 1.1's patches were so made (commit 7ff1f14) and
are folded into the source of release 1.2, an all-layer respin. A closure fix that has a reason from a report, a review or
a failing test changes the RTL itself. Its reason is given in the commit message and in the
run record.
