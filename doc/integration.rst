Hakodate-CLU integration notes
==============================

Hakodate-CLU is delivered as a complete die with its pad ring, seal ring and fill, not as a
block for a larger die. A notch in the south-east corner of the core is kept for the
analog group's temperature sensor and reference, which are merged into the GDS later.

Die
---

The die measures 2,340 x 2,500 um (5.85 mm2), with its origin at the south-west corner.
Each side holds, from the die edge inwards, 140 um of seal ring and bond pads, 180 um of
pad cells and a 40 um ring gap. The core box runs from (360, 360) to (1,980, 2,140) um,
and its 470 cell rows from y = 362.88 to 2,139.48 um. The seal ring is the kit's sealring
cell, placed with its outer edge on the die edge.

Pads and bonding
----------------

The ring holds 74 pads: 33 inputs (sg13g2_IOPadIn), 19 outputs (sg13g2_IOPadOut16mA) and 22
supply pads, with sg13g2_Corner cells in the corners and I/O fillers (sg13g2_Filler200 to
sg13g2_Filler10000) in every gap. Every pad cell is 80 um wide. Its bond pad
(bondpad_70x70, a 70 x 70 um opening on TopMetal2) is centred on the pad and lies outside
it, from 70 to 140 um in from the die edge, so every bond pad centre lies 105 um from its
edge of the die.

The pads are spread evenly along each side in the order of flow/pads.tcl. On a side with
n pads, pad k (from 0, counted from the south or west end) has its centre at
320 + (k + 0.5) x L / n um from the die's south or west edge, rounded to 1 um, where L is
the side length less 2 x 320 um. That gives a pitch of 84.5 um on the west and east
sides (22 pads each), 85 um on the north side (20 pads) and 170 um on the south side (10
supply pads). Signal pads are named by their port, and the pad cell of a signal pad is
``u_cell`` inside the instance given.

