# Hand-off views of one corner, in a session of its own
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view and hides hold at the next level.
set build $::env(SFE_BUILD)
set corner $::env(SFE_VIEW_CORNER)
set views $build/views
file mkdir $views

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics at the corner
# The slow and fast models take the extraction with the sign-off's capacitance scaling, as the flow's own timing does.
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
set spef $build/6_final.spef
if { [dict exists $corner_cap_scales $corner] } {
  set spef $build/6_final_view_$corner.spef
  exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT [dict get $corner_cap_scales $corner] PF/" $build/6_final.spef > $spef
}
read_spef $spef

# Timing model
# The SDC's driving cell would count into every arc of the model, so the
# inputs are driven ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name sfe_chip_$corner -cell_name sfe_chip $views/sfe_chip_$corner.lib

# Abstract, layout, netlist, parasitics and constraints
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/sfe_chip.lef
  foreach name {6_final.gds 6_final.v 6_final_phys.v 6_final.spef 6_final.sdc} {
    file copy -force $build/$name $views/[string map {6_final sfe_chip} $name]
  }
}
