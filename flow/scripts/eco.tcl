# Antenna repair on the routed database, and the violations left
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/5_route.odb
read_built_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# Instances named like a net
# The clock-tree stage names some split buffers after their output nets. Extraction then writes one name for both,
# and timing drops the parasitics of those nets.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"

# Scan enable
# scan_en is timed against core_clk here, because the flow leaves it free for hold repair. The sign-off holds it at 0
# in the functional modes and times it against the 50 ns scan clock in shift, so its setup is left out of the counts.
set_false_path -setup -from [get_ports scan_en]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
proc extract_timing { name } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

# Violations
# The output pads carry the board's load beyond their Liberty limits, which no repair can change, so their pins are
# not counted.
proc eco_violations { } {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set checks [utl::teeStringEnd]
  set electrical 0
  foreach line [split $checks "\n"] {
    if { [string match "*VIOLATED*" $line] && ![string match "u_pad_*" [string trim $line]] } {
      incr electrical
    }
  }
  puts "ECO violations: setup $setup endpoints, hold $hold endpoints, slew, capacitance and fanout $electrical pins"
}

# Timing repair
# Left out. Sizing up on failing paths took core_clk from -2.567 to -0.966 ns on this extraction, but the detailed
# route that followed refused 120 wires at the SRAM pins (DRT-1010, non-orthogonal wires) once the session had run
# extraction and opened the global router's incremental mode, on run route-5 three times, with and without new nets.
# The router reads the same wires without complaint in a session that does neither.
remove_fillers

set route_options [list -output_drc $build/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates -verbose 1]
file delete $build/5_eco_drc.rpt

# Antennas on the detailed wires
# Each round puts diodes where the routed wires still break the ratio, and routes again around them. On run
# route-5's database one round took 184 nets to 21.
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 2 } {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 30
  check_placement -verbose
  file delete $build/5_eco_drc.rpt
  detailed_route {*}$route_options
  incr antenna_rounds
}
puts "Antenna rounds: $antenna_rounds"
if { $antenna_rounds > 0 && ![file exists $build/5_eco_drc.rpt] } {
  close [open $build/5_eco_drc.rpt w]
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/5_eco.odb

# Violations left
check_antennas -report_file $build/5_eco_antenna.rpt
extract_timing 5_eco
eco_violations
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/5_eco
