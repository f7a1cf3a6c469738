# =============================================================================
# equiv_job.py     Equivalence job for the placed netlist
# =============================================================================

import sys

top, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]

print("input_paths:")
print("  - ['in/ref.v']")
print("  - ['in/net.v']")
print("verilog_design1_top: '%s'" % top)
print("verilog_design2_top: '%s'" % top)
print("liberty_files: [%s]" % ", ".join("'%s'" % name for name in libraries))
print("mode: replace")
# The reference keeps an x where the RTL reads past the end of a vector (the
# sign bit of the decode lane's field window) and where an index is out of
# range. Synthesis chose a value there, so the x may match either value, as in
# the sign-off check. Held free, the 33 extracted field bits stay undecided.
print("golden_x: dont_care")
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
# The ladder of the same synthesis run relates every register
print("hints: ['in/stages']")
print("threads: %s" % threads)
# The proof takes about a minute; an answer still missing after ten fails
print("budget_wall_s: 600")
print("report_json: report.json")
