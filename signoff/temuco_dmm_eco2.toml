# ==============================================================================
# temuco_dmm_eco2.toml     Sign-off configuration, metal-only ECO 2
# ==============================================================================

include = ["signoff/temuco_dmm.limits.toml", "signoff/temuco_dmm.common.toml"]
design  = "$build/design.json"
patience = 3

[vars]
build = "build/temuco_dmm_eco2"
base  = "build/temuco_dmm"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

# The synthesized netlist is the patched RTL's, against which the ECO's
# netlist is proved
[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/temuco_dmm.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The copy's bench runs name its vectors, so the workload run does too
[power]
workload = "test=workload,vectors=cases"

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
# Crossings
# ------------------------------------------------------------------------------
# The new held_wdata[3] flip-flop is a spare, whose instance name is kept and
# whose output net names its inverted value (u_reg_cdc.held_wdata_n[3]), so
# the base's qualified entry for u_reg_cdc.held_wdata does not name it

[[crossing]]
scheme = "qualified"
from   = ["spare_001_flop_1"]
reason = "held_wdata[3] on a spare clk_reg flip-flop; held stable until the request toggle has crossed and taken on the synchronized toggle, as the other held_wdata bits"

# ------------------------------------------------------------------------------
# Frozen from the routed 1.4 database
# ------------------------------------------------------------------------------

# The ECO only reconnects spare cells: no cell is added, removed, moved or
# resized, and the layers above M5 keep every shape. M5 is left out because
# the via onto the reg_wdata[3] pin adds an M5 landing inside the pin, which
# leaves the merged M5 mask unchanged.
[frozen]
start  = "$base/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "metal-only ECO 2 on the spare cells of release 1.4"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Faults on the ECO's logic
# ------------------------------------------------------------------------------
# Each patch changes the ECO's copy of the RTL in the build; the bench must
# fail on it.

[[fault]]
patch = "tests/cases/eco2_fault_never_set.patch"
fails = "bench:run/test=registers,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_readback_zero.patch"
fails = "bench:run/test=registers,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_version_two.patch"
fails = "bench:run/test=registers,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_flush_keeps_setting.patch"
fails = "bench:run/test=registers,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_reset_kept.patch"
fails = "bench:run/test=reset_core,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_register_reset_clears.patch"
fails = "bench:run/test=reset_reg,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_ignores_malformed.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_ignores_stray.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_without_setting.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_ready_kept.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_halt_early.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_halt_late.patch"
fails = "bench:run/test=malformed,vectors=cases"

[[fault]]
patch = "tests/cases/eco2_fault_halt_sticky.patch"
fails = "bench:run/test=malformed,vectors=cases"
