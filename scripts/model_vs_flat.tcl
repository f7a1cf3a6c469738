# ==============================================================================
# model_vs_flat.tcl     Port slacks of one block instance in a small top
# ==============================================================================
# Run by scripts/model_vs_flat.py in OpenSTA, one session for each corner and
# mode of the netlist, or for each timing model

proc fail {message} {
  puts "model vs flat: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

set kind    [setting MODEL_VS_FLAT_KIND]
set corner  [setting MODEL_VS_FLAT_CORNER]
set check   [setting MODEL_VS_FLAT_CHECK]
set out     [setting MODEL_VS_FLAT_OUT]
set wrapper [setting MODEL_VS_FLAT_WRAPPER]
set top_sdc [setting MODEL_VS_FLAT_SDC]
set work    [file dirname $out]

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

  # ------------------------------------------------------------------------------
  # Constraints of the top
  # ------------------------------------------------------------------------------
  # The block's hand-off SDC of the mode, at the top's ports of the same names.
  # Port delays count from the clock edge plus an offset per clock: zero with
  # ideal clocks, the arrival at the SDC's reference register with propagated
  # ones, so that a budget keeps its meaning. The model holds the block's
  # derates, so only the netlist reads them.
  proc read_commands {path} {
    set source [open $path]
    set text   [read $source]
    close $source
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        lappend commands $line
      }
    }
    return $commands
  }

  proc top_constraints {commands clocking derates} {
    set constraints {}
    set delays      {}
    set references  [dict create]
    foreach command $commands {
      set name [lindex [split $command] 0]
      if {$name eq "current_design"} continue
      if {$name eq "set_timing_derate" && !$derates} continue
      if {$name eq "set_propagated_clock" && $clocking eq "ideal"} continue
      if {$name in {set_input_delay set_output_delay}} {
        if {![regexp {^(set_\w+_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (.*)$} \
               $command -> verb value clock side rest]} {
          error "unparsed port delay: $command"
        }
        if {[regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $rest -> before pin after]} {
          dict set references $clock $pin
          set rest "$before$after"
        }
        set sign [expr {$verb eq "set_input_delay" ? "+" : "-"}]
        lappend delays "$verb \[expr {$value $sign \$::port_offset($clock,$side)}\] -clock $clock -$side $rest"
        continue
      }
      lappend constraints $command
    }
    return [list $constraints $delays $references]
  }

  proc write_lines {path lines} {
    set target [open $path w]
    puts $target [join $lines "\n"]
    close $target
  }

  # Worst slack at each port: for an input the worst path that starts there,
  # for an output the worst path that ends there. A port held by case
  # analysis is constant. An input whose fanout reaches no check shows its
  # own arrival as slack, so such a slack is taken only where a path search
  # from the port finds a path. Under a path-delay constraint a path also
  # ends at a gate input that case analysis leaves without fanout (in func
  # mode, a reset's test bypass behind a gate held by test_mode), where no
  # check stands; the model has no arc there, so an input's slack is taken
  # over the path ends that meet a check or a port.
  proc port_slacks {clocking constants} {
    set lines {}
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
      foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {$name in $constants} {
          lappend lines [format "slack\t%s\t%s\t%s\tconstant" $clocking $direction $name]
          continue
        }
        set slack [get_property $port slack_$::check]
        if {![string is double -strict $slack]} {
          error "slack of $name: $slack"
        }
        if {$direction eq "in" && abs($slack) < 1e20 &&
            ([own_arrival $port $slack] || [dead_end_first $port])} {
          set slack [checked_slack $port]
        }
        if {abs($slack) < 1e20} {
          lappend lines [format "slack\t%s\t%s\t%s\t%.3f" $clocking $direction $name $slack]
        } else {
          lappend lines [format "slack\t%s\t%s\t%s\tnone" $clocking $direction $name]
        }
      }
    }
    return $lines
  }

  proc own_arrival {port slack} {
    with_output_to_variable text [list report_arrival -digits 4 $port]
    set arrivals [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} [regsub -all {\([^)]*\)} $text ""]]
    foreach arrival $arrivals {
      if {abs($slack + ($::check eq "max" ? $arrival : -$arrival)) < 0.01} {
        return 1
      }
    }
    return 0
  }

  # A path end meets a check where it is a register, gate or output check,
  # or, under a path-delay constraint, where it ends at a top port or at a
  # pin with a setup, hold, recovery or removal arc of its library cell
  proc checked_end {path_end} {
    if {[$path_end is_check] || [$path_end is_output_delay] || [$path_end is_gated_clock] ||
        [$path_end is_latch_check]} {
      return 1
    }
    if {![$path_end is_path_delay]} {
      return 0
    }
    set pin  [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      return 1
    }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {![llength $lib_cell]} {
      error "path end $name: no library cell"
    }
    set port_name [lindex [split $name /] end]
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[get_name [$arc_set to]] eq $port_name && [$arc_set role] in {setup hold recovery removal}} {
        return 1
      }
    }
    return 0
  }

  proc dead_end_first {port} {
    foreach path_end [find_timing_paths -from $port -path_delay $::check -group_path_count 1 -endpoint_path_count 1] {
      if {![checked_end $path_end]} {
        return 1
      }
    }
    return 0
  }

  # Worst slack over the path ends from the port that meet a check, one end
  # per endpoint: more ends are asked for until all given meet a check, or
  # fewer come than asked, so that every path group is exhausted
  proc checked_slack {port} {
    for {set count 1} {$count <= 65536} {set count [expr {$count * 4}]} {
      set slack 1e30
      set dead  0
      set path_ends [find_timing_paths -from $port -path_delay $::check -group_path_count $count \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path_end $path_ends {
        if {[checked_end $path_end]} {
          set slack [expr {min($slack, [get_property $path_end slack])}]
        } else {
          incr dead
        }
      }
      if {!$dead || [llength $path_ends] < $count} {
        return $slack
      }
    }
    error "[get_full_name $port]: more than 65536 path ends without a check"
  }

  # Arrival of a clock at a register pin, early for the minimum delays and
  # late for the maximum ones, from the rising-edge line of report_arrival
  proc clock_arrival {clock pin side} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin in: $text"
    }
    return [expr {$side eq "min" ? $early : $late}]
  }

  # ------------------------------------------------------------------------------
  # Libraries and design
  # ------------------------------------------------------------------------------
  set sram_libs [lmap name $sram_names { string cat $lib_dir/$name.lib }]
  switch $corner {
    ss      { set libraries $slow_libs }
    ff      { set libraries [concat $fast_libs $sram_libs] }
    default { error "unknown corner $corner" }
  }

  if {$kind eq "flat"} {
    foreach lib $libraries {
      read_liberty $lib
    }
    read_verilog [setting MODEL_VS_FLAT_NETLIST]
  } elseif {$kind eq "model"} {
    # The driving cell's library, then the model
    foreach lib $libraries {
      if {[string match "*INVBUF_LVT*" $lib]} {
        read_liberty $lib
      }
    }
    read_liberty [setting MODEL_VS_FLAT_MODEL]
  } else {
    error "unknown kind $kind"
  }
  read_verilog $wrapper
  link_design model_top

  # The block's parasitics, and its port nets once more at the top: read
  # with -path alone, a net that crosses the instance boundary keeps no wire
  if {$kind eq "flat"} {
    read_spef -path u_dut [setting MODEL_VS_FLAT_SPEF]
    read_spef [setting MODEL_VS_FLAT_PORT_SPEF]
    with_output_to_variable annotation report_parasitic_annotation
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
      error "port nets left unannotated: $annotation"
    }
  }

  lassign [top_constraints [read_commands $top_sdc] \
             [expr {$kind eq "model" ? [setting MODEL_VS_FLAT_CLOCKING] : "ideal"}] \
             [expr {$kind eq "flat"}]] constraints delays references
  if {![dict size $references]} {
    error "no reference pin in $top_sdc"
  }
  set constants {}
  foreach command $constraints {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $command -> port]} {
      lappend constants $port
    }
  }
  write_lines $work/$kind.constraints.sdc $constraints
  write_lines $work/$kind.delays.sdc $delays

  # Clock gates whose test enable is held at 1 pass no rising edge in
  # OpenSTA. In a mode that holds scan_en at 1, the clock gates' SE pins stay
  # free, which gives their clocks the same timing, and the scan flip-flops'
  # SE pins take the value.
  proc free_clock_gates {} {
    set gate_pins [get_pins -of_objects [get_cells -of_objects [get_pins -hierarchical */GCLK]] -filter "name == SE"]
    set gate_names [lmap pin $gate_pins { get_full_name $pin }]
    set flop_pins {}
    foreach pin [get_pins -hierarchical */SE] {
      if {[get_full_name $pin] ni $gate_names} {
        lappend flop_pins $pin
      }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_pins
    foreach pin $gate_pins {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        error "clock gate pin [get_full_name $pin] still held at 1"
      }
    }
    return [llength $flop_pins]
  }

  # ------------------------------------------------------------------------------
  # Slacks
  # ------------------------------------------------------------------------------
  set results {}
  if {$kind eq "flat"} {
    foreach clock [dict keys $references] {
      foreach side {min max} {
        set ::port_offset($clock,$side) 0.0
      }
    }
    read_sdc $work/$kind.constraints.sdc
    if {[lsearch -exact $constraints {set_case_analysis 1 [get_ports {scan_en}]}] >= 0} {
      puts "model vs flat: scan_en held at 1 on [free_clock_gates] scan flip-flop pins"
    }
    read_sdc $work/$kind.delays.sdc
    foreach clocking [setting MODEL_VS_FLAT_CLOCKINGS] {
      if {$clocking eq "propagated"} {
        set_propagated_clock [all_clocks]
        dict for {clock pin} $references {
          set ::port_offset($clock,$check) [clock_arrival $clock [get_pins u_dut/$pin] $check]
          lappend results [format "offset\t%s\t%s\t%.4f" $clock $check $::port_offset($clock,$check)]
        }
        # A second delay on a port would be kept beside the first
        foreach clock [all_clocks] {
          unset_input_delay -clock $clock [all_inputs]
          unset_output_delay -clock $clock [all_outputs]
        }
        read_sdc $work/$kind.delays.sdc
      }
      lappend results {*}[port_slacks $clocking $constants]
    }
  } else {
    foreach {clock offset} [setting MODEL_VS_FLAT_OFFSETS] {
      foreach side {min max} {
        set ::port_offset($clock,$side) $offset
      }
    }
    read_sdc $work/$kind.constraints.sdc
    read_sdc $work/$kind.delays.sdc
    lappend results {*}[port_slacks [setting MODEL_VS_FLAT_CLOCKING] $constants]
  }
  lappend results "done"
  write_lines $out $results
} message]} {
  fail $message
}
exit 0
