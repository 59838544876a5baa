# Last local repair on the routed database: rebuffer strings, pad and SRAM pin slew, clock branch slew
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
source $::env(SFE_FLOW)/scripts/violations.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# Rounds
# The first round loads the functional mode and makes every change below but the moves of output registers' clocks
# and the path buffers. The second repeats it on the first one's extraction and moves those clocks. The third loads
# the capture mode and only repairs hold, as the local ECO's third round does, since the new clock buffers move
# capture edges. The fourth, functional again, buffers the weak drivers that the second left on failing paths.
set round $::env(ECO_FINAL_ROUND)
set input [dict get {1 5_eco_local 2 5_eco_final_1 3 5_eco_final_2 4 5_eco_final_3} $round]
set output [dict get {1 5_eco_final_1 2 5_eco_final_2 3 5_eco_final_3 4 5_eco_final} $round]
set mode [dict get {1 func 2 func 3 capture 4 func} $round]
puts "Final ECO round $round ($mode): $input to $output"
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
read_corner_spef $build/$input.spef
eco_violations

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

# Rebuffer strings on failing paths
# The route stage's setup repair strung rebuffer cells one behind the other, each with one load a few micrometres
# away. On route-10 the builder's compose path ran through 27 of them for 2.5 ns, where the wire they drive takes
# a few picoseconds. Every rebuffer cell on a failing path is removed. The global router's incremental mode stops
# on merging nets that it has no guides for (GRT-0703), so the merge is done before it starts. Each merged net then
# loses its wire and guides, and one of its loads is left off until the incremental mode runs, so that the router
# sees its pins change and routes it again.
set extra_nets {}
set held_loads {}
if { $mode == "func" } {
  set chain {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm != "NULL" && [string match "rebuffer*" [[$iterm getInst] getName]] } {
        dict set chain [[$iterm getInst] getName] 1
      }
    }
  }
  set touched {}
  foreach name [dict keys $chain] {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  if { [dict size $chain] > 0 } {
    remove_buffers {*}[dict keys $chain]
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    lappend extra_nets $name
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend held_loads $iterm $net
        $iterm disconnect
        break
      }
    }
  }
  puts "Rebuffer cells on failing paths: [dict size $chain], merged into [llength $extra_nets] nets"
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
foreach {iterm net} $held_loads {
  $iterm connect $net
}

# Repeaters on the merged nets
# On rc-4 the strings that the first round removed had also bridged 1.2 to 1.4 mm between the tracker's control,
# in the centre at the filter's height, and its slot state beside the reassembly banks. The merged nets were left
# as bare wires of up to 0.53 pF, and the extraction read -4.614 ns where the sizing, on wire-load models, had
# expected -1.145 ns. The loads of a merged net that lie more than 300 um from its driver now get a buf_8 beside
# the driver and more on the straight line to their centre, evenly spaced and at most 300 um apart.
set repeater_step 300.0
set repeaters 0
foreach name $extra_nets {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_location $pin] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $repeater_step } {
      lappend far $pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set target_x [expr { $sum_x / [llength $far] }]
  set target_y [expr { $sum_y / [llength $far] }]
  set length [expr { abs($target_x - $driver_x) + abs($target_y - $driver_y) }]
  set count [expr { int(ceil($length / $repeater_step)) }]
  for { set index 0 } { $index < $count } { incr index } {
    set fraction [expr { double($index) / $count }]
    incr repeaters
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -buffer_name eco_repeater_${round}_$repeaters \
      -net_name eco_repeater_net_${round}_$repeaters \
      -location [list [expr { $driver_x + ($target_x - $driver_x) * $fraction }] \
                   [expr { $driver_y + ($target_y - $driver_y) * $fraction }]]
  }
}
puts "Repeaters on merged nets: $repeaters"

