route-07 to route-11: hold cells from the scan order, the tree's cells, the spare flops and the SRAM lead
=========================================================================================================

Hold cells grew from 550 in full-05 to 922 in full-06 with no RTL change: on the SRAM inputs
from 290 to 508, on scan data from 118 to 256, and the functional ECO added 292 where it
had added 121. These runs found the cause, changed the chain order and the tree, and
measured what the SRAM clock lead costs and buys. Each ran from the placed database of the
release 1.0.1 flow (commit 0fa68cf, placement as full-06) through the tree, routing and
both ECOs in a build folder of its own. The cts runs stopped after the tree. full-05 and
full-06 were rebuilt from their commits for the comparison, and both gave their recorded
hold cell counts again.

What moved
----------

The clk tree's latency. full-05's tree builder took inverters and buffers (1,842 and 901
cells). In full-06 it kept to buffers alone (2,591 cells), and its log reads that it held
to one cell family for sign-off (CTS-0934). Every clk sink came later, by 0.38 ns on
average at the slow corner and 0.15 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree cells
     - clk latency at the slow corner, tree builder's figure
     - Mean sink arrival, slow / fast, after the tree's repair
   * - full-05 (rebuilt)
     - 1,842 inverters, 901 buffers
     - 1.340 to 2.118 ns
     - 1.580 / 0.739 ns
   * - full-06 (rebuilt)
     - 0 inverters, 2,591 buffers
     - 1.668 to 2.385 ns
     - 1.960 / 0.893 ns

The SRAM lead did not land. Each SRAM's buffer was hung on a tree net chosen from a nominal
stage delay of 0.12 ns, while the measured stage (the buffer, its wire to the SRAM pins and
the load that it puts on the tree net) was 0.17 to 0.30 ns. After the tree's repair, half of
the SRAMs were clocked after their partner registers at the slow corner: in full-06 the leads
were -0.21 to +0.17 ns against the intended 0.4 ns, and +0.03 to +0.20 ns in full-05. The
worst hold path into each SRAM at the fast corner, after the tree's repair, shows the same
(``scripts/sram_paths.tcl`` on each build's functional ECO database and its extraction
after the repair)::

    build     SRAM    launch clock  capture clock  lead (ns)       data (ns)  hold time (ns)
    full-05   meta    0.824         0.790          +0.034          0.482      0.393
              sums    0.826         0.813          +0.013          0.507      0.394
              sorter  0.881..0.933  0.823..0.849   +0.055..+0.086
    full-06   meta    1.034         1.015          +0.019          0.465      0.390
              queue0  1.092         1.115          -0.023          0.479      0.391
              sorter  1.005..1.037  1.042..1.065   -0.052..-0.006
    route-10  meta    0.834         0.752          +0.082          0.364      0.330
              sums    0.858         0.750          +0.108          0.384      0.392
              sorter  0.873..0.896  0.792..0.864   +0.009..+0.088

A capture clock that comes later than the launch clock must be made up in data delay, so
each such path took hold cells. The larger latency adds to that through the 5% derates on
the branches that launch and capture do not share.

The spare flops and the double-spaced clear nets were the other candidates. With the spare
flops taken off the clk net before the tree (route-08), the partner registers' mean arrival
fell by 0.08 ns only. The clear nets carry no clock. Which change made the tree builder keep to buffers was
found by leaving each one out of the placement (runs cts-01 to cts-03):

.. list-table::
   :header-rows: 1

   * - Run
     - Left out
     - Tree cells
     - Partner registers' mean arrival, slow
   * - cts-01
     - the spare cells
     - buffers only
     - 1.86 to 1.88 ns
   * - cts-02
     - the SPI target's region
     - 1,827 inverters, 801 buffers
     - 1.73 to 1.75 ns
   * - cts-03
     - the buffers under the clear pads
     - buffers only
     - 1.86 to 1.90 ns
   * - cts-04
     - the region, taken off the database after placement (with route-08's changes)
     - buffers only
     - 1.92 to 1.95 ns

Only the placement without the SPI region gave the inverters back, and removing the region
object after placement (cts-04) did not, so it is the placement that the region produced,
not the region itself, after which the tree builder restricts itself. It gives no reason beyond
the message.

Fixes
-----

- **The tree's cells are named** (``CTS_BUF_LIST`` in flow/config.mk, buffers and inverters
  of every size). The tree then takes inverters again (1,831 in route-10) and its latency
  is 1.45 to 2.15 ns.
