# ==============================================================================
# temuco_dmm.toml     Sign-off configuration, flat block
# ==============================================================================

include = "signoff/temuco_dmm.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/temuco_dmm"
stage = "final"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

[files]
synth = "$build/synth.v"
def   = "$build/$stage.def"
gds   = "$build/temuco_dmm.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets the limits leave open
# ------------------------------------------------------------------------------

# Scan chain on clk_reg, at the register port's budget
[[timing.port]]
name      = "scan_in[16]"
input_ns  = [0.0, 1.6]

[[timing.port]]
name      = "scan_out[16]"
output_ns = [0.0, 1.6]

# Scan chains on clk_core, at the hit request's budget
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Shift mode keeps the functional budgets at every interface
[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "tri_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "l1_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
