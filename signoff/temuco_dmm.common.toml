# ==============================================================================
# temuco_dmm.common.toml     Sign-off settings shared by base and ECO
# ==============================================================================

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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["l1_req_data[43]", "l1_req_data[44]", "l1_req_data[45]", "l1_req_data[46]", "l1_req_data[47]",
          "l1_req_data[48]", "l1_req_data[49]", "l1_req_data[50]", "l1_req_data[51]", "l1_req_data[52]",
          "l1_req_data[53]", "l1_req_data[54]", "l1_req_data[55]", "l1_req_data[56]", "l1_req_data[57]",
          "l1_req_data[58]", "l1_req_data[59]", "l1_req_data[60]", "l1_req_data[61]", "l1_req_data[62]",
          "l1_req_data[63]"]
reason = "bits 63:43 of an L1 read request are zero by the interface description"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets: asserted asynchronously, released through reset_sync in each domain
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "core reset pin into its reset_sync on clk_core and the copy on clk_reg"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
reason = "register reset pin into its reset_sync on clk_reg and the copy on clk_core"

# Toggle handshake of the register port
[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_cdc.request_toggle"]
gated_by = ["u_reg_cdc.register_reset_copy.stage_second", "u_reg_cdc.register_side_reset_synchronizer.stage_second"]
reason   = "request toggle into clk_core through sync_2ff, cleared by the crossing's reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_cdc.acknowledge_toggle"]
gated_by = ["u_reg_reset_sync.stage_second", "u_reg_cdc.core_reset_copy.stage_second", "u_reg_cdc.register_side_reset"]
reason   = "acknowledge toggle into clk_reg through sync_2ff, cleared by the crossing's reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.register_side_reset"]
reason = "the register side's reset flag into clk_core through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.held_write", "u_reg_cdc.held_addr", "u_reg_cdc.held_wdata"]
reason = "access fields held stable until the request toggle has crossed; taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.response_data"]
reason = "read data held stable until the acknowledge toggle has crossed; taken on the synchronized toggle"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Power goal of the release
# ------------------------------------------------------------------------------
# The SRAM clock gates remove the macros' idle clock edges; the specification
# derives the expected saving from each macro's enabled fraction in the
# workload (section on power). Release 1.2 drew 74.8 mW.
[[goal]]
figure = "power_mw"
max    = 65.0
