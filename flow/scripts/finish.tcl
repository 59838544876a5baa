# Final checks, database, netlists, parasitics and constraints
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/5_eco_last.odb
read_built_constraints
set block [ord::get_db_block]

# Instances named like a net
# The clock-tree stage names some split buffers after their output nets, and a
# Verilog reader refuses a cell and a wire of one name.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  set report $build/6_final_$net.rpt
  file delete $report
  check_power_grid -net $net -error_file $report
  if { [file exists $report] && [file size $report] > 0 } {
    error "$net has unconnected supply pins or shapes, see $report"
  }
}

# Antennas and routing rules
check_antennas -report_file $build/6_final_antenna.rpt
# The last ECO routes last.
set drc_report $build/5_eco_last_drc.rpt
if { ![file exists $drc_report] } {
  error "no report of the last detailed route"
}
set handle [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Final: $drc_count DRC violations in $drc_report"

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlists
# 6_final.v has the logic cells only, 6_final_phys.v every cell with its
# supply pins.
write_verilog -remove_cells [find_physical_only_masters] $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_phys.v
write_sdc -no_timestamp $build/6_final.sdc

# Parasitics
# The hand-off SPEF is nominal. The clock report reads it scaled to each corner, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
read_corner_spef $build/6_final.spef

source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/6_final
save_image -width 800 $build/final.png
