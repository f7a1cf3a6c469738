# ==============================================================================
# temuco_dmm.toml     Sign-off configuration, flat block
# ==============================================================================

include = ["signoff/temuco_dmm.limits.toml", "signoff/temuco_dmm.common.toml"]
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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
          "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
          "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register bits are CONTROL bits 2:0 and ERROR bits 1:0"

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
