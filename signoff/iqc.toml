# ==============================================================================
# iqc.toml : sign-off configuration of the iqc block
# ==============================================================================

include = "signoff/iqc.limits.toml"
design  = "design.json"

# 133,000 cells: every tool gets four times its usual time
patience = 4

# core_clk and cfg_clk come from one PLL, cfg_clk divided by two at the SoC top
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth.v"
odb   = "build/final.odb"
gds   = "build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqc_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# coef_ready's output budget, from the specification
[[timing.port]]
name      = ["coef_ready"]
modes     = ["func"]
output_ns = [0.0, 0.380]

# Scan ports in functional mode, timed on core_clk though nothing uses them
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.380]

# Shift mode: every port on scan_clk, with a fifth of its period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's own models have other ports or none.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their enables and the chains are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the rx or register clock to core_clk"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the AXI responses are OKAY or SLVERR, so their low bit is always 0"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# A Gray pointer's top bit equals the binary pointer's, and synthesis keeps
# one flop for both under either name, hence the wildcards.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_*", "u_rx_fifo.read_*"]
reason = "Gray pointers of the rx FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.overflow_flag"]
reason = "sticky overflow flag, held until a reset"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.memory*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_rx.u_stage2"]
reason = "rx reset, taken by the core through a clocked synchronizer for the frame cut"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own synchronizers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "asynchronous reset pins; shift mode has no reset bypass"
