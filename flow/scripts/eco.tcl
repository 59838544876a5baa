# Timing, electrical and antenna repair on the routed database
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/5_route.odb
read_built_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# Scan enable
# scan_en is timed against core_clk here, because the flow leaves it free for hold repair. The sign-off holds it at 0
# in the functional modes and times it against the 50 ns scan clock in capture, so its setup against core_clk is left
# out of the counts.
set_false_path -setup -from [get_ports scan_en]

# Routed parasitics
# The route stage's SPEF, read here rather than extracted again. Extraction rewrites every routed wire of the
# database in place. It drops the router's minimum-area patches, and the router then refuses wires at off-grid SRAM
# pins as non-orthogonal (DRT-1010, about 120 of them on run route-5).
read_corner_spef $build/5_route.spef

# Instances named like a net
# The clock-tree stage names some split buffers after their output nets, and an extraction writes one name for both.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"

source $::env(SFE_FLOW)/scripts/violations.tcl
eco_violations

# Timing repair
# The repair sees the slow corner as sign-off does. New nets carry no wire until routed (EST-0027), and the reroute
# below lengthens some, so slew and capacitance keep a fifth in hand (a tenth left 50 slew and 56 capacitance pins
# at sign-off on run route-6), and setup 0.1 ns. Cells that the repair leaves alone are locked through legalization.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
log_cmd repair_design -slew_margin 20 -cap_margin 20
log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(SETUP_REPAIR_PASSES) -verbose

# SRAM inputs
# Every net is routed again after this repair, which took 0.16 ns of hold from a conn_key address input on run
# route-6, so the SRAMs' clock pins get 0.2 ns more hold uncertainty for it. Their inputs have nanoseconds of setup
# to spare.
set sram_clocks [get_pins {*/A_CLK */A_BIST_CLK}]
puts "SRAM clock pins: [llength $sram_clocks]"
set_clock_uncertainty -hold 0.25 $sram_clocks
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_clock_uncertainty -hold 0.05 $sram_clocks

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build/5_eco_congestion_repair.rpt

# Route again
# With only the 2,000 changed nets routed again, the detailed router stalled at about 730 shorts after ten passes
# on run route-5, so every net is routed again from a new global route, with the route stage's settings.
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ECO nets routed again: $unrouted"
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $build/5_eco_congestion.rpt \
  -verbose
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose

set route_options [list -output_drc $build/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates -verbose 1]
file delete $build/5_eco_drc.rpt
source $::env(SFE_FLOW)/scripts/via_spacing.tcl
detailed_route {*}$route_options

# Antennas on the detailed wires
# Each round puts diodes where the routed wires still break the ratio, and routes again around them. On run
# route-5's database one round took 184 nets to 21 and a second to 4.
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 30
  check_placement -verbose
  file delete $build/5_eco_drc.rpt
  detailed_route {*}$route_options
  incr antenna_rounds
}
puts "Antenna rounds: $antenna_rounds"
if { ![file exists $build/5_eco_drc.rpt] } {
  close [open $build/5_eco_drc.rpt w]
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_eco.odb

# Violations left
# Extracted only after the database is written, for the reason above.
check_antennas -report_file $build/5_eco_antenna.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/5_eco.spef
read_corner_spef $build/5_eco.spef
eco_violations
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/5_eco
