# Local repair on the rerouted database, routing only the nets that change
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
source $::env(SFE_FLOW)/scripts/violations.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# Rounds
# Each round starts from the previous one's routing and extraction. On route-8's database the first functional
# round took slow-corner setup from -1.05 to -0.65 ns and the second to -0.36 ns, where sizing alone could do no
# more. The third round repairs hold in the capture mode, which the functional rounds cannot see: their clock
# buffer sizing left the Gray pointers into their synchronizers up to 0.17 ns short in capture and shift on run
# route-9.
set round $::env(ECO_LOCAL_ROUND)
set input [dict get {1 5_eco 2 5_eco_local_1 3 5_eco_local_2} $round]
set output [dict get {1 5_eco_local_1 2 5_eco_local_2 3 5_eco_local} $round]
set mode [dict get {1 func 2 func 3 capture} $round]
puts "Local ECO round $round ($mode): $input to $output"
read_db $build/$input.odb
if { $mode == "func" } {
  read_built_constraints

  # As in the ECO stage, scan_en setup is left to the capture mode's own timing.
  set_false_path -setup -from [get_ports scan_en]
} else {
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(SFE_FLOW)]/sdc/sfe_capture.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# Extracted parasitics of the ECO's routing
# Unlike the ECO stage, this one keeps every wire that it does not change, so the repair works on the wires that
# sign-off will see. A net that the repair splits loses its parasitics and is counted without wire until routed,
# so the setup repair only sizes cells and swaps pins here.
read_corner_spef $build/$input.spef
eco_violations

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

if { $mode == "func" } {
  # Clock pins
  # Sign-off bounds clock-pin slew at the typical corner (0.15 ns), which this session does not load. Over the
  # clock pins of route-8 the slow corner's slew was 1.26 to 1.47 times the typical one, so 0.18 ns is the bound
  # here. A branch buffer over it is sized up; a clock gate, which comes in one size, gets a buffer behind it.
  set clock_slew_limit 0.18
  set clock_nets {}
  set slow_pins 0
  foreach pin [get_pins -filter "direction == input" */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $clock_slew_limit } {
      incr slow_pins
      set net [get_nets -of_objects $pin]
      dict set clock_nets [get_full_name $net] $net
    }
  }
  puts "Clock pins over $clock_slew_limit ns at the slow corner: $slow_pins on [dict size $clock_nets] nets"
  set clock_sized 0
  set clock_buffered 0
  dict for {name net} $clock_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "Clock net $name has no single driving pin, left as it is"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match "sg13g2_buf_*" $master] && $master ne "sg13g2_buf_16" } {
      replace_cell $cell sg13g2_buf_16
      incr clock_sized
    } elseif { [string match "sg13g2_*lgcp_*" $master] } {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name "[get_full_name $cell]_drive" \
        -net_name "${name}_drive"
      incr clock_buffered
    } else {
      puts "Clock net $name over the bound behind $master, left as it is"
    }
  }
  puts "Clock drivers sized up: $clock_sized, clock gates buffered: $clock_buffered"

  # Slew and capacitance
  # repair_design would buffer these nets without their wires, since a net that it splits loses its parasitics, and
  # on route-8's database its 136 buffers took setup from -1.05 to -1.90 ns once routed. Each driver of a pin over its
  # limit is sized up instead, to at most four times its drive, and a driver that comes in one size gets a buf_8
  # beside it for the wire.
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set checks [utl::teeStringEnd]
  set drivers {}
  foreach line [split $checks "\n"] {
    set name [lindex [string trim $line] 0]
    if { ![string match "*VIOLATED*" $line] || [string match "u_pad_*" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 1 } {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  proc barred { name } {
    foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_buf_1] {
      if { [string match $pattern $name] } {
        return 1
      }
    }
    return 0
  }
  set electrical_sized 0
  set electrical_buffered 0
  dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match "RM_*" $master] || [string match "sg13g2_IOPad*" $master] } {
      continue
    }
    regexp {^(.*)_([0-9]+)$} $master -> stem drive
    set best ""
    set best_drive $drive
    foreach candidate [get_lib_cells -quiet ${stem}_*] {
      set candidate_name [get_name $candidate]
      if { [regexp "^${stem}_(\[0-9\]+)\$" $candidate_name -> candidate_drive] && $candidate_drive > $best_drive
           && $candidate_drive <= 4 * $drive && ![barred $candidate_name] } {
        set best $candidate_name
        set best_drive $candidate_drive
      }
    }
    if { $best ne "" } {
      replace_cell $cell $best
      incr electrical_sized
    } else {
      set net [get_nets -of_objects $driver]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      incr electrical_buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive_$electrical_buffered \
        -net_name eco_drive_net_$electrical_buffered \
        -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
    }
  }
  puts "Drivers over slew or capacitance: [dict size $drivers], sized up $electrical_sized, buffered $electrical_buffered"

  # Setup by sizing
  log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

  # Hold
  # Only the nets that a hold buffer splits are routed again, so the SRAM clock pins keep a smaller extra margin
  # than in the ECO stage, for the new wires.
  set sram_clocks [get_pins {*/A_CLK */A_BIST_CLK}]
  set_clock_uncertainty -hold 0.1 $sram_clocks
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  set_clock_uncertainty -hold 0.05 $sram_clocks
} else {

  # Synchronizer inputs in capture
  # The first stages keep 0.1 ns more hold uncertainty, as in the capture hold stage. They are found through
  # their cells here, because names with escaped brackets miss (79 of the 83 clock pins in that stage).
  set first_stages [get_pins -of_objects [get_cells *_sync.meta*] -filter "name == CLK"]
  puts "Synchronizer first stages: [llength $first_stages]"
  set_clock_uncertainty -hold 0.15 $first_stages
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  set_clock_uncertainty -hold 0.05 $first_stages
}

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
global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt

# Nets routed again
# Every net on a new, resized or moved cell loses its wire; all other wires stay as routed.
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
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Nets routed again: $unrouted of [dict size $changed] changed"

# Clock trunk nets
# The detailed router leaves the double-width wires of the clock trunk rule open when it starts from a routed
# database. The first local ECO round of rc-3 left 41 trunk and chain nets open in its extraction, which timed
# core_clk 0.4 ns early. Their wires are routed again from their guides, as the ECO stage routes every net.
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
  }
}
puts "Trunk nets routed again: $trunk_nets"

set route_options [list -output_drc $build/${output}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates -verbose 1]
file delete $build/${output}_drc.rpt
source $::env(SFE_FLOW)/scripts/via_spacing.tcl
detailed_route {*}$route_options

# Antennas on the new wires
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 30
  check_placement -verbose
  file delete $build/${output}_drc.rpt
  detailed_route {*}$route_options
  incr antenna_rounds
}
puts "Antenna rounds: $antenna_rounds"
if { ![file exists $build/${output}_drc.rpt] } {
  close [open $build/${output}_drc.rpt w]
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/$output.odb

# Violations left
check_antennas -report_file $build/${output}_antenna.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/$output.spef
read_corner_spef $build/$output.spef
eco_violations
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/$output