.. csv-table::
   :header: "Side", "Order", "Pad", "Instance", "Bond pad centre (um)"
   :widths: 10 8 16 26 20

   west, 0, rx_data[0], u_pad_rx_data_0, "105, 362"
   west, 1, rx_data[1], u_pad_rx_data_1, "105, 447"
   west, 2, IOVDD, u_pad_iovdd_0, "105, 531"
   west, 3, rx_data[2], u_pad_rx_data_2, "105, 616"
   west, 4, rx_data[3], u_pad_rx_data_3, "105, 700"
   west, 5, rx_data[4], u_pad_rx_data_4, "105, 785"
   west, 6, rx_data[5], u_pad_rx_data_5, "105, 870"
   west, 7, VDD, u_pad_vdd_0, "105, 954"
   west, 8, rx_data[6], u_pad_rx_data_6, "105, 1039"
   west, 9, rx_data[7], u_pad_rx_data_7, "105, 1123"
   west, 10, rx_data[8], u_pad_rx_data_8, "105, 1208"
   west, 11, rx_data[9], u_pad_rx_data_9, "105, 1292"
   west, 12, rx_data[10], u_pad_rx_data_10, "105, 1377"
   west, 13, rx_data[11], u_pad_rx_data_11, "105, 1461"
   west, 14, VSS, u_pad_vss_0, "105, 1546"
   west, 15, rx_clk, u_pad_rx_clk, "105, 1630"
   west, 16, rx_data[12], u_pad_rx_data_12, "105, 1715"
   west, 17, rx_data[13], u_pad_rx_data_13, "105, 1800"
   west, 18, rx_data[14], u_pad_rx_data_14, "105, 1884"
   west, 19, IOVSS, u_pad_iovss_0, "105, 1969"
   west, 20, rx_data[15], u_pad_rx_data_15, "105, 2053"
   west, 21, rx_data[16], u_pad_rx_data_16, "105, 2138"
   north, 0, rx_data[17], u_pad_rx_data_17, "363, 2395"
   north, 1, rx_data[18], u_pad_rx_data_18, "448, 2395"
   north, 2, rx_data[19], u_pad_rx_data_19, "533, 2395"
   north, 3, IOVDD, u_pad_iovdd_1, "618, 2395"
   north, 4, rx_data[20], u_pad_rx_data_20, "703, 2395"
   north, 5, rx_data[21], u_pad_rx_data_21, "788, 2395"
   north, 6, VDD, u_pad_vdd_1, "873, 2395"
   north, 7, rx_data[22], u_pad_rx_data_22, "958, 2395"
   north, 8, rx_data[23], u_pad_rx_data_23, "1043, 2395"
   north, 9, rx_frame, u_pad_rx_frame, "1128, 2395"
   north, 10, clk, u_pad_clk, "1213, 2395"
   north, 11, rst_n, u_pad_rst_n, "1298, 2395"
   north, 12, VSS, u_pad_vss_1, "1383, 2395"
   north, 13, spi_sck, u_pad_spi_sck, "1468, 2395"
   north, 14, spi_cs_n, u_pad_spi_cs_n, "1553, 2395"
   north, 15, spi_mosi, u_pad_spi_mosi, "1638, 2395"
   north, 16, spi_miso, u_pad_spi_miso, "1723, 2395"
   north, 17, IOVSS, u_pad_iovss_1, "1808, 2395"
   north, 18, test_mode, u_pad_test_mode, "1893, 2395"
   north, 19, scan_en, u_pad_scan_en, "1978, 2395"
   east, 0, IOVSS, u_pad_iovss_2, "2235, 362"
   east, 1, VSS, u_pad_vss_2, "2235, 447"
   east, 2, VDD, u_pad_vdd_2, "2235, 531"
   east, 3, IOVDD, u_pad_iovdd_2, "2235, 616"
   east, 4, tx_data[0], u_pad_tx_data_0, "2235, 700"
   east, 5, tx_data[1], u_pad_tx_data_1, "2235, 785"
   east, 6, tx_data[2], u_pad_tx_data_2, "2235, 870"
   east, 7, tx_data[3], u_pad_tx_data_3, "2235, 954"
   east, 8, tx_data[4], u_pad_tx_data_4, "2235, 1039"
   east, 9, tx_data[5], u_pad_tx_data_5, "2235, 1123"
   east, 10, tx_data[6], u_pad_tx_data_6, "2235, 1208"
   east, 11, tx_data[7], u_pad_tx_data_7, "2235, 1292"
   east, 12, tx_clk, u_pad_tx_clk, "2235, 1377"
   east, 13, tx_frame, u_pad_tx_frame, "2235, 1461"
   east, 14, tx_data[8], u_pad_tx_data_8, "2235, 1546"
   east, 15, tx_data[9], u_pad_tx_data_9, "2235, 1630"
   east, 16, tx_data[10], u_pad_tx_data_10, "2235, 1715"
   east, 17, tx_data[11], u_pad_tx_data_11, "2235, 1800"
   east, 18, tx_data[12], u_pad_tx_data_12, "2235, 1884"
   east, 19, tx_data[13], u_pad_tx_data_13, "2235, 1969"
   east, 20, tx_data[14], u_pad_tx_data_14, "2235, 2053"
   east, 21, tx_data[15], u_pad_tx_data_15, "2235, 2138"
   south, 0, VDD, u_pad_vdd_3, "405, 105"
   south, 1, IOVSS, u_pad_iovss_3, "575, 105"
   south, 2, VSS, u_pad_vss_3, "745, 105"
   south, 3, IOVDD, u_pad_iovdd_3, "915, 105"
   south, 4, VDD, u_pad_vdd_4, "1085, 105"
   south, 5, VSS, u_pad_vss_4, "1255, 105"
   south, 6, IOVDD, u_pad_iovdd_4, "1425, 105"
   south, 7, IOVSS, u_pad_iovss_4, "1595, 105"
   south, 8, VDD, u_pad_vdd_5, "1765, 105"
   south, 9, VSS, u_pad_vss_5, "1935, 105"

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Voltage
   * - VDD
     - 6 (sg13g2_IOPadVdd), one on each of the west, north and east sides and three on the south
     - 1.2 V nominal, 1.08 V at the slow corner, 1.32 V at the fast corner
   * - VSS
     - 6 (sg13g2_IOPadVss), placed as VDD
     - 0 V
   * - IOVDD
     - 5 (sg13g2_IOPadIOVdd), one on each of the west, north and east sides and two on the south
     - 3.3 V nominal, 3.0 V at the slow corner, 3.6 V at the fast corner
   * - IOVSS
     - 5 (sg13g2_IOPadIOVss), placed as IOVDD
     - 0 V

