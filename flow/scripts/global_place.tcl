# Global placement
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/2_5_pdn.odb
read_constraints

set_routing

# Placement
# Timing-driven placement stays off: it has not run cleanly with unstitched
# scan flops on this kit.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend options -routability_driven
}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend options -timing_driven
}
global_placement {*}$options

write_stage 3_1_global_place
