# ==============================================================================
# temuco_dmm_eco1.toml     Sign-off configuration, functional ECO 1
# ==============================================================================

include = ["signoff/temuco_dmm.limits.toml", "signoff/temuco_dmm.common.toml"]
design  = "$build/design.json"
patience = 3

[vars]
build = "build/temuco_dmm_eco1"
base  = "build/temuco_dmm"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

# The synthesized netlist is the patched RTL's, which the ECO copies from
[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/temuco_dmm.gds"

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
# Frozen from the routed 1.1 database
# ------------------------------------------------------------------------------

# Removed: the old cones of compare_read and of read data bits 2, 8 and 9,
# which the copied cones replace and nothing else reads. Added to the clock
# tree: the three new flip-flops (CONTROL bit 2 and write-data bit 2 on each
# side of the crossing), each on a leaf net of its own clock.
[frozen]
start  = "$base/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_098801_", "_098810_", "_098811_", "_098812_", "_098813_", "_098814_", "_127640_",
          "_128918_", "_128919_", "_128927_", "_128928_", "_128929_", "_128930_",
          "u_regs.probe_disable$_DFFE_PP_", "u_reg_cdc.held_wdata[2]$_DFFE_PP_",
          "u_reg_cdc.access_wdata[2]$_DFFE_PP_"]
reason = "ECO 1 adds CONTROL bit 2: the changed registers' old cones are removed and three flip-flops are new"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# The patch copies 29 gates and 3 flip-flops; hold repair of the new links
# and inputs may add about as many again
[[goal]]
figure = "cells_added"
max    = 50

# ------------------------------------------------------------------------------
# Faults on the ECO's logic
# ------------------------------------------------------------------------------
# Each patch changes the ECO's copy of the RTL in the build; the bench must
# fail on it. The first is the fault the plan's review found: the miss
# forced through compare_valid, which hangs the lane.

[[fault]]
patch = "tests/cases/eco1_fault_compare_valid.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/eco1_fault_write_ignored.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/eco1_fault_reset_kept.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/eco1_fault_readback_zero.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/eco1_fault_version_one.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/eco1_fault_fills_stopped.patch"
fails = "bench:run/test=probe_disable"

[[fault]]
patch = "tests/cases/eco1_fault_flush_keeps.patch"
fails = "bench:run/test=probe_disable"
