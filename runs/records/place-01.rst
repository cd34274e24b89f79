place-01: first placement on the planned floorplan
==================================================

The full design with eight clusters per bank was synthesized (32,461 cells without pads,
6,638 flops swapped for scan flops) and placed on the planned floorplan: core 1,600 x
1,780 um, die 2,320 x 2,500 um, the macro column at the west side and the notch free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 37,729
   * - Utilization of the free core
     - 50.5% of 1.385 mm2
   * - By region: west strip, channels, bank field, north strip
     - 32.1%, 52.7%, 54.0%, 42.5%
   * - Worst setup slack, clk to clk
     - -1.47 ns
   * - Worst setup slack, tx_data with ideal clocks
     - -5.53 ns
   * - Global placement overflow
     - 0.099
   * - Trial route
     - tightest area at 119%, routable

The tx_data figure cannot be judged with ideal clocks, because the forwarded tx_clk then
lacks its own divider and pad delay, which the data path has. It was judged after the
clock tree.

The clk path ran from the cluster engine through a bank's shared read mux into the 20-bit
oldest-entry compare of the table manager::

    Startpoint: u_core.u_cluster_engine (merge and update select registers)
    Endpoint:   u_core.u_table_manager.oldest_index
    slack (VIOLATED)  -1.47

The scanned time is now registered before the compare, which costs one cycle on a forced
close and nothing else.

The scan-out muxes that the flow put ahead of tx_data[3:0] added about 1.1 ns to those
four outputs only, against 1.7 ns of planned margin on the forwarded clock. The chains now
end on the tx_data output registers themselves. The project's placed-design check also
found the four muxes without supply connections, which the same change removes.
