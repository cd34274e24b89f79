Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The
figures are at the slow corner (slow_1p08V_125C) unless a column says otherwise. WNS and
TNS are setup, hold is the worst hold slack, overflow is the global router's, DRC is the
router's own count, and area is the standard-cell area without fill. A dash means the run
did not reach the stage that gives the figure. Each run that changed the design or the
flow has a record in ``records/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-01
     - d7198fb
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.66 mm2 (38,266 cells)
     - :doc:`records/syn-01`
   * - place-01
     - e2f24a5
     - placement
     - -1.47 (clk), -5.53 (tx_data, ideal clocks)
     - -164
     - -
     - 0.099 (placer)
     - -
     - -
     - :doc:`records/place-01`
   * - route-01
     - cd54049 (flow as then in the tree)
     - routed
     - +0.37 at global route
     - 0
     - met at global route
     - 0
     - 0
     - 62% of the free core
     - :doc:`records/route-01`
   * - route-02
     - cd54049
     - routed, ECO
     - +0.482
     - 0
     - +0.230 / +0.095 (func), -1.209 / -0.570 (shift) before the ECO
     - 0
     - 0
     - 55% of the free core
     - :doc:`records/route-02`
   * - route-04
     - cd54049
     - GDS with fill and seal ring
     - +0.586
     - 0
     - +0.216 / +0.095 (func), +0.254 / +0.099 (shift)
     - 0
     - 0 (router), 809,573 (KLayout, fill)
     - 0.763 mm2, 55.1% of the free core
     - :doc:`records/route-04`
   * - full-01
     - cd54049
     - complete sign-off of route-04
     - +0.497
     - 0
     - +0.287 / +0.081
     - 0
     - 128,730 (KLayout)
     - 0.762 mm2
     - :doc:`records/full-01`
   * - route-05
     - 48d6a7c
     - GDS with fill and seal ring
     - +0.479
     - 0
     - +0.251 / +0.103 (func), +0.252 / +0.103 (shift)
     - 0
     - not run
     - 53.7% of the free core
     - :doc:`records/route-05`
   * - place-02
     - 48d6a7c
     - placement, trial repair
     - -4.16 as placed, +0.743 after the trial repair (register to register)
     - -
     - -
     - -
     - -
     - -
     - :doc:`records/place-02`
   * - full-02
     - 44a5564
     - complete sign-off of route-05 with the reworked fill, by make signoff
     - +0.302
     - 0
     - +0.252 / +0.070
     - 0
     - 23 (sign-off drc)
     - 0.760 mm2
     - :doc:`records/full-02`
   * - full-03
     - 69f12b6
     - complete sign-off after the closure fixes, power over the peak window
     - +0.195
     - 0
     - +0.252 / +0.059
     - 0
     - 264 NW.b1 in the 0.62 um macro gaps (sign-off drc)
     - 0.753 mm2
     - :doc:`records/full-03`
   * - full-04
     - a894eb7
     - make signoff in a clean checkout
     - +0.637
     - 0
     - +0.078 (fast)
     - 0
     - 0 (sign-off drc)
     - 0.752 mm2
     - :doc:`records/full-04`
   * - full-05
     - 9276235
     - release 1.0: make signoff in a clean checkout, then the release run
     - +0.738
     - 0
     - +0.226 / +0.084
     - 0
     - 0 (sign-off drc)
     - 0.752 mm2
     - :doc:`records/full-05`
   * - route-06
     - fb7bf79 to 3aca367 (flow as then in the tree)
     - routed, ECO, GDS
     - +0.592 (flow's ECO report)
     - 0
     - +0.244 / +0.103 (func)
     - 0
     - 0
     - -
     - :doc:`records/full-06`
   * - full-06
     - 3aca367
     - release 1.0.1: make signoff in a clean checkout, then the release run
     - +0.616
     - 0
     - +0.262 / +0.045
     - 0
     - 0 (sign-off drc)
     - 0.769 mm2
     - :doc:`records/full-06`
   * - route-07
     - 0fa68cf with the chain order of 89bc31d
     - routed, ECO
     - +0.747 before the ECO
     - 0
     - 750 hold cells, 61 on scan data
     - 0 edges short of tracks
     - 0
     - -
     - :doc:`records/route-07`
   * - route-08
     - route-07 with spare flops off the tree and SRAMs hung by trial
     - routed, ECO
     - +0.801 before the ECO
     - 0
     - 653 hold cells
     - not kept
     - not kept (the build folder was reused)
     - -
     - :doc:`records/route-07`
   * - route-09
     - route-08 with no SRAM lead
     - routed, ECO
     - +0.519 before the ECO
     - 0
     - 839 hold cells
     - 0 edges short of tracks
     - 0
     - -
     - :doc:`records/route-07`
   * - cts-01 to cts-04
     - full-06 flow with one change each
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`records/route-07`
   * - route-10
     - route-08 with the tree's cells named
     - routed, ECO
     - +0.736 before the ECO
     - 0
     - 451 hold cells, 32 on scan data
     - 0 edges short of tracks
     - 0
     - -
     - :doc:`records/route-07`
   * - route-11
     - route-10 with no SRAM lead
     - routed, ECO
     - +0.597 before the ECO
     - 0
     - 811 hold cells
     - 0 edges short of tracks
     - 0
     - -
     - :doc:`records/route-07`
   * - full-07
     - 67c7be6
     - release 1.0.2: make signoff in a clean checkout, then the release run
     - +0.647
     - 0
     - +0.248 / +0.092
     - 0 edges short of tracks
     - 0 (sign-off drc)
     - 0.763 mm2
     - :doc:`records/full-07`
   * - route-12
     - 67c7be6 with SRAM_CLOCK_LEAD=0.3
     - routed, ECO
     - +0.874 before the ECO
     - 0
     - 854 hold cells, 471 on SRAM inputs
     - not read
     - not read
     - -
     - :doc:`records/full-07`
   * - full-08
     - fbb351b
     - make signoff in a clean checkout (candidate of release 1.0.3, SRAM clock trim)
     - +0.642
     - 0
     - +0.167 / +0.085
     - 0 edges short of tracks
     - 0 (sign-off drc)
     - 0.764 mm2
     - :doc:`records/full-08`
   * - full-09
     - 17ff979
     - release 1.0.3: make signoff in a clean checkout, then the release run
     - +0.642
     - 0
     - +0.167 / +0.085
     - 0 edges short of tracks
     - 0 (sign-off drc)
     - 0.764 mm2
     - :doc:`records/full-09`
   * - full-10
     - c9ca556
     - release 1.1: make signoff in a clean checkout (release 1.0.3, then the metal-only change), the release run
     - +0.633
     - 0
     - +0.167 / +0.085
     - 0 router violations in the change
     - 0 (sign-off drc)
     - 0.764 mm2
     - :doc:`records/full-10`
   * - full-11
     - 7ff1f14
     - release 1.1's closing run: make signoff end to end in a clean checkout, the release run
     - +0.633
     - 0
     - +0.167 / +0.085
     - 0 router violations in the change
     - 0 (sign-off drc)
     - 0.764 mm2
     - :doc:`records/full-11`
   * - power-01
     - 32a5fa4
     - power breakdown of full-11's release 1.1 layout; the clock tree stage alone at cluster diameters 60, 120 and 200 um
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`records/power-01`
   * - full-12
     - 7ff1f14
     - releases 1.0.3 and 1.1 built today: make signoff in a clean checkout; the lock fails in both configurations, nothing else does
     - +0.633
     - 0
     - +0.167 / +0.085
     - 0 router violations in the change
     - 0 (sign-off drc)
     - 0.764 mm2
     - :doc:`records/full-12`
   * - full-13
     - 41a283a
     - release 1.2: make signoff in a clean checkout, SIGNOFF OPEN with the tool: row alone, 63.091 mW; the release run
     - +0.638
     - 0
     - +0.164 / +0.050
     - 0 (sign-off routing)
     - 0 (sign-off drc)
     - 0.736 mm2
     - :doc:`records/full-13`
   * - full-14a
     - 7e6834b
     - the forced close in the hit's slot, first version: working build to the routed ECO (the age order's compare in the write cycle)
     - -0.815 before the ECO, +0.202 after
     - -
     - +0.184 / +0.087
     - -
     - -
     - -
     - :doc:`records/full-14`
   * - full-14
     - 0402c4c
     - release 1.2 with the age order and the capture mode: make signoff in a clean checkout, SIGNOFF OPEN with the tool: row alone, 64.531 mW
     - +0.098
     - 0
     - +0.274 / +0.085
     - 0 (sign-off routing)
     - 0 (sign-off drc)
     - 0.783 mm2
     - :doc:`records/full-14`
   * - full-15
     - cb1951b
     - release 1.2's closing run: make signoff in a clean checkout, the same DEF as full-14, SIGNOFF OPEN with the tool: row alone; the release run
     - +0.098
     - 0
     - +0.274 / +0.085
     - 0 (sign-off routing)
     - 0 (sign-off drc)
     - 0.783 mm2
     - :doc:`records/full-15`
   * - full-16
     - 8d49188
     - the core ring respaced at the floorplan: make signoff in a clean checkout, a new placement, SIGNOFF FAIL on one clock pin's slew (474 ps), check-ndr-spacing failed
     - +0.256
     - 0
     - +0.084 (worst)
     - 0 (sign-off routing)
     - 0 (sign-off drc)
     - 0.784 mm2
     - :doc:`records/full-16`
   * - full-17
     - 952d589
     - release 1.2.1: the ring respaced after the routed ECO on release 1.2's layout; make signoff in a clean checkout, SIGNOFF OPEN with the tool: row alone
     - +0.098
     - 0
     - +0.274 / +0.085
     - 0 (sign-off routing)
     - 0 (sign-off drc)
     - 0.783 mm2
     - :doc:`records/full-17`
