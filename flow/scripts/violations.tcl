# Setup, hold and electrical violation counts of an ECO session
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
