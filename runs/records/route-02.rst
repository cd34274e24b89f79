route-02: routed timing and shift-mode hold
===========================================

With the wire estimates taken from the kit's extraction rules and the SRAM clock pins hung
on the register tree by the arrival of the registers that talk to them, the routed design
met setup at +0.482 ns and functional hold at +0.230 ns (slow) and +0.095 ns (fast).

Shift mode missed hold on the scan and tester input ports::

    shift slow: setup +18.9 ns, hold -1.209 ns
    shift fast: hold -0.570 ns

The shift constraints hold the ports against the ideal clk edge, with no credit for the
tree, so the port paths see the whole insertion delay as hold. A scripted ECO on the routed
database (flow/eco.tcl) repairs hold on those paths only, with 186 delay cells, and
reroutes the nets it touched. After it, shift hold was +0.272 ns and +0.104 ns. The
delay cells took the rx input setup slack in function down to about +0.9 ns.

Counting the shift port delays from the mean clock arrival would make most of the delay
cells unnecessary. That is a change of the shift constraints and is not made yet.