- **Each SRAM is hung by trial** (flow/clock_finish.tcl). After a first pick from the
  nominal stage delay, each SRAM tries the eight tree nets nearest to its target, measures
  its lead on estimated wires, and keeps the net that comes closest to 0.4 ns. A lead over
  0.44 ns counts as a miss, because the routed SRAM pins may stand no more than 500 ps from
  the mean of their registers (make check-port-skew), and a second pass redoes those whose
  net later took another SRAM.
- **The spare flops** came off the clk net before the tree and were hung on the nearest leaf
  net afterwards (route-08 to route-11), which took 0.08 ns off the latency. In the first
  sign-off run of full-07 four clock pins on far leaves broke the 150 ps clock slew limit at
  the typical corner (spare_g04_sdfrbpq_0/CLK at 166 ps), so the spare flops are on the tree
  again as in full-06, and the tree balances them.
- **The scan chains are stitched again after the tree** (flow/scan_reorder.tcl, R2-2 of the
  review table). Each chain keeps its band by height and its falling-edge flops at the head,
  finishes the leaf group that it is in, and then takes the flop that costs least in wire
  and in later capture clock (1 ps of later clock weighs as much as 3 um). Hops into a clock
  more than 20 ps later fell from about 1,100 to about 100 in all, for about 20% more scan
  wire (172,000 against 139,000 um in route-10).

Hold cells by run
-----------------

Counted by ``scripts/cell_growth.py`` in the layout after both ECOs. Setup is the flow's own
figure at the slow corner before the functional ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from full-06
     - Hold cells
     - SRAM inputs
     - Scan data (SCD)
     - Functional data (D)
     - Setup, slow
   * - full-05
     - (release 1.0)
     - 550
     - 290
     - 118
     - 74
     - +0.796 ns
   * - full-06
     - (release 1.0.1)
     - 922
     - 508
     - 256
     - 61
     - +0.696 ns
   * - route-07
     - chains stitched after the tree
     - 750
     - 536
     - 61
     - 62
     - +0.747 ns
   * - route-08
     - route-07, spare flops off the tree, SRAMs hung by trial
     - 653
     - 457
     - 89
     - 53
     - +0.801 ns
   * - route-09
     - route-08 with no SRAM lead
     - 839
     - 591
     - 76
     - 55
     - +0.519 ns
   * - route-10
     - route-08 with the tree's cells named
     - 451
     - 306
     - 32
     - 52
     - +0.736 ns
   * - route-11
     - route-10 with no SRAM lead
     - 811
     - 591
     - 45
     - 54
     - +0.597 ns
   * - full-07
     - route-10 with the spare flops on the tree again
     - 699
     - 329
     - 199
     - 107
     - +0.846 ns

The other hold cells delay clock-gate enables, reset pins and cells that feed several of
the classes; the release build's full table is in :doc:`full-07`. In full-07 the functional
ECO added 269 hold cells (62 in route-10), 179 of them on scan data, although no endpoint
missed hold before it (worst +0.034 ns at fast): it pads every endpoint that meets hold by
less than its 0.05 ns margin, and with the spare flops back on the tree more scan hops
landed just under that margin.

What the SRAM lead costs and buys
---------------------------------

The lead was kept as a closure decision, and route-10 and route-11 differ in it alone. It
costs no hold cells: an SRAM clocked ahead of the registers that write it leaves their data
more time to stay, so the lead saves 285 hold cells on the SRAM inputs and 360 in all. It
buys 0.28 ns of setup slack on the SRAM read paths at the slow corner, which were the worst
paths of the design without it (``scripts/sram_paths.tcl`` on the functional ECO databases
with their extraction after the repair):

.. list-table::
   :header-rows: 1

   * - Slow corner
     - route-10, lead 0.4 ns
     - route-11, no lead
   * - SRAM read setup
     - +0.867 ns
     - +0.588 ns
   * - SRAM write setup
     - +1.598 ns
     - +1.361 ns
   * - Hold cells on SRAM inputs
     - 306
     - 591

Write setup is better with the lead too, because the 285 hold cells that it saves would
each have sat on a write path. A later power and area recovery has no reason on these
figures to give the lead up.

Not done
--------

The tree builder's choice of one cell family was traced to the placement with the SPI
region, not to a rule that the project sets. The other three candidates were each left out
on their own, not in pairs. These runs were timed by the flow's own extraction, not by the
sign-off command; full-07 is the sign-off run of the same flow.
