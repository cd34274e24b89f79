Hakodate-CLU design review
==========================

The plan was reviewed before design work by reviewers who had taken no part in it and who
had only the requirements and the plan. Each finding below was shown with a failing case.
The plan was changed for every finding, and the change is part of :doc:`specification`.
A second review of the plan added the cases SR-1 to SR-6. Findings made later, by the
protocol models or during implementation, follow as LF rows. The RV rows come from reading the
layout and the sign-off configuration of run full-02; RV-9 to RV-13 from reading release 1.0
as a block hand-off, and RV-14 to RV-17 from reading release 1.0.1 the same way. RV-18 to RV-23
come from a review of release 1.1's jump rule by a reviewer who had only the specification and
the rule, RV-24 from running the bench on the patched RTL, and RV-25 from the kit deck's small
cases. RV-26 to RV-33 come from a review of release 1.2's power plan (the section Clock gating
and power of :doc:`specification`) by a reviewer who had only the requirements and the plan,
and RV-34 from stuck-at trials on the new enables during the RTL change. RV-35 to RV-37 are
faults found in release 1.2 ahead of its sign-off, by traffic with full banks, by reading the
modes against the requirements and by reading the sign-off target. RV-38 and RV-39 were found
in release 1.2 after its sign-off: a recommended rule of the kit that the kit's deck does not
report, and a one-line fault of the time sorter that no bench run caught.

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
     - After a jump, the new window starts at T - delay, which with a delay of 17 buckets or more can lie inside the times of the buckets that the jump drained, so a hit filed there is released after them, up to 2 x delay - 32 buckets back. With a delay of 20, a first hit in bucket 0x1000, a jump to 0x100c and a hit in 0x0ffb, release 1.0.3 sends the 0x0ffb record after the 0x1000 one and counts no late drop. Release 1.0.3 still has this fault.
     - Release 1.1: at a jump R = T - min(delay, 31 - delay), so the new window starts after the last drained bucket, and a hit before it is late and counted. Up to a delay of 15 nothing changes. A metal-only change on the spares (doc/integration.rst, Release 1.1).
     - ``make model-jump`` (``make eco-model`` at 7ff1f14; 4 buckets with a delay of 3 and 3 buckets with a delay of 2: the old rule steps back, the new one does not; with 4 buckets and a delay of 2 neither does, because the fault needs a delay above half the window); bench run ``jump_margin``, which fails on release 1.0.3's RTL (``make eco-case-frozen``); run full-10
   * - LF-7
     - moderate
     - Placement: the oldest-entry compare of a full bank missed the clock by 1.47 ns, through the bank read mux and a 20-bit compare.
     - Release 1.2: no compare at the decision. Each bank keeps the age order of its last times, one flop per pair, updated with each write (RV-35).
     - placed and routed timing at the slow corner
   * - LF-8
     - moderate
     - Placement: a scan-out mux and a repair buffer added about 1.1 ns to tx_data[3:0] only, against 1.7 ns of forwarded-clock margin.
     - Each chain ends on a tx_data output register, so no mux is needed.
     - routed timing at slow and fast; the scan shift simulation
   * - LF-9
     - moderate
     - Sign-off DRC: the 800 um density windows that overlap the notch reach 15 to 21% of Activ and metal against 25%, because the notch is kept free of every fill, and a few Metal2 to Metal5 windows over the bank field fall short too.
     - The notch is filled with dummy fill like the rest of the die, and the analog merge replaces it (RV-3).
     - sign-off drc, run full-03
   * - LF-10
     - minor
     - The kit's deck finds M2.b and NW.b where the backs of two 512x32 macros abut, because the macros' tap rows end 0.03 um inside their edges. Sign-off does not count markers inside macros.
     - The backs stand 1.8 um apart (RV-4).
     - ``make kit-drc`` on the merged GDS, run full-03
   * - LF-11
     - moderate
     - Release 1.0.2 missed the project's 500 ps SRAM clock skew bar at two SRAMs (sorter_ram_0 0.522 ns, sorter_ram_3 0.513 ns at slow): the tree's hook aims each lead on placed wires, and routing moved these two about 0.12 ns further ahead.
     - The functional ECO reads each lead on the routed, extracted wires and adds buf_1 stages ahead of the SRAM's clock buffer until the lead is within 0.45 ns (flow/sram_trim.tcl). Four SRAMs got one stage each; every SRAM pin is within 0.468 ns at slow with the sign-off's extraction. Hold cells on SRAM inputs rose from 329 to 344.
     - ``make check-port-skew``; runs full-07 (failing), full-08 and full-09
   * - LF-12
     - minor
     - The final-netlist BIST run of release 1.0.2 found two setup violations at spi_read_data[9] that the cell model's timing check names for D or SCD alike, so the check could not tell an allowed scan-input miss from a functional one and failed.
     - A second run puts a probe on the pins of such checks and records their events; a violation is then judged on the pin that moved. Both are SCD events with SCE held low. ``make bist-final-probe-bad`` shows the judgement failing with an event on D or on both pins.
     - ``make bist-final``, ``make bist-final-probe-bad``; runs full-07 (failing), full-09
   * - LF-13
     - minor
     - The clear trees' spacing check read a 0.110 um Metal5 gap between a clear net and a router patch in release 1.0.2, because it extended every special wire's ends by half its width; neither the sign-off drc nor the kit deck marked it.
     - The GDS draws special wires flush at their ends and regular wires with half-width extensions, and the check now reads them so: the gap is 0.420 um, the rule's spacing. A patch at 0.300 um must still fail.
     - ``make check-ndr-spacing``, ``make check-ndr-spacing-bad``; runs full-07 (failing), full-09
   * - RV-1
     - serious
     - Power, static drop and the EM currents were taken over the whole workload run, reset, configuration, release-delay fill, flush burst and drain included. If the steady phase were half the run, the signed-off power would be half the peak, and a segment at 51.5% of its derated limit could reach it at the peak.
     - The power window is bound to steady_from_ns and steady_to_ns, in which the run checks 49.98 hits per us at the link pins and output records every 9.29 clk against 9.20 clk of clusters sent. The window opens a bucket after the first record (25,981 ns, where it had opened at 24,701 ns during the release-delay fill).
     - workload run; ``make bench-fault``; power, ir, ``make check-em`` and ``make ir-report`` of run full-03
   * - RV-2
     - serious
     - cycles_per_hit was read from four-hit records on the output link, which carries one every 8 clk, the core's issue time for four hits, so it could not read below 2.0 and an output backlog could hide lost issue slots.
     - The figure comes from a saturated phase after the power window: two 31-hit clusters a bucket, whose records leave at a fixed delay after issue, read between records 12 and 37 of 50 (775 hits in 1,550 clk, 2.000). With eight-hit clusters closed by lapse the record rate read 2.100 over part of the burst, while a trace showed all 1,200 hits issued in 2,398 clk without a lost slot; those closes wait for a free read slot in any order, so their records measure the close order.
     - workload run; ``make bench-fault`` (a merge slot per cluster reads 2.065 and fails)
   * - RV-3
     - moderate
     - 23 density markers in 800 um windows around the empty notch and over the bank field (11 to 23% against 25%).
     - The whole die is filled, the notch included, with dummy fill on the kit's fill datatypes. Metal1 to Metal5 take own tiles of 3.0 um at 0.6 um and 1.0 um at 0.42 um between the routes. The analog merge removes the fill in the notch box and brings its own.
     - sign-off drc of run full-03; ``scripts/density_map.py``: every window 26.6% to 69.1%
   * - RV-4
     - moderate
     - The kit's deck on the merged GDS found M2.b (2,068) and NW.b (8) where the backs of the abutted 512x32 macros meet, which the sign-off's black boxes do not show.
     - The backs of neighbouring pairs stand 1.8 um apart, Metal1 to Metal4 blocked in the gap. A first gap of 0.62 um cleared M2.b and NW.b but left a PWell strip under the 1.8 um of NW.b1 (264 markers in run full-03). Markers inside the kit's own cells are listed in :doc:`integration`.
     - sign-off drc and ``make kit-drc`` of run full-04
   * - RV-5
     - moderate
     - 186 shift-mode hold cells sat on input port paths that function uses too, and took rx setup down to about +0.9 ns.
     - The scan flops' D inputs are false paths in shift mode, since SCE high selects SCD (the kit's Liberty gives SCE*SCD + !SCE*D) and the mode holds scan_en high. Shift hold is met before the ECO and it adds no shift cell. Cell growth from 33,517 synthesized to the placed count is listed by class in run full-03, and SRAM input hold cells, the largest hold class, are cut at their cause (RV-6).
     - shift timing of run full-03; ``make scan-sim`` through the four chains and ``make scan-sim-fault`` (a flop with SCE tied low breaks its chain)
   * - RV-6
     - moderate
     - clk skew of 0.743 ns over 1.88 ns of latency at the slow corner. The SRAMs were clocked late, on leaves hung at their partners' mean arrival, and their slow-corner hold time of 0.5 to 0.9 ns put 562 hold cells on their inputs, while their read paths into mbist and the sorter were the worst setup paths.
     - Each SRAM is clocked ahead of its partner registers. With a lead of 0.5 ns the hold cells of the tree and global-route repairs fell from 803 to 467, and those on SRAM inputs from 562 to 306 (run full-03), but three SRAM clock pins stood up to 564 ps from their group's mean against the 500 ps of the skew check (full-04), so the lead is 0.4 ns. The register sinks spread over 0.24 ns; the early sinks are the gated branches and the spi_sck and rx_clk domains, which are not timed against clk.
     - ``scripts/clock_arrivals.tcl``, timing and ``make check-port-skew`` of runs full-03 to full-05
   * - RV-7
     - minor
     - One of 30 and four of 20 control mutants survived.
     - Mutant 104 is caught by a new ``cluster`` case. Mutants 15, 93, 105 and 107 cannot change an output under the interface's rules. Mutant 105 takes the clear from e2_read only, which reaches no pin; the wider change of all E2 control flops would count a merge step in the first cycle of a datapath soft reset, and a merge sweep in ``reset_soft`` with an assertion on the RTL's counter pulses catches it in the simulator runs. The sign-off's mutant check still lists 105 as a survivor (see below).
     - mutants of run full-03; ``make counter-rule`` (the ``reset_soft`` run with the assertion) and ``make counter-rule-fault`` (the same run on a copy with the E2 clear removed, which must fail), both in CI
   * - RV-8
     - minor
     - The committed pictures were of an older outline or hidden under the supply grid, and the freeze rule sent every later RTL change to eco/.
     - Pictures of the final layout without the grid are drawn by ``make picture layout_picture``. The freeze rule applies to changes asked for as an ECO, and a closure fix with a reason changes the RTL itself.
     - doc/images; :doc:`specification`, RTL freeze
   * - RV-9
     - serious
     - spi_cs_n clears the SPI frame flops asynchronously through the frame clear gate, and no timing check sees a glitch on that tree. In release 1.0 the pad drove 42 um of Metal2 into a buf_2, and the tree ran about 480 um through inverters, hold cells and buf_1 fan-out buffers with 40 to 60% of their capacitance coupled. The router's repair warned that switching neighbours could move the pad's net by 0.81 of the supply, and, counted with it, the spi_cs_n bond-pad net.
     - Every input pad whose signal reaches a set or reset pin without a register, spi_cs_n and test_mode, drives a fixed, kept buf_16 on the row under the pad, and its short pad net is kept too. The SPI target is placed in a region under its pads, so the tree spans about 150 um. Every net of both trees has a double-spacing rule, given again after each repair. The warning names no core net any more. It still names the spi_cs_n bond-pad net at 0.71 of the supply, a figure that stays with any board driver and with the neighbouring pads moved away, so it stays open in signoff/pending and the integration notes ask the board for a clean, low-impedance driver. The synchronous resets have no set or reset pin; their buffer trees are listed with their coupling.
     - ``make clear-nets``, ``make check-ndr-spacing``, ``make clear-noise-log`` (fails, open), ``make clear-noise-probe``; run full-06
   * - RV-10
     - moderate
     - The layout had no spare cells, so any change after tapeout would need new base layers.
     - 65 spare groups (inverters, NAND2, NOR2, mux, AND-OR gates and a scan flop, with tie cells), 975 cells and 1.6% of the cell area, on a lattice over the rows, twice as dense over the banks and the sorter. Gates are dont_touch, flops hang on the clk tree and on no chain. They are counted in the utilization and listed in the integration notes.
     - ``scripts/cell_growth.py``, ``make utilization``, ``make spare-table``; chain checks of ``make check_floorplan`` and ``make scan-sim``; run full-06
   * - RV-11
     - moderate
     - The kit's full DRC deck had not run to its end on the delivered GDS: its extra rule set was stopped after 110 minutes on an older layout, and the README gave the deck as half an hour.
     - ``make kit-drc`` runs the deck's tables in eight parallel parts and the extra rule set on its own, on one core as the deck runs it, with each rule's line stamped; the summary fails until the extra rules finish. The tables took 1,449 s on the 1.0.1 GDS and found only the 2,048 allowed markers inside the kit's SRAM cell. The extra rules' outcome is in run full-06.
     - ``make kit-drc``; run full-06
   * - RV-12
     - minor
     - The final-netlist BIST run reported 14 setup misses as "report-only" without their pins, and nothing failed on them.
     - Each violation is named with its pins from the SDF and judged: the 14 were on scan inputs (SCD) where a clk flop's scan path enters rx_clk flops or where an spi_sck flop's enters clk, and on the request synchronizer's first stage. Only those kinds are allowed; any other violation fails the run. The bench's clk ran 1 ps slow (a half period rounded to 4.348 ns) and now has its exact period.
     - ``make bist-final``, ``make bist-final-tchk-bad``
   * - RV-13
     - minor
     - The utilization step read the placed layout (50.8%) while the README quoted the final one (53.1%).
     - The step reads the final layout, spares included, and gives the placed figure on a second line; CI reads the placed layout by its own target.
     - ``make utilization``, ``make utilization-placed``, ``make utilization-bad``
   * - RV-14
     - serious
     - The kit deck's extra rule set found 4 M2.c1 markers on the release 1.0.1 GDS, which the project's summary placed in the seal ring at the die's corner (first at 9.99, 5.14 um), and their cause was not traced.
     - The markers lie inside the kit's 2P SRAM cell, in its row decoder RM_IHPSG13_2P_ROWDEC7. The deck's deep mode keeps each marker in its own cell's coordinates, and the summary read those as die coordinates; it now carries each marker up through its cell's reference. Small cases with the deck unchanged: the kit's seal ring alone at the die's size, and the four 340 um die corners of the merged GDS with the pad corner cells and the fill, are clean; on the merged GDS cut down to Metal2, Via1, the SRAM marker and EdgeSeal, deep mode finds 3 M2.c1 markers in the row decoder and flat mode none. No project geometry is involved, so the seal step is unchanged, and ``make kit-drc`` stays open on the deep-mode markers inside the kit's cell.
     - ``make seal-ring-drc``, ``make seal-corner-drc``, ``make seal-corner-drc-bad``, ``make kit-drc-m2-modes``, ``make kit-drc-m2-modes-bad``, ``make kit-drc-summary-cell``, ``make kit-drc``; runs full-07 and full-09
   * - RV-15
     - moderate
     - 256 hold cells delayed scan data (full-06), because the chains were ordered by placement before the clock tree: about 1,100 shift hops ran from an early-clocked flop into one clocked more than 20 ps later.
     - The chains are stitched again after the tree, leaf group by leaf group, each next flop chosen by wire and by later capture clock. Hops into a later clock fell to about 100. In full-07 scan data has 199 hold cells. 20 stand after global routing (59 in full-06), and the other 179 are the functional ECO's, which pads every endpoint that meets hold by less than its 0.05 ns margin; before it no endpoint missed hold (worst +0.034 ns at fast). The chains stay balanced to one flop, none ends on a synchronizer's first stage and no spare flop is on a chain, which the chain tracer now checks.
     - ``make scan-sim``, ``make scan-chains-bad``; runs route-07, full-07
   * - RV-16
     - moderate
     - Hold cells grew from 550 (full-05) to 922 (full-06) with no RTL change, and the record left the cause open.
     - Two causes. Once the SPI target was placed under its pads, the tree builder kept to buffers alone, and every clk sink came 0.38 ns later at slow. The SRAMs were hung from a nominal buffer stage of 0.12 ns that was 0.17 to 0.30 ns in fact, so half of them were clocked after their partners instead of 0.4 ns ahead. The tree's cells are now named with inverters, and each SRAM is hung by trial on estimated wires. Taking the spare flops off the tree saved 0.08 ns more but broke the clock slew limit on four far leaves, so they stay on it. Hold cells are 699 in full-07 against 922 in full-06, 329 of them on SRAM inputs against 508. The lead costs no hold cells: without it the same flow needs 285 more on the SRAM inputs and loses 0.28 ns of read setup.
     - ``scripts/cell_growth.py``, ``make sram-paths``, ``make check-port-skew``; runs route-07 to route-11, cts-01 to cts-04, full-07
   * - RV-17
     - minor
     - The router's open messages were not explained: what the spi_cs_n bond-pad net couples to, which nets the repair finds "into or over blocks that need sharper edges", and the outputs' 3.4 ns edges at the 10 pF board load.
     - The extraction that the repair reads couples the bond-pad net to no net at all (0.000 of 1,619.9 fF), which the pending row now says. The sharper-edges nets are SRAM input nets, which the ECO's own repair buffers or resizes in the same step, so none is left in the layout. In full-07 they are two, into the sorter SRAMs' A_BIST_MEN (0.325 ns before the repair) and A_DIN[30] pins (0.276 ns), each given a buffer ahead of the macro; the repair prints no limit, and three BIST_EN nets with slower edges (0.40 to 0.48 ns) are not among them, so the rule is not a slew limit alone. The integration notes give each output's edge rate at 10 pF at every corner and weigh the 16 mA pad against the output budget and the switching noise.
     - ``make clear-noise-probe``, ``make sharp-edges-probe``, ``make pad-edge-table``, ``make pad-edge-table-bad``; run full-07
   * - RV-18
     - serious
     - The overflow row read "while the head bucket is releasable". With the drain region not empty, the head is a drained bucket, so a hit 32 buckets ahead could be read as a jump while N > delay. A delay of 15, hits at 100 and 99, a jump at 132, bucket 99 under readout and 100 still drained, a hit at 145 and then one at 149 gave a second jump to 134 and a later hit at 135 released after 145, with the new rule too. The sorter model had the same reading (its overflow test asked for an empty drain region).
     - The RTL already tests N > delay whatever the drain region holds, which the specification now states. The sorter model's overflow test follows the RTL in release 1.1's model, and a far hit waits while a release can start, as the RTL holds off classification in that cycle.
     - ``make model-jump`` (``make eco-model`` at 7ff1f14); run full-10
   * - RV-19
     - moderate
     - The specification did not say where a flush marker stands against buckets that a jump drains after the flush. With a delay of 4, hits at 200 to 204, a flush, a time source restarting at 10 and a jump at 40, bucket 10 could be read as released ahead of the marker.
     - The marker counts only the buckets that its flush drained (the RTL loads its count at the flush and lowers it only by drained-bucket releases), so later drained buckets leave behind it. The specification says so.
     - reading of the RTL's flush count; the sorter model checks the marker against hits filed before the flush only
   * - RV-20
     - moderate
     - Which buckets a jump drains was not stated, nor that the jump's hit follows the room rule in the new window and can wait. The wait row read 32 - D <= k, which left k = 31 - D without an outcome while a bucket is read out.
     - Buckets R to R + N join the drain region at a jump or flush, D runs from 0 to 32, the room is 32 - D less one during a readout, and the wait row reads room <= k < 32. With a delay of 16 or more and N = delay the jump's hit always waits for a drained bucket to leave.
     - bench run ``sorter``: a jump with 20 buckets held, and the FIFO overflow that follows (RV-24)
   * - RV-21
     - minor
     - "Released times never step back" held only for bucket times, modulo the wrap, "the newest filed hit" could be read as the latest to arrive, and the counters' rule did not say how a jump's hit counts.
     - The specification speaks of bucket times (time[19:4]), defines N as the largest offset filed since the window was set, says that H moves on when a release starts and that a waiting hit holds back later hits, and that JUMPS counts events while the jump's hit is filed or counted once like any other.
     - bench run ``jump_margin``: records leave in bucket order
   * - RV-22
     - moderate
     - With a delay of 31 no active bucket can ever be released by time, because N stays below the room, and with 30 only while the drain region is empty and no bucket is read out. The window then moves by jumps and flushes alone, and a steady stream loses hits as late drops.
     - Not changed: RELEASE_DELAY takes 0 to 31 in release 1.0.3 and a metal-only change cannot narrow a register field cheaply. The specification tells users to stay at 28 or below.
     - not covered by a bench run
   * - RV-23
     - minor
     - The jump rule gives up margin whenever the delay exceeds 15, even after a long gap: with a delay of 20 and a jump 100 buckets ahead, hits 12 to 20 buckets before the jump's hit are late although no drained bucket is that recent.
     - Not taken. R = T - min(delay, T - R - N - 1) keeps the whole margin but needs a 16-bit compare and a second subtractor, about 80 gates in more than six levels, and the spares have no adder or XOR cell. The rule taken costs 10 spare cells.
     - not covered
   * - RV-24
     - minor
     - Under the new rule the bench's FIFO overflow step (sorter run, delay 20) no longer lost any hit: the jump's hit is filed at offset 11 after one drained bucket instead of waiting for about ten, so the FIFO never filled and the step tested nothing while it passed.
     - The step first puts 48 hits into the held bucket, so the drain takes long enough to overflow the FIFO again (5 of 15 hits lost and counted), and it fails if no hit is lost. This is the only existing case whose outcome the new rule changes.
     - bench run ``sorter`` on the patched RTL
   * - RV-25
     - moderate
     - ``make kit-drc`` failed on 4 M2.c1 markers of the extra rule set in deep mode inside RM_IHPSG13_2P_ROWDEC7 of the kit's 2P SRAM (releases 1.0.2 and 1.0.3), and the case of the SRAM alone was missing.
     - The SRAM alone, as shipped, is clean through the whole extra rule set in deep and in flat mode (617 s and 1,195 s). Placed twice under one top, upright and mirrored as on the die, with nothing of the project's and cut to Metal2, Via1 and the SRAM marker, it gets 6 M2.c1 markers in deep mode at the via pair that the row decoder and its RM_IHPSG13_2P_DEC04 child both place, and none in flat mode. The merge joins 36 same-named cells of the two kit SRAMs, which hold the same shapes and do not reach the markers. The markers are therefore the kit's, in the deck's deep mode, and M2.c1 is allowed by name for that SRAM.
     - ``make kit-drc-macro``, ``make kit-drc-macro-pair``, ``make kit-drc``; run full-10

   * - RV-26
     - serious
     - By the plan's own figures the levers reached 14.4% to 15.0% of the core, not the 15% asked: 1,905 register-cycles saved (4.57 mW at 2.4 uW, 4.44 mW with the link FIFO's words on the 100 MHz rx_clk), 1.2 mW of tree, 0.7 mW of SRAM writes, less the 43 new gates and the 200 um tree's 0.05 mW.
     - The estimate was a hand sum; the sign-off's power run on the layout decides. On release 1.2's layout the core takes 31.047 mW against 42.957 mW (27.7% less): the registers' clock pins fell from 15.8 to 7.9 mW and the clock tree's cells from 7.35 to 4.99 mW, more than the plan counted for the tree below the gates.
     - sign-off power and goals (``power_mw`` at most 68.591 mW); ``make power-breakdown``
   * - RV-27
     - serious
     - Write skip: hit A joins entry e (E3), hit B of the same sensor allocates e in E1 with the bank full; A's write is skipped, and a forced close was said to read e from the macro after the skip with the bypass register already holding B's result, so the record would lose A.
     - No fault as built. An eviction's close read is the allocating hit's own read, issued in the read cycle in which the skip is decided; it takes the bypass from the write register, which then holds A's result. Any read of e in the next read cycle takes the bypass from the write register, which by then holds B's result, as in release 1.1, where the macro's copy of A is overwritten before any read can use it. A datapath reset that cancels B's write clears the banks, so e is allocated and written again before any read. The plan states the rule.
     - ``make write-skip-check``: a check bound into the engine reports any read captured from an entry whose last write was skipped; 0 in the workload, random, cluster, sorter and reset_soft runs, with 2,069 skips and 1,546 stale entries read through the bypass in the workload; ``make write-skip-check-bad`` (skip on any following write) reports 3,466
   * - RV-28
     - moderate
     - The plan said each enable holds every reset of its group, but the table listed enables with no reset (link FIFO words, the engine's stages, the hand-off queue, the centroid unit); if the merge controls sat in the E2 gate's group, a merge step in a soft reset's first cycle would be counted.
     - No fault as built: those groups are data registers that have no reset in release 1.1 either, and every valid, phase, merge and control flop (the E2 and E3 controls, wr_fresh and wr_store among them) stays on the ungated clock with its reset. The plan now says so and names the resets that the gated groups do have.
     - bench runs ``reset_soft`` and ``reset_rst``; ``make counter-rule`` (the merge sweep over 24 reset offsets with the counters' assertion); ``make xprop`` on the final netlist
   * - RV-29
     - moderate
     - Each link FIFO word gate was said to drive its 56 flops directly, since the plan said the rx_clk source has too few registers for a tree: seven times the fanout limit.
     - No fault as built: the tree builder builds the clk tree through the test clock muxes and the gates, and each word gate's output drives a subtree of its own (for example clkbuf_0_u_core_u_link_fifo__0001_ with leaves of at most eight). The plan now says so.
     - sign-off electrical (fanout, slew and capacitance) and clocks on release 1.2's layout
   * - RV-30
     - moderate
     - The 200 um leaf diameter saves no power (7.75 against 7.80 mW at the tree stage) and reopens the SRAM lead search, the scan reorder and the leaf slew; its support was a run on release 1.1's netlist.
     - Kept, for the clock tree's cell count. On release 1.2's placed design the tree stage builds 1,684 clk tree cells at 200 um against 3,521 at 60 um, with 377 hold cells at that stage against 423, with the SRAM leads after the trim between 0.296 and 0.449 ns; port and SRAM skew, slew and hold are the sign-off's and the own checks'.
     - ``make cts CTS_CLUSTER_DIAMETER=60`` on release 1.2's placed design; ``make check-port-skew``; sign-off clocks and electrical
   * - RV-31
     - minor
     - The hit counter's upper gate, read as "on a carry out of the low byte" alone, would keep bits 31:8 through a counter clear or rst_n (a count of 0x305 cleared reads 0x300); core_reset was not defined, and if it were the soft reset, CONTROL would clear itself.
     - No fault as built: the upper enable is core_reset, clear_counters or the carry, and core_reset is rst_n through its synchronizer (the soft resets do not reach the CSR block's registers). The plan's table now says both.
     - bench run ``spi`` (counter clear and read back); the locked bench's counters after ``reset_soft``
   * - RV-32
     - minor
     - An enable wider than a register's load, such as the access gate opening on every SPI request, would change a register whose data input does not hold its own value (the snapshot half after a write between two reads of a counter).
     - No fault as built: every register keeps its own load condition, so a gate that opens more often changes nothing. The plan now says so.
     - bench run ``spi``; ``make gate-duty`` (the gates open only as often as the bounds allow)
   * - RV-33
     - minor
     - The plan gave no utilization for release 1.2, and the recovered cells take it further below the 54% of the specification.
     - Measured on release 1.2's final layout with ``make utilization`` and listed against 54%; no cell is added to raise it.
     - ``make utilization``
   * - RV-34
     - moderate
     - With ``compare_valid`` taken out of the table manager's scan gate enable, the last entry of a forced-close scan is never compared, and the close goes to the wrong entry when that entry holds the oldest time; no run of the locked bench fails.
     - The scan and its gate are gone (RV-35). Their successor, the age order, has its own gate, and a check bound into every bank compares the chosen oldest entry with a search over the last times whenever the bank is full.
     - ``make gate-duty`` (cluster run: 2,156 to 3,456 checks per bank, 0 errors); ``make oldest-order-bad`` (the order gate opened only by allocations, in a copy: the bench passes, the check reports 1,074 to 1,360 errors per bank)
   * - RV-35
     - serious
     - Full banks: a hit that found no match and no free entry raised a request and was not issued, while the table manager scanned the bank one entry per cycle for its oldest entry; the hit was retried in a later read slot. Each forced close cost about 11 clk cycles of issue. Four-hit clusters with every bank full took 4.65 clk cycles per hit, and at 50 Mhit/s 4,203 of 10,000 hits were dropped as window overflow and at least 114 lost at the FIFO.
     - The oldest entry is known at the decision from the age order (LF-7), and the forced close takes the hit's own read slot. The scan, the request and the retry are gone. The other stalls of issue are the hand-off queue's back-pressure, the hold after a flush marker and a merge's extra slots, none of them a search.
     - bench run ``full_bank`` (fails on the RTL with the scan); ``make gate-duty`` and ``make oldest-order-bad``
   * - RV-36
     - serious
     - The scan capture cycle was timed in no mode. In capture the rx_clk and spi_sck flops run on clk, so every crossing is a path within clk on two branches of its tree, and the tester's inputs reach D pins. On release 1.2's routed layout, capture hold was -1.328 ns at slow and -0.641 ns at fast, at the reset synchronizers' first stages, the SPI input registers and the link's input registers.
     - A capture mode (test_mode 1, scan_en 0) in the constraints and the sign-off configuration, with no exception between the former domains, and a hold repair round in capture in the routed ECO.
     - sign-off timing in every mode; the ECO's capture report
   * - RV-37
     - moderate
     - ``make signoff`` ignored the sign-off command's status, so a SIGNOFF FAIL left the target passing.
     - The target fails when the command fails, and every other step still runs.
     - ``make signoff`` exit status
   * - RV-38
     - moderate
     - The core ring's VDD and VSS lines on TopMetal2, 12 um wide, stood 4 um apart over 1,656 um on the south and north sides, against the kit's recommended 5 um beside a line wider than 5 um over more than 50 um (TM2.bR), at (1170.00, 342.88) and (1170.00, 2159.48). The sign-off's drc does not report it. ``make kit-drc`` left the kit's recommended rules out, and the kit's deck with them, run on the final GDS's TopMetal2, reports no marker either: it compares TopMetal2 with its own wide part under shielding, so a pair of wide lines hides itself.
     - The ring lines stand 6 um apart. The grid's top metals are rebuilt with that spacing after the routed ECO, and the step fails unless every supply shape below TopMetal1 and every supply port is unchanged, because a change at the floorplan moved every cell: a floorplan with the new spacing gave a new placement, on which one clock leaf ran 2.6 mm round the 64x64 SRAM (474 ps of slew against 150) and a clear net's 1.26 um pin taper stood 0.28 um from a neighbour. ``make check-topmetal2-space`` measures the rule from its words without shielding on the final GDS, in the own sign-off checks, with a bad case in CI. ``make kit-drc`` still leaves the recommended rules out, since with them its tables add the 924 Pad.fR markers that the kit's pad cells and seal ring hold as shipped and still no TM2.bR.
     - ``make check-topmetal2-space`` (2 places before, 0 after); ``make check-topmetal2-space-bad``
   * - RV-39
     - moderate
     - No bench run filed a hit while a flush was draining, so a copy of the time sorter whose marker count is loaded in every cycle without a flush, rather than at the flush, passed every run: hits of the next flush interval then pass the marker and join clusters of the one before, and the marker is held while those hits' buckets are active.
     - The sorter run has a case in which hits are filed while a commanded flush drains a 288-hit backlog, beside held clusters and with a jump while the marker is due; the case checks that the hits met the drain.
     - bench run ``sorter``; ``make flush-count-inverted`` (the copy: 6 errors and BENCH FAIL)

Surviving mutants
-----------------

Release 1.2's RTL, with the age order of RV-35, draws a new set (run full-15: 28 of 30 and
17 of 20 caught). Five survive: 15, 94, 107 and 109, which are release 1.1's 15, 93, 105 and
107 (the same changes, argued below), and 20, argued here. Two survivors of the set's earlier
runs have better tests. Mutant 106 (``hit_join`` inverted in the enable of ``issued_tag``,
release 1.1's 104) was caught by a hit waiting behind a forced close until the forced close
stopped waiting, and is now caught by the cluster run's case in which only joins move rt
forward. Mutant 29 (bit 0 of entry 6's last time inverted in bank 3's age order compare) is
caught by the full_bank run's ties, at even and odd ticks and one tick apart, which catch the
same fault at each of the 32 bank and entry places. The one mutant drawn in a clock gate's
enable (96, the hand-off queue's) is caught. The enables are also covered outside the bench
by ``make gate-duty`` (an enable stuck high), ``make oldest-order-bad`` and
``make write-skip-check-bad``.

Mutant 20 inverts rx_clk at the functional input of the link's test clock mux, so the link
receiver and the FIFO's write side take each word on the falling edge of rx_clk. The
interface gives rx_data valid from 4.5 ns after a rising edge until 1.0 ns after the next,
and the falling edge, 5.0 ns after the rising one, lies in that window, so every word is taken
the same, half a period earlier; the FIFO's Gray pointers cross into clk as before, and no
output at the pins changes under the interface's rules. The fault is one of timing: the
sign-off's port budgets on rx_data are checked against the rising edge on the netlist, and a
falling-edge capture would fail them by about half a period.

The rest of this section is release 1.1's draw.

Five mutants of the sign-off draw outlived every bench run. One is now caught by a new case
of the ``cluster`` run. Four cannot change an output under the rules of :doc:`interface`.
One of them, 105, changes only STATUS[6] in a cycle that no read can sample. The
wider change of all the E2 control flops would count a merge step made in the first clock
cycle of a datapath soft reset, against the counters' rule in :doc:`interface`; the
simulator runs catch that with an assertion on the RTL's own signals, which the sign-off's
pin-only bench leaves out.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 36

   * - Mutant
     - Change
     - Outcome
     - Reason
   * - 15
     - ``first_stage`` of ``u_spi_target.u_acknowledge_sync`` stuck at 1 (sync_2ff.sv line 12)
     - equivalent
     - The acknowledge of a read always passes the synchronizer before bit 16 at a legal spi_sck rate.
   * - 93
     - ``is_write`` of ``u_mbist`` stuck at 1 (mbist.sv line 96)
     - equivalent
     - Only a defective macro tells a March C- with reads from one without.
   * - 104
     - ``hit_join`` inverted in the enable of ``issued_tag`` (cluster_engine.sv line 268)
     - caught
     - bench run ``cluster``: forced close behind a waiting hit
   * - 105
     - the clear of the E2 control flops stuck at 0 (cluster_engine.sv line 288)
     - equivalent
     - Only e2_read loses its clear. In the second cycle of a reset it reaches only STATUS[6], which no read take can sample then. Clearing none of the E2 flops would count a merge step of the reset's first cycle, which the ``reset_soft`` merge sweep and the counter rule assertion catch in the simulator runs.
   * - 107
     - ``e3_merge`` stuck at 0 for ``base_peak_tot`` (cluster_engine.sv line 405)
     - equivalent
     - The peak tot never leaves the chip, and the peak pixel leaves only for clusters whose every tot is 0.

Mutant 15
~~~~~~~~~

The synchronized acknowledge is used in one place. On the falling spi_sck edge after rising
edge 16 of a read frame, the read shift register loads spi_read_data if the acknowledge has
arrived and zeros otherwise. With the first stage stuck at 1 it always loads spi_read_data.
The two differ only if the acknowledge has not reached the second stage by rising edge 16
while spi_read_data is not zero.

The request of a read rises at rising edge 8. The register block takes it two or three clk
cycles later and, in the same cycle, raises the acknowledge and loads spi_read_data. The
acknowledge then stays high until spi_cs_n ends the frame. It is high about 30 ns after
edge 8, well before edge 9 at 12.5 MHz or slower, so the second stage holds it from edge 10,
six edges early. In test mode spi_sck is clk. The request is synchronized at
edge 10, the acknowledge rises at edge 11 and reaches the second stage at edge 13, three
edges early.

spi_read_data is cleared by rst_n, written with zero by every write take, and loaded with
register data only by a read take, which raises the acknowledge in the same cycle. A request
that meets rst_n is never taken, because the last-seen flop follows the request in reset, so
spi_read_data stays zero for that frame. In every legal frame, therefore, either the
acknowledge has arrived or spi_read_data is zero, and both designs shift out the same bits.
The interface states that a read whose data is not ready at bit 16 cannot happen at 12.5
MHz or slower.

Mutant 93
~~~~~~~~~

With ``is_write`` stuck at 1, every March C- access is a write. The sequencer does not use
``is_write``, so the BIST takes the same cycles, raises done at the same time and keeps
BIST_EN and the MEN gaps around its edges. No read is made, so no compare is made and every
fail bit stays low. The original reads only
what its own earlier element wrote, so with macros that behave as their models it also
reports no failure, and STATUS and BIST_RESULT read the same.

The contents differ afterwards. The last element writes the pattern of ones (0xAAAA_AAAA)
where the original leaves the pattern of zeros (0x5555_5555). No function reads an address before
writing it after the soft resets are released. The sorter reads only slots below its bucket
count, the output queue only below its count, and M0 and M1 only valid entries. A read of M0
and M1 two cycles after the write of its entry is replaced by the E3 bypass. The old
contents therefore never reach an output. A defective macro would tell the two designs
apart, and a bench cannot present one, because the macros are simulated from their models.

Mutant 105
~~~~~~~~~~

The sign-off's mutant takes the clear away from one flop of the E2 control block,
e2_read, as its mutant list names it ("in the logic of u_core.u_cluster_engine.e2_read").
Every term loaded into the E2 control flops (hit_join, alloc, evict, merge_made,
table_close and flush_issue) contains phase_read, so in a write cycle loading them gives the
zeros that the clear gives. Reset holds phase_write at 0, and after the first reset edge
e1_valid and close_candidate_valid are zero, so the terms stay zero. e2_read therefore
differs from the original only in the second cycle of a reset, and only when a term was set
in its first. In that cycle the read data register does not load, because phase_write is
0, and e3_bypass is cleared by the reset. The one reader left is engine_idle, which reaches
STATUS[6] and is sampled only by an SPI read take. A take is ignored during rst_n, and after
the write that starts a soft reset the next take is a frame away, so no output changes.
With the same change made in a copy of the RTL, every bench run passes and the merge sweep
below reads the same MERGES counts as the original.

The wider change, the clear of all seven E2 control flops or of e2_merge alone, does reach
an output: a merge step in the first cycle of a datapath soft reset gives a MERGES pulse in
its second cycle, which the counters' rule in :doc:`interface` forbids. The simulator runs
build the bench with ``counter_reset_check``, which binds into clu_core and asserts in every
cycle of every run that none of the ten increment pulses is high in a cycle after a cycle
of datapath reset. The ``reset_soft`` run sweeps the CONTROL write that starts the reset
over 24 offsets, one clk period apart, across a stream of 48 merging cluster pairs. In
Verilator 4 of the 24 offsets put a merge step in the reset's first cycle (offsets 1, 10,
17 and 18), and 3 in the simulator (2, 9 and 10), whose ordering at the bench's edges moves
the merge steps by about one offset. MERGES counted 20 to 23 of the stream's 48 merges in
both. With the wider change in a copy of the RTL, the run fails at the first of those
offsets in both, on a MERGES pulse in the reset's second cycle. ``make counter-rule`` runs the
sweep with the assertion, and ``make counter-rule-fault`` makes that copy and must see the
failure; CI runs both.

The sign-off bench leaves the checker out: the sign-off's design check refuses a bench that
binds or refers inside the design, and its mutant check runs the bench on a flattened
netlist that has no clu_core and no internal names. At the pins the wider change shows only
as a MERGES count one higher than the original gives at that offset, and a check of it
would need the count expected at each offset, which follows the synchronizers' and the
pipeline's cycle timing and not the interface, and which already differs between the two
simulators.

Mutant 107
~~~~~~~~~~

With the condition stuck at 0, a merge takes the stored peak tot of the merged entry as the
base instead of the survivor's. Both peak tots compared are then the merged entry's, so the
merged peak tot is always the merged entry's, and the merged peak pixel is the lower of the
two peak pixels.

The peak tot is kept in M1 and is never read by the centroid unit, so it reaches no output.
The peak pixel reaches the record only when the charge is zero. The charge is the 16-bit sum
of the tot values, at most 31 x 1023, so it is zero only when every hit of the cluster, and
of every entry merged into it, has a tot of 0. Every peak tot of such a cluster is 0, so the
original also compares two zero tots, and both designs choose the lower peak pixel.
