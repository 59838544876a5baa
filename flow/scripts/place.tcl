# Legal placement, timing repair, the flow's checks and placed figures
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/3_2_scan_stitch.odb
set block [ord::get_db_block]
source $::env(SFE_FLOW)/scripts/tie_share.tcl
share_ties $block tile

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

# Electrical repair
# The weakest buffer took about 1 ns a stage on long fanout nets at the slow
# corner, so the repair trees start at the next size.
set_dont_use [get_lib_cells sg13g2_buf_1]
estimate_parasitics -placement
log_cmd repair_design
log_cmd detailed_placement

# Setup repair
# Both corners are loaded, and repair works on the worse slack of the two.
estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -verbose

# Legalize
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

# Placed timing
# Setup at the slow corner and hold at the fast one, with ideal clocks and the
# SDC's derates, one figure per clock.
estimate_parasitics -placement
proc clock_slack { clock corner delay } {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
  if { [llength $worst] == 0 } {
    return [list null 0.0]
  }
  set worst_slack [get_property [lindex $worst 0] slack]

  # Each search frees the paths of the one before.
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [list [format %.3f $worst_slack] [format %.3f $total]]
}
set timing [open $build/3_place_timing.rpt w]
set clock_figures {}
foreach clock_object [get_clocks *] {
  set clock [get_name $clock_object]
  lassign [clock_slack $clock slow max] setup_worst setup_total
  lassign [clock_slack $clock fast min] hold_worst hold_total
  set line [format "Placed timing: %-8s setup WNS %s ns, TNS %s ns (slow), hold WNS %s ns (fast)" \
    $clock $setup_worst $setup_total $hold_worst]
  puts $line
  puts $timing $line
  lappend clock_figures [format {"%s": {"setup_wns_ns": %s, "setup_tns_ns": %s, "hold_wns_ns": %s, "hold_tns_ns": %s}} \
    $clock $setup_worst $setup_total $hold_worst $hold_total]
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
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
puts [format "Placed: %d cells, %.0f um2 cells, %.0f um2 macros, core %.0f x %.0f um, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $core_width $core_height $utilization]

# Figures for the runs table
set metrics [open $build/3_place_metrics.json w]
puts $metrics "\{"
puts $metrics [format {  "cells": %d,} $cell_count]
puts $metrics [format {  "cell_area_um2": %.0f,} $cell_area]
puts $metrics [format {  "macro_area_um2": %.0f,} $macro_area]
puts $metrics [format {  "die_um": [%.3f, %.3f],} [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $metrics [format {  "core_um": [%.3f, %.3f],} $core_width $core_height]
puts $metrics [format {  "utilization_pct": %.1f,} $utilization]
puts $metrics "  \"clocks\": \{\n    [join $clock_figures ",\n    "]\n  \}"
puts $metrics "\}"
close $metrics

# Picture
save_image -width 800 $build/place.png
