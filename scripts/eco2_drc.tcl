# ==============================================================================
# eco2_drc.tcl     Router design-rule markers and antennas of a routed DEF
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $::env(ECO2_DRC_DEF)

# The whole die, since a marker anywhere counts against the start's
drt::check_drc -output_file $::env(ECO2_DRC_REPORT)
set markers 0
set report [open $::env(ECO2_DRC_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco drc: $markers markers in $::env(ECO2_DRC_DEF)"

# The kit's technology LEF carries no antenna rules, so the check must run
# and find nothing
set antenna_violations [check_antennas -report_file $::env(ECO2_DRC_REPORT).antennas]
puts "eco drc: $antenna_violations antenna violations"
