# -----------------------------------------------------------------------------
# tmu_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = ["signoff/tmu_top.limits.toml", "signoff/tmu_top.ir.toml"]
design  = "designs/tmu_top.json"
patience = 4

[files]
synth = "build/flow/tmu_top/1_synth.v"
odb   = "build/flow/tmu_top/6_final.odb"
gds   = "build/flow/tmu_top/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tmu_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tmu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_top.sdc"]

# =============================================================================
# Ports the specification leaves to the project
# =============================================================================
# Test ports and resets carry nothing at speed in the functional modes and get
# a tenth of the clk period. In shift mode every port keeps at least the
# smallest functional budget.
[[timing.port]]
name      = "*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.090]
output_ns = [0.0, 0.090]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tmu_slice"
lef  = "build/flow/tmu_slice/views/tmu_slice.lef"
gds  = "build/flow/tmu_slice/6_final.gds"
lib  = { slow = "build/flow/tmu_slice/views/tmu_slice_SS.lib", typical = "build/flow/tmu_slice/views/tmu_slice_TT.lib", fast = "build/flow/tmu_slice/views/tmu_slice_FF.lib" }

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, sampled by two-stage synchronizers"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# =============================================================================
# Power
# =============================================================================
[power]
macro_mw.fakeram7_2048x39 = 2.0

# =============================================================================
# Coverage exclusions
# =============================================================================
[[coverage.exclude]]
module = "tmu_ctrl"
text   = ["default: begin"]
reason = "the phase register is only ever loaded with codes 0 to 4, so no input reaches the recovery arm for codes 5 to 7"