The core grid is fed only through the twelve core supply pads, which join a TopMetal1 and
TopMetal2 ring in the ring gap. Every supply pad must be bonded. The static drop and
electromigration results assume current through all six pads of each core supply, and a
missing pad moves its share onto the ring segments and pads beside it. The I/O supplies
are placed so that the drivers of every side have an IOVDD and an IOVSS pad on that side.

Board timing
------------

The board is modelled by input drivers with 0.5 ns edges and a 10 pF load on every output.
The chip is timed against the figures below at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Signals
     - Reference
     - Timing at the pins
   * - clk
     -
     - 115 MHz (8.695 ns)
   * - rx_frame, rx_data[23:0]
     - rising edge of rx_clk (100 MHz)
     - change between 1.0 ns and 4.5 ns after the edge
   * - tx_frame, tx_data[15:0]
     - rising edge of tx_clk (clk / 2)
     - stable from 7.0 ns before the edge until the edge, changing only at the falling edge
   * - spi_mosi, spi_cs_n
     - falling edge of spi_sck (12.5 MHz or slower)
     - change between 0 and 16 ns after the edge
   * - spi_miso
     - rising edge of spi_sck
     - stable from 16 ns before the edge until the edge
   * - rst_n
     - asynchronous
     - low for at least 16 clk and 16 rx_clk cycles with both running

The output link is centre-aligned, so the receiver samples tx_data on the rising edge of
tx_clk with no added delay, and tx_clk should be routed with the data. spi_cs_n must also
keep the clk-period spacing given in :doc:`interface`.

spi_cs_n clears the SPI frame flops asynchronously, so a glitch on it ends a frame in the
middle of a transfer. Inside the block, the pad drives a buf_16 on the row under it and the
whole tree to the 23 clear pins is routed at double spacing, with a strong driver on every
net of the tree. The router's repair still warns that the spi_cs_n bond-pad net could move
by 0.71 of the supply. The extraction that it reads couples that net to no other net: all
of its 1,619.9 fF is to ground, 1,553.9 fF of it on the pad cell's own pad pin, and its
neighbours spi_sck and spi_mosi have the same figures without a warning, because they reach
no clear pin. The figure does not change with the board's driver, with the drive set to
zero, or with the neighbouring pads moved away (``make clear-noise-probe``). Inside the
chip no aggressor is named. The board should drive spi_cs_n from a low-impedance source with
clean edges and keep its trace and bond wire away from spi_sck, its neighbour on the north
edge.

Output pads
-----------

Every output (tx_clk, tx_frame, tx_data[15:0] and spi_miso) uses the kit's 16 mA pad,
sg13g2_IOPadOut16mA. :doc:`output_pads` gives the rise and fall times (10 to 90%) and the
c2p to pad delays of the kit's 4, 16 and 30 mA output pads at the 10 pF board load, at the
slow, typical and fast corners (``make pad-edge-table``, from the kit's I/O Liberty at
0.2 ns input slew). The board sees these edges at every output:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rise time at 10 pF
     - Fall time at 10 pF
   * - slow (1.08 V core, 3.0 V I/O, 125 C)
     - 3.75 ns
     - 3.55 ns
   * - typical (1.2 V, 3.3 V, 25 C)
     - 2.45 ns
     - 2.27 ns
   * - fast (1.32 V, 3.6 V, -40 C)
     - 1.73 ns
     - 1.61 ns

The load is above the pad pin's max_capacitance in the Liberty (2.10 pF at slow) but inside
its delay tables, which reach 15 pF, and the sign-off configuration names the output pad
pins with that reason. In the layout the pad registers drive c2p with 0.94 ns edges at slow,
which lengthens the pad delay to 6.1 ns but leaves the edge at the pad as in the table.

The tx data leave on the clk edge at which tx_clk falls and are sampled on the next rising
edge of tx_clk, half a tx_clk period (8.695 ns) later, so the 7.0 ns output delay leaves
1.695 ns, and 1.445 ns after the 0.25 ns setup uncertainty. tx_clk leaves through a pad of
its own, so the pad delay stands in both the data and the clock arrival and cancels, but for
the 5% variation on each side, a tenth of the pad's delay. Another pad strength therefore
moves the tx setup slack by that term alone: against the 16 mA pad's slack of +0.926 ns at
slow (run full-07), the 30 mA pad would gain about 0.02 ns and the 4 mA pad lose about
0.43 ns. The 4 mA pad's 14.2 ns rise at slow is longer than tx_clk's 8.695 ns high and
low phases, so neither tx_clk nor the data would reach full swing at 10 pF.

