# Global route, antenna repair, fill cells and detailed route
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/4_capture_hold.odb
read_built_constraints
set_corner_rc
set_routing

# Global-route capacity
# Adjustments of 0.5, 0.35 and 0.1 on Metal2, Metal3 and Metal4 to Metal5 were
# still overflowing after 15 rounds on the clock-tree database of commit
# 6f29771; these routed it without overflow in 10 rounds and 6 minutes, at 46%
# and 43% of Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Instances named like a net
# The clock-tree stage names some split buffers after their output nets, and the extraction below would write one
# name for both, so that timing drops the parasitics of those nets (seven clock nets on run route-5).
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"

# SRAM input diodes
# Long nets into an SRAM input collect charge on wire that the macro's own
# diffusion does not discharge, so each connected input gets a diode cell at
# its pin, legalized below.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diode_count 0
foreach inst [$block getInsts] {
  if { !$::env(SRAM_INPUT_DIODES) || [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
    $diode setLocation [$box xMin] [expr { [$box yMin] - [ord::microns_to_dbu 4] }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
  }
}
puts "SRAM input diodes: $diode_count"
global_connect
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Global route
# An overflow stops the stage here, before hours of detailed routing, unless
# GRT_ALLOW_CONGESTION asks to carry on for a look at the routed layout.
set congestion_report $build/5_route_congestion.rpt
set options [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $congestion_report -verbose]
if { $::env(GRT_ALLOW_CONGESTION) } {
  lappend options -allow_congestion
}
if { [catch { global_route {*}$options } message] } {
  write_db $build/5_route_failed.odb
  error "global route: $message"
}

# Repair on global-route parasitics
# Wires that the placement estimate kept short come out long from global
# routing, and on run route-4 nothing repaired them before sign-off found 901
# slew and 330 capacitance misses on the routed chip.
# On run route-5 the routed and extracted slack came out 3 ns under this estimate on the worst paths. Their nets
# cross the SRAM rows, where Metal2 and Metal4 are blocked and Metal5 runs across, so the router takes them round
# the row's end at up to 2.5 times their length. Slew, capacitance and setup keep margins for that here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
log_cmd repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build/5_route_congestion_design.rpt

estimate_parasitics -global_routing
log_cmd repair_timing -setup -setup_margin 1.0 -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build/5_route_congestion_timing.rpt

# Antennas
# A margin of 10 left 151 nets over the limit after detailed routing on run
# route-4, so the global-route estimate gets 30.
set antenna_margin 30
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build/5_route_antenna_grt.rpt
write_db $build/5_1_grt.odb

# Global-route timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Detailed route
# An empty report stands for a clean route.
file delete $build/5_route_drc.rpt
source $::env(SFE_FLOW)/scripts/via_spacing.tcl
detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1
if { ![file exists $build/5_route_drc.rpt] } {
  close [open $build/5_route_drc.rpt w]
}

# Fill cells
# Plain fill only, because decap cells break Metal1 spacing after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_route.odb

# Routed checks
check_antennas -report_file $build/5_route_antenna.rpt
set handle [open $build/5_route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Routed: $drc_count DRC violations"

# Routed timing
# Extraction only fills the database, so timing reads the parasitics back from
# the SPEF. Without that the routed reports had no wire load at all.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/5_route.spef
read_corner_spef $build/5_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/5_route
save_image -width 800 $build/route.png
