# Hold repair in the capture mode
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/4_cts.odb

# Capture constraints
# In capture every domain is clocked from the core clock pad, so the paths
# between domains that the functional modes leave asynchronous meet on one
# scan_clk edge. The spi_sck and ref_clk trees start behind the test clock
# muxes and end up to 1 ns before the core_clk tree, so the crossings into
# core_clk registers race the capture pulse. The functional session cannot see
# them, so this session loads the capture mode alone.
set ::clock_tree_built 1
read_sdc [file dirname $::env(SFE_FLOW)]/sdc/sfe_capture.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
estimate_parasitics -placement
report_worst_slack -min -digits 3
puts "Capture hold endpoints before repair: [sta::endpoint_violation_count min]"

# Synchronizer inputs
# The flow's margin left the Gray pointers into their synchronizers 0.03 to 0.06 ns short at sign-off on run
# route-5, once routed, so the first stages get 0.1 ns more hold uncertainty here. The same margin on every
# capture path took 5,995 buffers.
set first_stages {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "*_sync.meta*" [$inst getName]] } {
    lappend first_stages [string map {[ \\[ ] \\]} [$inst getName]]/CLK
  }
}
puts "Synchronizer first stages: [llength $first_stages]"
set_clock_uncertainty -hold 0.15 [get_pins $first_stages]

# Repair
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
puts "Capture hold endpoints after repair: [sta::endpoint_violation_count min]"

write_db $build/4_capture_hold.odb