The data, tx_frame and the falling edge of tx_clk switch on the same clk edge, so up to 18
outputs on the east edge switch together. The ring has five IOVDD and five IOVSS pads, and
its supply rails run through every pad, filler and corner cell, but the east edge has one
pair, at its south end. The Liberty gives no supply current waveform, so the current of one
output is estimated from its edge as C x 0.8 x VIO / t, with t the 10 to 90% time, and its
rate of change as twice that over t. The package is not chosen, and 5 nH per I/O supply
connection is an assumption. The bounce below is L di/dt at the fast corner (3.6 V) for 18
outputs falling together.

.. list-table::
   :header-rows: 1

   * - Pad
     - Fall time at fast
     - di/dt per output
     - Bounce, one IOVSS pad
     - Bounce, five IOVSS pads shared
   * - sg13g2_IOPadOut4mA
     - 6.01 ns
     - 1.6 mA/ns
     - 0.14 V
     - 0.03 V
   * - sg13g2_IOPadOut16mA
     - 1.61 ns
     - 22 mA/ns
     - 2.0 V
     - 0.40 V
   * - sg13g2_IOPadOut30mA
     - 1.22 ns
     - 39 mA/ns
     - 3.5 V
     - 0.70 V

These first-order figures overstate the bounce, since a driver's current falls as its own
supply moves, but they rank the pads. The 30 mA pad nearly doubles the noise for 0.02 ns of
margin, and the 4 mA pad cuts it more than tenfold but gives edges longer than the tx_clk
phases. The 16 mA pad is the weakest of the three that gives full-swing edges at 10 pF,
so it is the one with the least noise that meets the link's timing. With the east pair
alone the estimate is still above the 0.8 V input low level of a 3.3 V receiver, and a
quiet low output, tx_clk just after its falling edge included, follows the IOVSS bounce.
The board must therefore decouple IOVDD to IOVSS close to the east edge and keep the
inductance of those supply connections low. More I/O supply pads among the link outputs
would lower the bounce but change the pad ring, which is outside this release.

Test mode pins
--------------

test_mode and scan_en must be tied low on the board in operation. On a tester, shift mode
holds both high and runs clk at 50 ns or slower (tx_clk at 100 ns). The capture cycle of each
pattern holds test_mode high and scan_en low, with the same clock and the same timing at the
pins, and every flop then takes its functional input on clk.

.. list-table::
   :header-rows: 1

   * - Signals
     - Reference
     - Timing at the pins in shift and capture
   * - rst_n, rx_frame, rx_data[23:0], spi_cs_n, spi_mosi
     - rising edge of clk
     - change between 0 and 20 ns after the edge
   * - tx_frame, tx_data[15:0]
     - rising edge of clk
     - stable from 20 ns before the next rising edge until that edge
   * - spi_miso
     - falling edge of clk
     - stable from 20 ns before the falling edge until that edge

Chain n shifts from rx_data[n] to tx_data[n] (n = 0 to 3). The chains hold 1,748, 1,748,
1,748 and 1,747 flops.

Analog notch
------------

The notch is the box from (1,440.00, 362.88) to (1,980.00, 955.08) um on the die, 540.00 x
592.20 um, at the south-east corner of the core. It is one third of the core width and of
its row height (flow/floorplan.tcl). It holds no cell and no signal or supply wire on any
layer up to TopMetal2. The core ring runs outside it in the ring gap along its south side
(TopMetal2) and east side (TopMetal1), with VSS on the inner track and VDD on the outer.
The analog block's supplies and signals must reach it through the south or east pad ring,
since the digital core has no pin for them.

The whole die is filled, the notch included, so that the 800 um density windows over the
notch do not fall below the kit's 25% minimum in the digital GDS. Inside the box the GDS
holds fill only, on the kit's fill datatype of each layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill inside the box
   * - Activ, GatPoly
     - tiles of flow/seal_and_fill.py
   * - Metal1 to Metal5
     - square tiles of flow/seal_and_fill.py, 3.0 um and 1.0 um
   * - TopMetal1, TopMetal2
     - the kit's filler script

