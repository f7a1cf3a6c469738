# =============================================================================
# equiv_job.py     Equivalence job for the placed netlist
# =============================================================================

import sys

folder, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]

print("input_paths:")
print("  - ['in/ref.v']")
print("  - ['in/net.v']")
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: [%s]" % ", ".join("'%s'" % name for name in libraries))
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk_core', 'clk_reg']")
# Two asynchronous clocks: glitches and crossings are left to the crossing check
print("control_rule: off")
print("constants: {scan_en: 0, test_mode: 0}")
# Both resets held for a few ticks, as at power-up
print("reset: {rst_core_n: 0, rst_reg_n: 0}")
print("reset_cycles: 4")
# Data registers have no reset: each may start at any value after it
print("unset_registers: chosen_after_reset")
print("hints: ['in/stages']")
print("budget_wall_s: 2400")
