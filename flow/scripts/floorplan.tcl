# Die, core and rows from the synthesized netlist
source $::env(SFE_FLOW)/scripts/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)

# Synthesis buffers
remove_buffers

# Cells, macros and pads
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set pad_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  switch -glob [$master getType] {
    CORE* {
      incr cell_count
      set cell_area [expr { $cell_area + $area }]
    }
    BLOCK* {
      incr macro_count
      set macro_area [expr { $macro_area + $area }]
    }
    PAD* {
      incr pad_count
    }
  }
}
puts [format "Synthesis: %d cells (ABC buffers removed), %.0f um2 cells, %d macros, %.0f um2 macros, %d pads" \
  $cell_count $cell_area $macro_count $macro_area $pad_count]

# Tie cells to come
# The global placement stage gives every tied pin a tie cell of its own, and
# the placement stage shares them again, at most TIE_MAX_FANOUT pins to a cell
# (flow/scripts/tie_share.tcl). The core is sized with one tie cell for each
# TIE_MAX_FANOUT pins, which is the fewest that sharing can leave.
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_count 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch $tie_masters [$master getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
      set added [expr { max(($loads + $::env(TIE_MAX_FANOUT) - 1) / $::env(TIE_MAX_FANOUT) - 1, 0) }]
      incr tie_count $added
      set tie_area [expr { $tie_area + $added * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
}
set cell_area [expr { $cell_area + $tie_area }]
puts [format "Tie cells to come: %d, %.0f um2" $tie_count $tie_area]

# Core outline
# The die is as wide as the 29 south pads between two corners. The core sits
# inside the pad ring (bond pad, seal ring offset and pad) and a clearance
# that holds the TopMetal1 and TopMetal2 core ring.
set die_width $::env(DIE_WIDTH)
set core_inset [expr { $::env(IO_OFFSET) + $::env(CORE_RING_CLEARANCE) }]
set core_width [expr { $die_width - 2 * $core_inset }]
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set derived_height [expr { ($cell_area + $macro_area) / $utilization / $core_width }]
puts [format "Core height at %.0f%%: (%.0f + %.0f) um2 / %.2f / %.0f um = %.0f um" \
  $::env(CORE_UTILIZATION) $cell_area $macro_area $utilization $core_width $derived_height]
if { [info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) != "" } {
  set core_height $::env(CORE_HEIGHT)
  puts [format "Core height fixed at %.0f um (%.1f%% of the core at synthesis)" $core_height \
    [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
} else {
  set core_height $derived_height
}
set die_height [expr { ceil($core_height + 2 * $core_inset) }]
puts [format "Die %.0f x %.0f um, core %.0f x %.0f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr { $die_width - $core_inset }] [expr { $die_height - $core_inset }]] \
  -site $::env(PLACE_SITE)

# Routing tracks
# Metal1 to Metal5 on the cells' grid of 0.48 um by 0.42 um
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_stage 2_1_floorplan
