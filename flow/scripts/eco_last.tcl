# Last setup repair on the final ECO's database: weak drivers on the paths that still fail
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
source $::env(SFE_FLOW)/scripts/violations.tcl
source $::env(SCRIPTS_DIR)/util.tcl

read_db $build/5_eco_final.odb
read_built_constraints

# As in the ECO stage, scan_en setup is left to the capture mode's own timing.
set_false_path -setup -from [get_ports scan_en]
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]
read_corner_spef $build/5_eco_final.spef
eco_violations

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Weak drivers on failing paths
# The final ECO's fourth round buffers such drivers on the paths that fail when it starts. On rc-3 that left one
# path of the message filter's overflow data at -0.093 ns, through a nor3_2 and a nand4_1 with 1.9 ns of slew
# each, which were not on a failing path before. Each output on a failing path with more than 0.6 ns of slew,
# whose cell has no larger size, gets a buf_8 beside it for its net, as in that round.
set weak {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" || [get_property $pin direction] != "output" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set master [get_property $cell ref_name]
    if { $slew eq "" || $slew < 0.6 || ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> stem drive] } {
      continue
    }
    set larger 0
    foreach candidate [get_lib_cells -quiet ${stem}_*] {
      if { [regexp "^${stem}_(\[0-9\]+)\$" [get_name $candidate] -> candidate_drive] && $candidate_drive > $drive } {
        set larger 1
      }
    }
    if { !$larger } {
      dict set weak [get_full_name $pin] $pin
    }
  }
}
set path_buffers 0
dict for {name pin} $weak {
  set net [get_nets -of_objects $pin]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  incr path_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_last_drive_$path_buffers \
    -net_name eco_last_drive_net_$path_buffers \
    -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
  puts "Path driver $name buffered"
}
puts "Weak drivers on failing paths buffered: $path_buffers"

# Setup by sizing
log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Hold
set sram_clocks [get_pins {*/A_CLK */A_BIST_CLK}]
set_clock_uncertainty -hold 0.1 $sram_clocks
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_clock_uncertainty -hold 0.05 $sram_clocks

# Legalize the new and resized cells only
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
global_route -end_incremental -congestion_report_file $build/5_eco_last_congestion.rpt

# Nets routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] } {
    lassign [dict get $placed $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
set unrouted 0
set unguided {}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if { [llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1 } {
    lappend unguided $name
  }
}
puts "Nets routed again: $unrouted of [dict size $changed] changed"
if { [llength $unguided] > 0 } {
  error "Changed nets without global route guides: $unguided"
}

# Clock trunk nets
# The detailed router leaves the double-width wires of the trunk rule open when it starts from a routed database,
# so they are routed again from their guides, as in the local and final ECO rounds.
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
  }
}
puts "Trunk nets routed again: $trunk_nets"

set route_options [list -output_drc $build/5_eco_last_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates -verbose 1]
file delete $build/5_eco_last_drc.rpt
source $::env(SFE_FLOW)/scripts/via_spacing.tcl
detailed_route {*}$route_options

# Antennas on the new wires
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 30
  check_placement -verbose
  file delete $build/5_eco_last_drc.rpt
  detailed_route {*}$route_options
  incr antenna_rounds
}
puts "Antenna rounds: $antenna_rounds"
if { ![file exists $build/5_eco_last_drc.rpt] } {
  close [open $build/5_eco_last_drc.rpt w]
}

set open_nets {}
dict for {name net} $changed {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    lappend open_nets $name
  }
}
if { [llength $open_nets] > 0 } {
  error "Changed nets left without wire: $open_nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_eco_last.odb

# Violations left
check_antennas -report_file $build/5_eco_last_antenna.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/5_eco_last.spef
read_corner_spef $build/5_eco_last.spef
eco_violations
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/5_eco_last
