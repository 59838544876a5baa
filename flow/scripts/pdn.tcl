# Power grid: core ring, banded straps, rails and SRAM grids
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/2_4_scan.odb
set block [ord::get_db_block]

# Global connections
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core ring joined to the supply pads
define_pdn_grid -name {core_grid} -voltage_domains {CORE}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads

# Rails
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

# TopMetal1 straps, north to south
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset [expr { $::env(PDN_TM1_PITCH) / 2.0 }] -extend_to_core_ring

# TopMetal2 straps, east to west
# The bands get straps at the tighter pitch, the rest of the core at the wider one.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [expr { [$core yMax] - [$core yMin] }]]
set band_height [expr { $::env(PORT_BAND_HEIGHT) + $::env(LOGIC_BAND_HEIGHT) }]
set band_straps [expr { int($band_height / $::env(PDN_TM2_BAND_PITCH)) }]
set band_end [expr { $band_straps * $::env(PDN_TM2_BAND_PITCH) }]
set north_straps [expr { int(($core_height - $band_end - $::env(PDN_TM2_BAND_PITCH)) / $::env(PDN_TM2_PITCH)) + 1 }]
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_BAND_PITCH) -offset [expr { $::env(PDN_TM2_BAND_PITCH) / 2.0 }] \
  -number_of_straps $band_straps -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset [expr { $band_end + $::env(PDN_TM2_BAND_PITCH) / 2.0 }] \
  -number_of_straps $north_straps -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAMs' supply pins run north to south on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name {sram_grid} -voltage_domains {CORE} -macro -cells {RM_IHPSG13_1P_.*} \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width $::env(PDN_MACRO_M5_WIDTH) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset [expr { $::env(PDN_MACRO_M5_PITCH) / 2.0 }]
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}

pdngen

# Connectivity
# Every supply pin must reach the pads over the grid.
foreach net {VDD VSS} {
  set report $build/pdn_$net.rpt
  file delete $report
  check_power_grid -net $net -error_file $report
  if { [file exists $report] && [file size $report] > 0 } {
    error "$net has unconnected supply pins or shapes, see $report"
  }
}

write_stage 2_5_pdn
