# Legal placement, the flow's checks and placed timing
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/3_2_scan_stitch.odb
set block [ord::get_db_block]

# Constraints
# A warning while the SDC is read means that a name in it matched nothing.
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log]
if { [llength $sdc_warnings] > 0 } {
  error "SDC: [join $sdc_warnings "\n"]"
}
set_routing

# Macros
# Each SRAM lies inside the core, at R0, on the manufacturing grid and clear
# of every other SRAM and its halo.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro $name lies outside the core"
  }
  if { [$inst getOrient] != "R0" } {
    error "macro $name is at [$inst getOrient]"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    error "macro $name is off the manufacturing grid"
  }
  if { ![$inst isFixed] } {
    error "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
         [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo } {
      error "macro $name overlaps [$other getName] or its halo"
    }
  }
}
puts "Macros: [llength $macros] legal"

# Unconstrained endpoints and unclocked registers
# The multiple-clock check is only reported: it ignores the case analysis
# that selects one clock at each test clock multiplexer.
check_setup -multiple_clock -loops -generated_clocks
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
if { [regexp {Warning: There (is|are) [^\n]*} $setup_log line] } {
  error "check_setup: $line"
}

# Repair and legalize
# The weakest buffer took about 1 ns a stage on long fanout nets at the slow
# corner, so the repair trees start at the next size.
set_dont_use [get_lib_cells sg13g2_buf_1]
estimate_parasitics -placement
log_cmd repair_design
global_connect
log_cmd detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Supply connections
global_connect
foreach net {VDD VSS} {
  set report $build/place_$net.rpt
  file delete $report
  check_power_grid -net $net -error_file $report
  if { [file exists $report] && [file size $report] > 0 } {
    error "$net has unconnected supply pins or shapes, see $report"
  }
}

write_db $build/3_place.odb
write_def $build/3_place.def

# Placed timing at the slow corner
estimate_parasitics -placement
set timing [open $build/3_place_timing.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    set slack [get_property $path slack]
    if { $worst == "" } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
    }
  }
  if { $worst == "" } {
    set worst none
  } else {
    set worst [format %.3f $worst]
  }
  set line [format "Placed timing, slow corner: %-10s WNS %s ns, TNS %.3f ns" $name $worst $total]
  puts $line
  puts $timing $line
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded > $build/3_place_paths.rpt

# Utilization
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match CORE* [$master getType]] } {
    incr cell_count
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr { $macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "Placed: %d cells, %.0f um2 cells, %.0f um2 macros, core %.0f x %.0f um, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Picture
save_image -width 800 $build/place.png
