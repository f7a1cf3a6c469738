# ==============================================================================
# temuco_dmm_two_lane.toml     Sign-off configuration, two-lane block
# ==============================================================================

include  = "signoff/temuco_dmm_two_lane.limits.toml"
design   = "design.json"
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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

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
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------
# 177.714 x 266.490 um, from the frozen netlist at 56% (specification, section
# on the outline); a change needs a run record with its cause
[[goal]]
figure = "die_area_um2"
min    = 47358.9
max    = 47359.1

# ------------------------------------------------------------------------------
# Energy goal of the release
# ------------------------------------------------------------------------------
# Power in the workload times its cycles per micro-triangle and the period.
# Two lanes draw more power than one, so the one-lane goal in milliwatts
# gives way to one per micro-triangle (release 1.4: 236 pJ).
[[goal]]
figure = "energy_pj_per_triangle"
value  = "power_mw * bench_cycles_per_triangle * 0.943"
max    = 260.0

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
          "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
          "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register bits are CONTROL bits 3:0 and ERROR bits 1:0"

# ------------------------------------------------------------------------------
# Faults on the probe-disable logic
# ------------------------------------------------------------------------------
# Each patch changes a copy of the RTL; the bench must fail on it. The first
# forces the miss through compare_valid instead of compare_read, which hangs
# the lane.

[[fault]]
patch = "tests/cases/probe_disable_fault_compare_valid.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/probe_disable_fault_write_ignored.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/probe_disable_fault_reset_kept.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/probe_disable_fault_readback_zero.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/probe_disable_fault_version_one.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/probe_disable_fault_fills_stopped.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/probe_disable_fault_flush_keeps.patch"
fails = "bench:run/test=probe_disable"

# ------------------------------------------------------------------------------
# Faults on the SRAM clock gates
# ------------------------------------------------------------------------------
# The gate of tag macro 0 stops the scrub's edges after a core reset; the
# wrapper's assertion that CE implies the gate's enable must fail the run
# that resets the core alone in mid-traffic.

[[fault]]
patch = "tests/cases/macro_gate_fault_scrub_lost.patch"
fails = "bench:run/test=reset_core"

# ------------------------------------------------------------------------------
# Faults on the halt-on-error setting
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/halt_on_error_fault_never_set.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/halt_on_error_fault_readback_zero.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/halt_on_error_fault_version_two.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/halt_on_error_fault_flush_keeps_setting.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/halt_on_error_fault_reset_kept.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/halt_on_error_fault_register_reset_clears.patch"
fails = "bench:run/test=reset_reg"

[[fault]]
patch = "tests/cases/halt_on_error_fault_ignores_malformed.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_ignores_stray.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_without_setting.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_ready_kept.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_halt_early.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_halt_late.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/cases/halt_on_error_fault_halt_sticky.patch"
fails = "bench:run/test=malformed"

# ------------------------------------------------------------------------------
# Two-lane hazards
# ------------------------------------------------------------------------------
# Directed cases on the hazards of two lanes, with vectors written by
# model/gen_two_lane_cases.py from the reference model.

[[extra_bench]]
top       = "dmm_two_lane_tb"
files     = ["tb/dmm_tb_l1_model.sv", "tb/dmm_tb_reg_master.sv", "tb/dmm_tb_scoreboard.sv",
             "tb/two_lane/dmm_two_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=d1_latency", "+test=unpin", "+test=fill_key", "+test=macro_share", "+test=round_robin",
             "+test=flush", "+test=scrub", "+test=reset_core", "+test=reset_reg", "+test=fill_latency",
             "+test=probe_wait_latency", "+test=direction_special", "+test=api_order", "+test=scrub_flush"]

# ------------------------------------------------------------------------------
# Faults on the two-lane hazards
# ------------------------------------------------------------------------------
# The extra bench runs under coverage and mutants only, and the command names
# none of its runs when one fails, so each fault is judged by the project's
# own runner of that bench, on the case that the patch aims at.

[[fault]]
patch   = "tests/cases/two_lane_fault_broadcast_any_slot.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=macro_share"
says    = "two-lane bench: macro_share FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_copy_kept_at_reset.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=reset_core"
says    = "two-lane bench: reset_core FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_curve_old_order.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=api_order"
says    = "two-lane bench: api_order FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_scrub_restart_in_reset.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=scrub_flush"
says    = "two-lane bench: scrub_flush FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_d1_younger_lane_first.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=d1_latency"
says    = "two-lane bench: d1_latency FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_fill_beat_extra_cycle.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=fill_latency"
says    = "two-lane bench: fill_latency FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_fill_duplicate_key.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=fill_key"
says    = "two-lane bench: fill_key FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_flush_no_scrub.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=scrub"
says    = "two-lane bench: scrub FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_flush_spares_pinned.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=flush"
says    = "two-lane bench: flush FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_probe_wait_extra_cycle.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=probe_wait_latency"
says    = "two-lane bench: probe_wait_latency FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_read_grant_ignored.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=macro_share"
says    = "two-lane bench: macro_share FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_register_reset_clears_probe_disable.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=reset_reg"
says    = "two-lane bench: reset_reg FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_robin_fixed_priority.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=round_robin"
says    = "two-lane bench: round_robin FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_scrub_fills_held.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=scrub"
says    = "two-lane bench: scrub FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_skid_bypassed.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=round_robin"
says    = "two-lane bench: round_robin FAIL"

[[fault]]
patch   = "tests/cases/two_lane_fault_unpin_one_a_cycle.patch"
command = "make --no-print-directory bench-two-lane TWO_LANE_DIR=fault_bench TWO_LANE_TESTS=unpin"
says    = "two-lane bench: unpin FAIL"