The analog merge removes every fill shape inside the box and replaces it with the analog
block's own fill, which must keep the overlapping 800 um windows within the kit's density
limits. The fill tiles lie on a grid that crosses the box outline, so they are cut at the
outline, not kept or dropped whole. Where an analog shape comes closer to the outline than
the kit's fill spacing, the digital fill just outside it must be removed to that spacing
as well.

Spare cells
-----------

The layout carries groups of spare cells for metal-only changes, each with three
sg13g2_inv_1, two sg13g2_nand2_1, two sg13g2_nor2_1, a sg13g2_mux2_1, a sg13g2_a21o_1, a
sg13g2_a22oi_1, a sg13g2_sdfrbpq_1 and their tie cells (three sg13g2_tielo and one
sg13g2_tiehi). Release 1.2 has 61 groups, 915 cells and 10,957 um2. Groups stand about
230 um apart over the rows and 115 um apart over the bank field and the sorter channels. Every instance is named
``spare_g<group>_<cell>_<index>``. The gates' inputs are tied low (the NAND2 and AND-OR
inputs too, so their outputs are constant), their outputs are open, and they are
dont_touch. The spare flops' clock pins are on the clk tree (a leaf of the tree, balanced
with their neighbours); D, SCD and SCE are tied low and RESET_B high, Q is open, and they
are on no scan chain. A change reconnects a spare's inputs from its tie cell to the nets
that it needs, on metal only. :doc:`spare_cells` lists every spare with its master, place
and the nets that a used spare joins, generated from release 1.2's final layout by ``make
spare-table``.

Release 1.1
-----------

Release 1.1 is release 1.0.3 with one metal-only change, which mends the time sorter's jump
rule (review finding LF-6). At a jump the new window now starts min(delay, 31 - delay)
buckets before the jump's hit, so released bucket times never step back (:doc:`specification`,
Time sorter). The change rewires ten spare cells and the delay operand pins of the sorter's
base subtractor. No cell is added, moved, resized or removed, the scan chains are as before,
and no spare flop is used.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - g14
     - a21o_0, inv_0, mux2_0
     - window_set and delay[4], which inverts the low delay bits at a jump; delay bit 0 of the operand
   * - g11
     - inv_0, mux2_0
     - inverted delay bit 1 of the operand
   * - g12
     - mux2_0
     - inverted delay bit 2 of the operand
   * - g15
     - mux2_0, inv_0, nor2_0, inv_1
     - delay bits 3 and 4 of the operand and their inverses

After the change 965 spare cells are left, the 260 tie cells among them: 191 inverters, 130
NAND2, 129 NOR2, 61 mux2, 64 a21o, 65 a22oi and 65 flops. Groups g11, g12, g14 and g15 have
no mux2 left, and g14 no a21o.

The change reroutes 37 nets, the 26 that it reconnects and 11 neighbours that the router
moved. Nine masks change: Metal1 to Metal5 and Via1 to Via4, with the metal fill of Metal2 to
Metal5 around the new wires. Every layer from the wells to Cont, Metal1's fill, and TopVia1
to TopMetal2 are unchanged (``make eco-layers`` at commit 7ff1f14, which compares every layer of the two GDS
files; ``make metal-layers`` now).

At the pins, nothing changes while RELEASE_DELAY is 15 or less. With a larger delay, a hit
that arrives after a jump with a time more than 31 - delay buckets before the jump's hit is
counted in LATE_DROPS and gives no record, where release 1.0.3 filed it and could release it
after later times. Every other count and record is as before.

Markers inside the kit's cells
------------------------------

