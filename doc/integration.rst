Hakodate-CLU integration notes
==============================

Hakodate-CLU is delivered as a complete die with its pad ring, seal ring and fill. It is
not a block for a larger die. These notes give what the package, the board and the analog
group need.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Where
   * - GDS with pad ring, seal ring and fill
     - ``make signoff``
     - build/flow/final/hakodate_clu.gds
   * - Netlist
     - ``make signoff``
     - build/flow/final/hakodate_clu.v
   * - DEF
     - ``make signoff``
     - build/flow/final/hakodate_clu.def
   * - SPEF per corner
     - the sign-off run
     - build/signoff/hakodate_clu/parasitics/
   * - SDC per mode
     - committed
     - constraints/func.sdc, bist.sdc, shift.sdc
   * - LEF and Liberty per corner
     - ``make handoff``
     - build/handoff/

None of these is committed. Every one is rebuilt from a clean checkout and the installed
tools.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Voltage
   * - VDD
     - 6 (sg13g2_IOPadVdd), one or more per side
     - 1.2 V nominal, 1.08 V at the slow corner
   * - VSS
     - 6 (sg13g2_IOPadVss), one or more per side
     - 0 V
   * - IOVDD
     - 5 (sg13g2_IOPadIOVdd)
     - 3.3 V nominal
   * - IOVSS
     - 5 (sg13g2_IOPadIOVss)
     - 0 V

The core grid is fed only through the twelve core supply pads. Every pad must be bonded,
because the static drop and electromigration results assume current through all six of
each core supply.

Analog keep-out
---------------

The south-east notch of the core, one third of its width and one third of its height,
carries no cell, wire, fill or grid shape on any layer. It is reserved for the analog
group's temperature sensor and reference. Because it holds no fill, the density windows of
800 um that overlap it fall below the kit's 25%, so the merged analog layout must bring
its own fill. Their supplies and signals must reach it
through the south or east pad ring, since the digital core has no pin for them.

Board
-----

Every output pad drives a 10 pF board load. The input link's forwarded clock rx_clk must
arrive with the data within the input delay of 1.0 ns to 4.5 ns. The output link is
centre-aligned, so the receiver samples tx_data on the rising edge of tx_clk with no
added delay. test_mode and scan_en must be tied low on the board in operation.
