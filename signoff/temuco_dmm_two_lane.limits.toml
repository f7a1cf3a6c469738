# ==============================================================================
# temuco_dmm_two_lane.limits.toml     Temuco-DMM two-lane sign-off limits
# ==============================================================================
# Figures of the Temuco-DMM specification: ASAP7, clk_core at SS,
# 0.63 V, 100 C; hold also at FF.  Modes: func, shift.

kind = "block"
kit  = "asap7"

# Ceiling, twice the planned size: synthesis settings alone move the count by
# half.  One lane synthesizes to 87,237 cells; a second decode lane with its
# interpolator adds about 69,000, so the planned size is 156,000.
cells = 312000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x34 = 1.2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: both clock ports run at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# Hit request from traversal
[[timing.port]]
name      = "hit_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Micro-triangle output to the intersection unit
[[timing.port]]
name      = "tri_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L1 read request and response
[[timing.port]]
name      = "l1_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads, every port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained throughput, workload run: two lanes sustain one micro-triangle
# every 3 cycles
[[goal]]
figure = "bench_cycles_per_triangle"
max    = 3.0

# Resident block and parent sub-triangle hit
[[goal]]
figure = "bench_parent_hit_latency_cycles"
max    = 18
