# Violations left on the routed database
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/5_route.odb
file delete $build/5_eco_drc.rpt
read_built_constraints
set_routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef

# Violations left by routing
# The output pads carry the board's load beyond their Liberty limits, which no
# repair can change, so their pins are not counted.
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
  return [expr { $setup + $hold + $electrical }]
}

# Repair round
# Left out for now. Its incremental detailed route, with the repaired cells and
# the nets at the SRAM and pad pins routed again, met 1,276,850 violations at
# 60% of its first iteration on run route-4's database and was stopped, so the
# routed database goes on with the violations reported here.
eco_violations

write_db $build/5_eco.odb
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/5_eco
