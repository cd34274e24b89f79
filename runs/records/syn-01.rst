syn-01: first full synthesis and the bank size
==============================================

The first synthesis of the complete RTL ran at the slow corner with twelve clusters per
bank. It gave 38,266 cells, against about 32,000 planned.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - cluster_bank (each of four)
     - 4,539 to 4,544
   * - cluster_engine
     - 4,102
   * - time_sorter
     - 3,585
   * - table_manager
     - 2,840
   * - csr_block
     - 2,556
   * - link_fifo
     - 2,244
   * - centroid_unit
     - 1,796
   * - mbist
     - 1,522
   * - pads and glue
     - 397
   * - out_queue, link_tx, link_rx, spi_target
     - 366, 298, 195, 165

A bank entry costs about 309 cells (59 flops, a clock gate, the four box compares and the
update logic), a little above the plan's 290. Eight entries per bank remove about 4,950
cells and give about 33,300, the nearest to 32,000 within the accepted range of 8 to 16.
``CLUSTERS_PER_BANK`` was set to 8.

The sorter's per-bucket counts and tags (736 flops) put it above the plan's 3,000 cells,
and the four units of the data path outside the cluster subsystem came in about 2,000
cells below the plan, so the balance between units differs from the plan's table.
