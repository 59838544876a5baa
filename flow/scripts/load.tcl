# Libraries and common steps of the flow's own stages

set build $::env(SFE_BUILD)

# Libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc read_constraints { } {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc set_routing { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

proc write_stage { name } {
  write_db $::build/$name.odb
}

# Constraints once the clock trees are built
# The SDC reads ::clock_tree_built to move its port budgets onto the built trees.
proc read_built_constraints { } {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
