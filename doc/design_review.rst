Hakodate-CLU design review
==========================

The plan was reviewed before design work by reviewers who had taken no part in it and who
had only the requirements and the plan. Each finding below was shown with a failing case.
The plan was changed for every finding, and the change is part of :doc:`specification`.
A second review of the plan added the cases SR-1 to SR-6. Findings made later, by the
protocol models or during implementation, follow as LF rows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Two equal four-hit clusters on sensors 0 and 2 in one bucket gave identical records, so the host could not tell the sensors apart.
     - The record carries the sensor. Clusters hold at most 31 hits, so the charge fits 15 bits and the size 5.
     - bench run ``directed``: equal clusters on two sensors, every record field compared
   * - DR-02
     - serious
     - The hit count lived only in M1 and was seen in E3. A hit two cycles behind matched a full entry again and wrapped its size, and a 40 + 30 merge overflowed after the second entry was freed.
     - The count is kept in the bank flops and updated in E2, a full entry never matches, a merge past 31 hits is not made, and a close reads no earlier than the slot after the last write.
     - pipeline model; bench run ``directed``: a 40-hit track and a 20 + 20 merge
   * - DR-03
     - serious
     - The SPI toggle handshake had no reset shared by both clocks, so rst_n alone replayed the last write and an aborted read passed its acknowledge to the next frame.
     - A level request cleared by spi_cs_n, taken on its synchronized rising edge, an acknowledge level reset by rst_n, and a last-seen flop that follows the request during reset.
     - bench run ``spi``: rst_n between frames, mid-frame and during a read, an aborted read then a read
   * - DR-04
     - serious
     - With the oldest bucket at tick 1,600 a hit at 2,200 was filed 512 ticks early, and after the 20-bit wrap every hit read as late.
     - Hits are classified by (t - R) mod 2^20 as filed, late or a jump.
     - sorter model; bench run ``window``: gaps of 600, 2^19 + 100 and 2^20 - 100 ticks and the wrap
   * - DR-05
     - serious
     - A BIST start during traffic raised BIST_EN with the functional MEN pins high and left March data in the datapath, which then left on tx_data.
     - BIST starts only while both soft resets are asserted, a refused start is reported, and BIST_MEN is low for a cycle on each side of every BIST_EN edge.
     - bench run ``bist``; the final-netlist BIST simulation
   * - DR-06
     - serious
     - No position for the two 784 um macros fitted in a 1,315 um core beside the sorter column and the queue pair.
     - A to-scale west macro column in facing pairs, M1 and M0 facing across the bank field, and a core of about 1,600 x 1,780 um.
     - the floorplan script and the floorplan check
   * - DR-07
     - serious
     - The logic was 54% dense over the core but about 90% where the banks, engine and centroid unit sat.
     - Zones are sized from their units and the specification has a utilization table by region.
     - the utilization script by region on each placement
   * - DR-08
     - moderate
     - When hits stop, nothing advances the release time, so the last buckets and clusters stay inside the chip.
     - A flush by register command or after a set idle time.
     - every bench run ends with an idle flush and checks that no hit is lost
   * - DR-09
     - moderate
     - The datapath soft reset left the table manager, engine and FIFO read side running, so a cluster from before the reset came out after it.
     - The datapath reset covers every unit from the FIFO read side to the transmitter, which finishes its record.
     - bench run ``resets``: datapath reset in mid-traffic with closes pending, and an access in the first cycle after it
   * - DR-10
     - minor
     - A read answered two spi_sck edges late lost two bits after the address.
     - Eight turnaround bits, 16-bit registers, and 32-bit counters read in halves from a snapshot.
     - bench run ``spi``: every register read at 12.5 MHz
   * - DR-11
     - minor
     - A bound of the destination period let the read pointer take 10 ns against its 8.695 ns source period.
     - Every crossing is bounded by the smaller of its two periods.
     - constraints; sign-off sdc and constrained checks
   * - DR-12
     - minor
     - The spi_cs_n clear held the SPI flops at zero in shift, so chains through them shifted zeros.
     - The clear is inactive in test mode.
     - the scan shift simulation with spi_cs_n high
   * - DR-13
     - minor
     - The input pad's falling arc was not booked.
     - Both arcs and a 0.5 ns board transition are in the budget.
     - sign-off timing at slow and fast
   * - DR-14
     - minor
     - The SRAM address setup credit was the best case, and the pins need hold padding.
     - About -0.4 ns of setup credit and the hold padding are booked in the E1 cycle.
     - placed timing at slow with the E1 path reported
   * - DR-15
     - minor
     - The platform's default macro halo of 40 um would take most of each channel.
     - A 10 um halo.
     - the floorplan check
   * - SR-1
     - serious
     - After an idle flush, the hits 1603, 1597, 1598 and 1601 of one cluster set R = 1600 and dropped 1597 and 1598 as late.
     - The first hit after a reset or flush sets R to its bucket less the release delay.
     - bench run ``window``
   * - SR-2
     - serious
     - A hit 600 ticks late (d = 2^20 - 600) was taken as a jump, which released every bucket early and split every open cluster.
     - d of 2^19 or more is late, and only 512 to 2^19 - 1 is a jump.
     - sorter model; bench run ``window``
   * - SR-3
     - serious
     - Filing stalled during a jump while the sorter released 200 held hits, so about 166 hits were lost at the eight-hit FIFO.
     - A jump or flush moves the active buckets into a drain region that is released ahead of the new window while filing goes on, and hits lost at the FIFO are counted.
     - sorter model; bench run ``window``: a jump with hits held
   * - SR-4
     - serious
     - Hits 107 and then 103 of one cluster, in one bucket, were split because 103 - 107 read as 2^20 - 4.
     - The time match is the signed difference within plus or minus W, last time is the latest and first time the earliest.
     - pipeline model; bench run ``directed``: hits out of order in a bucket
   * - SR-5
     - moderate
     - Empty buckets moved the release time ahead of a hit still in the release buffer, which closed its cluster early and gave two records.
     - The release time is the bucket start of the last hit issued to E1.
     - bench run ``directed``: a matching hit behind ten empty buckets
   * - SR-6
     - moderate
     - A full output queue or a busy centroid unit had no rule, and back-pressure made the sorter see false jumps.
     - A record that finds the queue full is dropped and counted, issue stalls while the centroid unit is busy, and out-of-window hits are dropped as window overflow while the oldest bucket waits.
     - bench run ``backpressure``
   * - LF-1
     - serious
     - Sorter model: a flush while a drained bucket was being read out counted that bucket as released, so the marker could pass its last hits.
     - The marker waits until no readout is in progress, and no release starts while a marker is due.
     - sorter model (make model-fault breaks this rule and fails)
   * - LF-2
     - serious
     - Sorter model: a second flush before the first marker restarted the drain count, so two flush intervals shared one marker and time stepped back inside an interval.
     - A flush waits until the earlier marker has left.
     - sorter model; no bench run sends a second flush before the first marker has left
   * - LF-3
     - serious
     - Sorter model: a hit held for room across an idle flush was filed afterwards without arming the next idle flush, so it stayed in the sorter.
     - Only a filed hit arms the idle flush.
     - sorter model
   * - LF-4
     - serious
     - Pipeline model: a hit after a flush marker matched an entry that the marker had marked for close while the close path was busy.
     - After a marker no hit is issued until every open entry has been read out.
     - pipeline model; no bench run targets a busy close path at the marker
   * - LF-5
     - moderate
     - A real time jump while the oldest bucket waits for the release path is dropped as window overflow, and so is every later hit until the window has caught up.
     - None. The drop is counted, and the rule keeps back-pressure from causing false jumps (SR-6).
     - bench run ``sorter``: window overflow while the release waits
   * - LF-6
     - moderate
     - After a jump with a release delay of two or more buckets, the new window can start inside the times of the drained buckets, so released times step back by up to the delay.
     - None yet. It can only split a cluster that straddles the jump.
     - not covered; the sorter model runs with a delay of one bucket
   * - LF-7
     - moderate
     - Placement: the oldest-entry compare of a full bank missed the clock by 1.47 ns, through the bank read mux and a 20-bit compare.
     - The scanned time is registered before the compare.
     - placed timing at the slow corner
   * - LF-8
     - moderate
     - Placement: a scan-out mux and a repair buffer added about 1.1 ns to tx_data[3:0] only, against 1.7 ns of forwarded-clock margin.
     - Each chain ends on a tx_data output register, so no mux is needed.
     - routed timing at slow and fast; the scan shift simulation
   * - LF-9
     - moderate
     - Sign-off DRC: the 800 um density windows that overlap the notch reach 15 to 21% of Activ and metal against 25%, because the notch is kept free of every fill, and a few Metal2 to Metal5 windows over the bank field fall short too.
     - None yet. Filling the notch would break the analog keep-out; the choice is open.
     - sign-off drc (open)
   * - LF-10
     - minor
     - The kit's deck finds M2.b and NW.b where the backs of two 512x32 macros abut, because the macros' tap rows end 0.03 um inside their edges. Sign-off does not count markers inside macros.
     - None yet. A gap of 0.62 um between the backs would clear them.
     - the kit's DRC deck run on the final GDS