The sign-off reads the SRAMs and pads as black boxes. The kit's full deck on the merged
GDS (``make kit-drc``) also reads their layout and reports markers that the kit's cells
hold as shipped.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - metal1_pin_Offgrid
     - 2,048 (``make kit-drc`` on the release 1.0.1 layout, run full-06)
     - inside RM_IHPSG13_1P_BLDRV of the kit's 64x64 SRAM (RM_IHPSG13_1P_64x64_c2_bm_bist) as shipped, allowed by name in ``make kit-drc``
   * - Pad.fR
     - 924, six Pad.fR rules (sign-off drc of run full-05); recommended rules, left out of ``make kit-drc``
     - where the kit's bond pad meets its I/O cell, noted and not counted by the sign-off

   * - M2.c1
     - 4 (``make kit-drc`` on the release 1.0.2, 1.0.3 and 1.1 layouts, extra rule set in deep mode)
     - inside RM_IHPSG13_2P_ROWDEC7, the row decoder of the kit's 2P SRAM (RM_IHPSG13_2P_512x32_c2_bm_bist), where the decoder and its RM_IHPSG13_2P_DEC04 child each place the same via pair at one spot; allowed by name in ``make kit-drc`` from release 1.1 on

The extra rule set runs on one core in the deck's deep mode, about five hours on this
die. The four M2.c1 markers of release 1.0.1's record, then placed in the seal ring at the
die's corner, are these markers, read in their cell's coordinates. The seal ring alone at
the die's size and the four die corners with the pad corners and fill are clean
(``make seal-ring-drc``, ``make seal-corner-drc``).

The M2.c1 markers come from the kit's cell as shipped and from the deck's deep mode, not
from the project's merge. The 2P SRAM alone, through the whole extra rule set, is clean in
deep and in flat mode (``make kit-drc-macro``). Placed twice under one top, upright and
mirrored as on the die, with nothing else from the project and cut to Metal2, Via1 and the
SRAM marker, it gets M2.c1 markers at the doubled via pair in deep mode and none in flat mode
(``make kit-drc-macro-pair``). The merge joins 36 cells that the two kit SRAMs share by name,
which hold the same shapes in both, and none of them lies at the markers. The rule is
therefore allowed by name for that SRAM, as metal1_pin_Offgrid is for the 64x64 one.

Hand-off views
--------------

Every hand-off view is written by ``make handoff`` into build/handoff from the final
database of the layout flow. None is committed, and each is rebuilt from a clean checkout
and the installed tools. The timing model, parasitics and delays of each corner are
written in a separate tool session, because a session that holds several corners gives
the fast views the slow corner's clock arrivals. build/handoff/SHA256SUMS lists every view
with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - View
     - File in build/handoff
     - Command
     - Notes
   * - GDS with pad ring, seal ring and fill
     - hakodate_clu.gds
     - ``make handoff``
     - a copy of build/flow/final/hakodate_clu.gds
   * - Abstract
     - hakodate_clu.lef
     - ``make handoff``
     - the 2,340 x 2,500 um die, with 52 signal and 4 supply pins on the bond pad openings (TopMetal2) and every layer in use blocked
   * - Timing model per corner
     - hakodate_clu_slow.lib, hakodate_clu_typ.lib, hakodate_clu_fast.lib
     - ``make handoff``
     - the chip at its pads in functional mode, from the extracted layout
   * - Netlist for simulation
     - hakodate_clu.v
     - ``make handoff``
     - without physical-only cells, as build/flow/final/hakodate_clu.v from the same database
   * - Netlist for LVS
     - hakodate_clu.lvs.v
     - ``make handoff``
     - every cell with its supply pins, except the bond pads
   * - Parasitics per corner
     - hakodate_clu_slow.spef, hakodate_clu_typ.spef, hakodate_clu_fast.spef
     - ``make handoff``
     - one extraction, with the capacitance scaled per corner
   * - Delays per corner
     - hakodate_clu_slow.sdf, hakodate_clu_typ.sdf, hakodate_clu_fast.sdf
     - ``make handoff``
     - cell and wire delays with the timing checks of the corner's Liberty, the input edges at the pads taken as ideal
   * - Constraints per mode
     - sdc/func.sdc, sdc/bist.sdc, sdc/shift.sdc, with sdc/margins.sdc and sdc/board.sdc
     - ``make handoff``
     - copies of constraints/, as the sign-off timing reads them

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - SRAM macros
     - Capacitance factor
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
     - 1.00
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C
     - 0.88

Each corner reads the standard cell, I/O pad and both SRAM libraries of that corner. The
SRAM macros have no fast view at -40 C, so their -55 C view is used.

