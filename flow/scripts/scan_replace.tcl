# Scan flops in place of every flop
# scan_replace runs before the power grid exists, since it stops the tool on
# this kit once the grid is built.
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/2_3_macros.odb

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# Count
set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    incr plain
  }
}
puts "Scan flops $scan, other flops $plain"
if { $plain > 0 } {
  error "$plain flops have no scan twin"
}

write_stage 2_4_scan