if { $mode == "func" } {
  # spi_sck falling group
  # The spi_sck pad passes a falling edge about 0.7 ns later than a rising one at the slow corner. On rc-3's routed
  # database the registers on the falling edge came 0.64 ns after the spi_miso launch flop, over the 0.6 ns skew
  # target, so their inverter takes the hub buffer's input instead of its output, one buffer (0.14 ns) earlier.
  set fall_moves 0
  set hub [$block findInst spi_sck_hub_cell]
  if { $hub != "NULL" } {
    set hub_input [[$hub findITerm A] getNet]
    set hub_output [[$hub findITerm X] getNet]
    set inverter_pins [lmap iterm [$hub_output getITerms] {
      expr { [$iterm isInputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue] }
    }]
    foreach iterm $inverter_pins {
      lappend extra_nets [$hub_input getName] [$hub_output getName]
      $iterm disconnect
      $iterm connect $hub_input
      incr fall_moves
    }
  }
  puts "spi_sck falling-group inverters moved ahead of the hub: $fall_moves"

  # Output registers behind a gated clock
  # scan_out[2] is driven by a flop of the builder's request store, behind a clock gate and two buffers, 3.13 ns
  # after the clock pad at the slow corner. Its pad then takes 4.5 ns into the board's 10 pF, and the path missed by
  # 0.084 ns on route-10. In the second round, on each failing path to an output port, the CLK pin nearest the
  # clock source (the clock gate where there is one, else the register) is moved up to two buffers earlier in its
  # tree, where the net drives at most four pins.
  set moved_clocks 0
  if { $round == 2 } {
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
                    -to [all_outputs]] {
      set clock_pin ""
      foreach pin [[$path path] pins] {
        if { [string match "*/CLK" [get_full_name $pin]] } {
          set clock_pin $pin
        }
      }
      if { $clock_pin eq "" } {
        continue
      }
      set net [get_nets -of_objects $clock_pin]
      set target $net
      for { set level 0 } { $level < 2 } { incr level } {
        set driver [get_pins -of_objects $target -filter "direction == output"]
        if { [llength $driver] != 1 || ![string match "sg13g2_buf_*" [get_property [get_cells -of_objects $driver] ref_name]] } {
          break
        }
        set target [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if { $target == $net || [llength [get_pins -of_objects $target -filter "direction == input"]] > 4 } {
        continue
      }
      set iterm [sta::sta_to_db_pin $clock_pin]
      set target_net [sta::sta_to_db_net $target]
      lappend extra_nets [[$iterm getNet] getName] [$target_net getName]
      $iterm disconnect
      $iterm connect $target_net
      incr moved_clocks
      puts "Clock of [get_full_name $clock_pin] moved to [$target_net getName]"
    }
  }
  puts "Output registers moved ahead of their clock buffers: $moved_clocks"

  # Weak drivers on failing paths
  # Once the strings were gone, the compose path ran through three gates that come in one size (nand3b_1, nand4_1
  # and o21ai_1), each driving 0.05 to 0.09 pF of wire with about 1 ns of slew, 3.8 ns together at the slow corner
  # (route-12, second round). In the fourth round each output on a failing path with more than 0.6 ns of slew,
  # whose cell has no larger size, gets a buf_8 beside it for its net.
  set path_buffers 0
  if { $round == 4 } {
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
    dict for {name pin} $weak {
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      incr path_buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_path_drive_$path_buffers \
        -net_name eco_path_drive_net_$path_buffers \
        -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
      puts "Path driver $name buffered"
    }
  }
  puts "Weak drivers on failing paths buffered: $path_buffers"

  # Pad inputs
  # An input pad drives its core-side pin into the whole net, and test_mode reaches 13 cells across the core
  # (1.68 ns of slew at the pad against 1.2 ns on route-10). A buf_16 at the core edge beside the pad takes the net.
  set core [$block getCoreArea]
  set pad_buffers 0
  foreach pin [get_pins -quiet u_pad_*/p2c] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew < 0.9 } {
      continue
    }
    set net [get_nets -of_objects $pin]
    lassign [pin_location $pin] x y
    set x [expr { min(max($x, [$core xMin] / 1000.0 + 5), [$core xMax] / 1000.0 - 10) }]
    set y [expr { min(max($y, [$core yMin] / 1000.0 + 5), [$core yMax] / 1000.0 - 10) }]
    incr pad_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -buffer_name eco_pad_drive_$pad_buffers \
      -net_name eco_pad_drive_net_$pad_buffers -location [list $x $y]
  }
  puts "Pad inputs buffered: $pad_buffers"

  # SRAM inputs
  # The BIST address nets each reach two SRAMs in one column from a driver in the channel, and the far pin of
  # reassembly bank 0 saw 0.81 ns against its 0.595 ns limit on route-10. Sizing the driver does not help a resistive
  # wire, so each SRAM input over 0.45 ns at the slow corner gets a buf_4 of its own just below the pin.
  set sram_buffers 0
  foreach pin [get_pins -quiet -filter "direction == input" {*/A_BIST_* */A_ADDR* */A_DIN* */A_BM* */A_MEN */A_WEN */A_REN}] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew < 0.45 } {
      continue
    }
    lassign [pin_location $pin] x y
    incr sram_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_sram_drive_$sram_buffers \
      -net_name eco_sram_drive_net_$sram_buffers -location [list $x [expr { $y - 4 }]]
  }
  puts "SRAM inputs buffered: $sram_buffers"

  # Clock branches across a macro
  # Some branch buffers of the gated trees drive flops on both sides of an SRAM, and the far row saw up to 0.33 ns
  # of slow-corner slew behind a buf_16 (276 ps at typical against 150 ps on route-10). The far sinks, those over
  # 0.16 ns, are grouped within 100 um of each other and each group gets a buf_16 at its centre, with the antenna
  # diodes beside them.
  set clock_buffers 0
  set clock_nets {}
  foreach pin [get_pins -filter "direction == input" */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > 0.17 } {
      set net [get_nets -of_objects $pin]
      dict set clock_nets [get_full_name $net] $net
    }
  }
  dict for {name net} $clock_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || ![string match "sg13g2_buf_*" [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    }
    set far {}
    set diodes {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { [get_property [get_cells -of_objects $pin] ref_name] == $::env(ANTENNA_DIODE) } {
        lappend diodes $pin
      } elseif { $slew ne "" && $slew > 0.16 } {
        lappend far $pin
      }
    }
    set groups {}
    foreach pin $far {
      lassign [pin_location $pin] x y
      set placed_in_group 0
      for { set index 0 } { $index < [llength $groups] } { incr index } {
        lassign [lindex $groups $index] group_x group_y members
        if { abs($x - $group_x) + abs($y - $group_y) < 100 } {
          lset groups $index 2 [concat $members [list $pin]]
          set placed_in_group 1
          break
        }
      }
      if { !$placed_in_group } {
        lappend groups [list $x $y [list $pin]]
      }
    }
    foreach group $groups {
      lassign $group group_x group_y members
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $members {
        lassign [pin_location $pin] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set center_x [expr { $sum_x / [llength $members] }]
      set center_y [expr { $sum_y / [llength $members] }]
      foreach pin $diodes {
        lassign [pin_location $pin] x y
        if { abs($x - $center_x) + abs($y - $center_y) < 100 } {
          lappend members $pin
        }
      }
      incr clock_buffers
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $members -buffer_name eco_clock_drive_$clock_buffers \
        -net_name eco_clock_drive_net_$clock_buffers -location [list $center_x $center_y]
    }
  }
  puts "Clock branch buffers: $clock_buffers on [dict size $clock_nets] nets"

  # Setup by sizing
  log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

  # Hold
  set sram_clocks [get_pins {*/A_CLK */A_BIST_CLK}]
  set_clock_uncertainty -hold 0.1 $sram_clocks
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  set_clock_uncertainty -hold 0.05 $sram_clocks
} else {

  # Synchronizer inputs in capture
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
foreach name $extra_nets {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set changed $name $net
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

# Every changed net must have its wire before the database is written.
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
