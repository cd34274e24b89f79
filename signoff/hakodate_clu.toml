include = "signoff/hakodate_clu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hakodate_clu.v"
def = "build/flow/final/hakodate_clu.def"
gds = "build/flow/final/hakodate_clu.gds"

# the layout is read from DEF, which needs the pads' LEF beside the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the pads' Liberty is not part of the kit's cell library, so each corner adds its own view
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_tx_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "every output drives the 10 pF board load, above the output pad's own capacitance limit but within its delay tables"

# link crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.write_gray", "u_core.u_link_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit a step"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.memory"]
reason = "FIFO words are read only below the synchronized write pointer, and are held until it has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.link_request", "u_core.u_link_fifo.write_reset"]
reason = "link soft reset handshake levels between the two sides of the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.datapath_reset"]
reason = "datapath soft reset level into the link receiver"

# spi crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.spi_request", "u_core.u_csr_block.spi_acknowledge"]
reason = "request and acknowledge levels of the register access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.header", "u_core.u_spi_target.data_shift", "u_core.u_csr_block.spi_read_data"]
reason = "address, write data and read data are held while the request or the acknowledge is high, and are taken behind its synchronizer"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pad reset is sampled by a two-flop synchronizer in the clk and rx_clk domains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches four chains that end on the tx_data[3:0] output registers"

# the peak: the input link at 50 Mhit/s of four-hit clusters on all four sensors, with the output
# link streaming; the workload run checks the rate and the record spacing over this window
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Release 1.2's power target, on the core: release 1.1's power at the peak, typical corner, in run
# full-11 was 75.035 mW, 32.078 mW of it the pads' and 42.957 mW the core's, so the goal is
# 32.078 + 0.85 x 42.957 = 68.591 mW (runs/records/power-01.rst)
[[goal]]
figure = "power_mw"
max = 68.591
