# ==============================================================================
# scan.tcl     Scan flip-flops in place of plain ones
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
read_libraries
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has a scan mux in front of D and drives QN only, as DFFHQN does. The
# flip-flops of the reset synchronizers have an asynchronous clear, which no
# scan flip-flop has, so they stay out of the swap and out of the chains.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      lappend kept [$inst getName]
    }
    continue
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $scan_swap $master_name]]
  set scan_inst   [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan: $swapped flip-flops swapped, [llength $kept] flip-flops kept"
foreach name $kept {
  puts "scan: kept $name"
}

save_stage scan