The kit has one calibrated rule set for the extraction of routed metal, the platform's
rcx_patterns.rules, which is also the only set that the PDK's flow configuration
selects. The min, nom and max rule sets beside it in the PDK (libs.tech/librelane/openrcx)
are marked there as generated with open tools and are left unselected, so they are not
used here. There is therefore no corner-specific extraction. The SPEF of each corner holds
the same extraction, and the slow and fast files scale every capacitance by 1.12 and 0.88
through their ``*C_UNIT`` line, as the sign-off timing does with its files. Resistance
is the same at all three corners. The cut resistance of every via layer is taken from the
technology LEF (Via1 to Via4 at 20 ohm), because the database carries the values of the
flow's wire estimates, a tenth of that.

The timing models are written from func.sdc with the ``set_driving_cell`` lines of
board.sdc removed, because the model would otherwise count the board driver into every
arc, the clock ports included. The 10 pF board load stays. The model leaves out path
exceptions that name ``-to`` or ``-through`` points, among them the hold multicycle to the
tx outputs, so it is tighter than the SDC there. The copy of the constraints that was used
is kept in build/handoff/work/sdc, beside the log of each session.

The SDC files are the ones that the sign-off timing reads. bist.sdc sources func.sdc, and
func.sdc and shift.sdc source margins.sdc and board.sdc from the same folder, so the five
files must stay together. For timing of the final layout, set the Tcl variable
``clock_tree_built`` to 1 before a mode's file is read, so that margins.sdc propagates the
clocks.

The final layout contains the physical-only cells below. The simulation netlist leaves
out all of them. The LVS netlist keeps every cell with its supply pins, except the bond
pads, which are metal on their pad's net and have no circuit in the kit. The layout has no
decap and no tap cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Instances
   * - sg13g2_fill_1, _2, _4, _8
     - core fill
     - 66,154 (run full-03)
   * - sg13g2_antennanp
     - antenna diode
     - 6 (run full-03)
   * - sg13g2_Filler200, 400, 1000, 4000, 10000
     - pad ring fill
     - 119
   * - sg13g2_Corner
     - pad ring corner
     - 4
   * - bondpad_70x70
     - bond pad
     - 74

Memory BIST on the final netlist
--------------------------------

``make bist-final`` runs the memory BIST on the final netlist
(build/flow/final/hakodate_clu.v) with the kit's cell, pad and SRAM models and the slow
corner's delays (build/handoff/hakodate_clu_slow.sdf, written from the extracted final
layout). clk runs at 8.695 ns (115 MHz) and rx_clk at 10 ns. The testbench
(tests/final_netlist/bist_final_tb.sv) drives the chip through its pins only and holds
test_mode and scan_en low, as in operation. It releases rst_n, reads ID, sets both soft
resets in CONTROL, starts the BIST with COMMAND bit 1, reads STATUS until the done bit is
set, and then reads BIST_RESULT once.

The run passes only when every macro shows its done bit set and its fail bit clear
(BIST_RESULT 0xFF00), STATUS shows the pass bit, the SDF is read without a parse error and
the simulator exits without an error. The result of each macro is printed on a separate
line.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Fail bit
     - Done bit
   * - 512x32 two-port
     - u_core.u_sorter_ram_0 to u_core.u_sorter_ram_3
     - 0 to 3
     - 8 to 11
   * - 512x32 two-port
     - u_core.u_queue_ram_0, u_core.u_queue_ram_1
     - 4, 5
     - 12, 13
   * - 64x64 single-port
     - u_core.u_sums_ram
     - 6
     - 14
   * - 64x64 single-port
     - u_core.u_meta_ram
     - 7
     - 15

Timing checks are reported by instance but do not make outputs unknown, because a check on
the first stage of a synchronizer, or on the scan input of a flop while scan_en is low,
does not stand for a fault. Where the delay file gives a scan flop's D and SCD one limit,
the bench runs a second time with a probe on those two pins, and the pin that moved at the
violation's data event is the one judged (tools/README.rst). Note that the SDF names the bond pads and antenna diodes, which
the simulation netlist leaves out, so the wire delays on their nets are not applied.

``make bist-final-fault`` shows that the check fails on a bad memory. It runs the same
sequence with a copy of the kit's single-port SRAM model, made under
build/checks/bist_final, whose read data bit 5 is stuck at 0. It passes only if the BIST
run fails with u_sums_ram and u_meta_ram reported as failing and the other six macros as
passing.
