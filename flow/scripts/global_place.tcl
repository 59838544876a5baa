# Global placement
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/2_5_pdn.odb
read_constraints

set_routing

# Placement
# Placement is timing-driven. Without it, rc-4's placer put the tracker's slot
# state beside the reassembly banks, 1.3 mm from the connection rules that read
# and set it, and the routed slot paths missed by 2.6 ns. With it the placed
# slack on that netlist went from -1.088 to -0.027 ns. On route-8's netlist it
# had made the hold repair after the clock tree run for 55 minutes.
#
# The routability mode raises the target density as it inflates cells. On the
# netlist of commit c87e242 it went to 0.87 (rc-5: 0.82) and packed the host
# head buffer in the south-west corner so tightly that the legalization after
# the clock trees' hold repair found no place for 9 of its flops. It is capped
# at rc-5's figure.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_max_density 0.82]
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend options -routability_driven
}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend options -timing_driven
}
global_placement {*}$options

# SRAM read registers at their pins
# An SRAM's read data leaves it about 6.4 ns into the 8.33 ns cycle at the slow
# corner, so every register that takes an A_DOUT pin straight into its D input
# goes under that pin, in the strip left open for it in the channel below. The
# placer had put many of them in the centre beside their readers, 0.8 to 1.2 mm
# from the pin. Each one's wire to its readers then starts at a cycle's start.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set moved 0
foreach sram [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]] } {
    continue
  }
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { [[$sram getBBox] yMin] - $halo - $row_height }]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { ![$load isInputSignal] || ![[$register getMaster] isSequential] || [[$load getMTerm] getName] != "D" } {
        continue
      }
      $register setLocation [expr { $x - [[$register getMaster] getWidth] / 2 }] $y
      set y [expr { $y - $row_height }]
      incr moved
    }
  }
}
puts "SRAM read registers placed at their pins: $moved"

# Tie cells
# Every tied pin gets a tie cell of its own beside it, now that the pins have
# their places, and the placement stage shares them by tile. Made before global
# placement, the 21,000 cells were placed as if they were logic.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib_cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/[lindex $tie 0]/[lindex $tie 1]
}

write_stage 3_1_global_place
