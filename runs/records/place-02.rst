place-02: placed timing on the final outline
============================================

The placement of route-05 (core 1,620 x 1,780 um, commit 48d6a7c) was read at the slow
corner with 5% OCV and 0.25 ns of uncertainty, first as placed and then after a trial
timing repair in the same session that is not saved. The flow itself repairs timing
after the clock tree, so the placed database carries the synthesis gate sizes and the
placer's buffers only.

.. list-table::
   :header-rows: 1

   * - Path group
     - As placed
     - After the trial repair
   * - clk, register to register
     - -4.16 ns (cluster_engine wr_meta)
     - +0.743 ns (time_sorter ram_data)
   * - rx_clk
     - met
     - +3.728 ns
   * - crossings bounded by 8.695 ns
     - +3.64 ns
     - +3.506 ns
   * - tx_data to the forwarded tx_clk, ideal clocks
     - -6.47 ns
     - not judged before the tree

The worst path as placed runs from the E3 bypass select through the peak compare of the
metadata word (tot, then pixel) into the write register. Its unsized gates drive up to
0.11 pF with slews of 2.3 ns. Sizing alone brings every register path within the cycle,
so no RTL change was made for it. The forwarded-clock outputs cannot be judged with ideal
clocks, because the tx_clk port then lacks its own divider and pad delay. After the tree
they read +1.195 ns at route-04.

The figures come from ``make place_report``, which now prints both readings.
