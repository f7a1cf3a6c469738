# ==============================================================================
# layout_hooks.tcl     Router commands that the layout stages call
# ==============================================================================
# laypnr's router takes a layer range for single nets and counts wiring opens
# with commands of its own; OpenROAD has neither, so the stages call these.

proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc wiring_faults {} {
  return [check_wiring]
}
