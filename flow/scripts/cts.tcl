# Clock trees, timing repair against the built trees, legal placement
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/3_place.odb
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

# Grouping and placing
# Points are {x y payload} in database units. A group is split in two at the median of its longer side until it
# holds at most cap points and spans at most span, so groups are compact and differ in size by at most one.
proc bisect { points cap span } {
  if { [llength $points] == 0 } {
    return {}
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $points] <= $cap && max($width, $height) <= $span } {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $cap $span] [bisect [lrange $sorted $half end] $cap $span]]
}

proc centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A new clock cell at a point, driving a new clock net, with its loads moved onto that net
proc clock_cell { master name point loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Points at equal steps along a path of waypoints, walked x first and then y between each pair
proc path_points { waypoints count } {
  set length 0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  }
  set points {}
  for { set step 1 } { $step <= $count } { incr step } {
    set left [expr { double($length) * $step / ($count + 1) }]
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg_x [expr { abs($x1 - $x0) }]
      set leg_y [expr { abs($y1 - $y0) }]
      if { $left <= $leg_x + $leg_y } {
        if { $left <= $leg_x } {
          set x [expr { $x0 + ($x1 >= $x0 ? 1 : -1) * $left }]
          set y $y0
        } else {
          set x $x1
          set y [expr { $y0 + ($y1 >= $y0 ? 1 : -1) * ($left - $leg_x) }]
        }
        lappend points [list [expr { int($x) }] [expr { int($y) }]]
        break
      }
      set left [expr { $left - $leg_x - $leg_y }]
    }
  }
  return [list $length $points]
}

proc beside_pad { pad pin } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[[$block findInst $pad] findITerm $pin] getBBox]
  set x [expr { max([$core xMin] + 2000, min([$core xMax] - 12000, ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin] + 2000, min([$core yMax] - 6000, ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

# A chain of buf_16 repeaters from a net along a path, returning the last repeater's net
set chain_nets {}
set chain_count 0
proc chain { name net waypoints repeaters } {
  lassign [path_points $waypoints $repeaters] length points
  foreach point $points {
    set inst [clock_cell $::tree_master ${name}_[incr ::chain_count] $point {}]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
    lappend ::chain_nets $net
  }
  return $net
}

# Floorplan
# The SRAM columns hang from the core's north edge. The lower area below them holds the port and logic bands, the
# centre channel lies between the columns, and each gap between two SRAMs of a column is a channel whose pins face
# south. Every region gets one tap.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros [$inst getBBox]
  }
}
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set lower_top [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set west_edge [tcl::mathfunc::max {*}[lmap box $macros { expr { [$box xMax] < $middle ? [$box xMax] : [$core xMin] } }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $macros { expr { [$box xMin] > $middle ? [$box xMin] : [$core xMax] } }]]

set regions {}
lassign $::env(CTS_LOWER_GRID) columns rows
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x0 [expr { [$core xMin] + ([$core xMax] - [$core xMin]) * $column / $columns }]
    set x1 [expr { [$core xMin] + ([$core xMax] - [$core xMin]) * ($column + 1) / $columns }]
    set y0 [expr { [$core yMin] + ($lower_top - [$core yMin]) * $row / $rows }]
    set y1 [expr { [$core yMin] + ($lower_top - [$core yMin]) * ($row + 1) / $rows }]
    lappend regions [list lower_${column}_$row $x0 $y0 $x1 $y1 {}]
  }
}
set centre_regions $::env(CTS_CENTRE_REGIONS)
for { set row 0 } { $row < $centre_regions } { incr row } {
  set y0 [expr { $lower_top + ([$core yMax] - $lower_top) * $row / $centre_regions }]
  set y1 [expr { $lower_top + ([$core yMax] - $lower_top) * ($row + 1) / $centre_regions }]
  lappend regions [list centre_$row $west_edge $y0 $east_edge $y1 {}]
}
foreach side {west east} {
  set x0 [expr { $side == "west" ? [$core xMin] : $east_edge }]
  set x1 [expr { $side == "west" ? $west_edge : [$core xMax] }]
  set mouth [expr { $side == "west" ? $west_edge : $east_edge }]
  set bottoms [lsort -integer [lmap box $macros { expr { ([$box xMax] < $middle) == ($side == "west") ? [$box yMin] : [continue] } }]]
  set tops [lsort -integer [lmap box $macros { expr { ([$box xMax] < $middle) == ($side == "west") ? [$box yMax] : [continue] } }]]
  set channel 0
  foreach bottom $bottoms {
    set below [tcl::mathfunc::max $lower_top {*}[lmap top $tops { expr { $top <= $bottom ? $top : [continue] } }]]
    if { $bottom - $below >= 20 * $units } {
      lappend regions [list ${side}_channel_[incr channel] $x0 $below $x1 $bottom $mouth]
    }
  }
}
puts "Clock regions: [llength $regions]"

# An SRAM's clock pins lie just inside its south edge, so a region reaches 2 um into the SRAM above it.
set pin_reach [expr { 2 * $units }]
proc region_of { point } {
  lassign $point x y
  set nearest {}
  set nearest_distance Inf
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 + $::pin_reach } {
      return $name
    }
    set distance [expr { abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2) }]
    if { $distance < $nearest_distance } {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Test clock muxes beside their pads
# The ref_clk and spi_sck muxes stand beside their own pads, each with a buffer to drive its tree. The tree builder
# had buffered the pad's wire to where the mux stood, so any repeater between pad and mux is removed.
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
set mux_drives {}
foreach {mux pad} {u_core.u_ref_clk_mux.u_cell u_pad_ref_clk.u_cell u_core.u_spi_clk_mux.u_cell u_pad_spi_sck.u_cell} {
  set inst [$block findInst $mux]
  $inst setLocation {*}[beside_pad $pad p2c]
  $inst swapMaster $mux_master
  set input [$inst findITerm A0]
  set repeater [driver_of [$input getNet]]
  while { $repeater != "NULL" && [string match sg13g2_buf* [[$repeater getMaster] getName]] } {
    set repeated [$input getNet]
    $input disconnect
    $input connect [[$repeater findITerm A] getNet]
    if { [llength [$repeated getITerms]] == 1 } {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeated
    }
    set repeater [driver_of [$input getNet]]
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  dict set mux_drives $mux [clock_cell $tree_master [$inst getName]_drive [beside_pad $pad p2c] $loads]
  [[dict get $mux_drives $mux] findITerm A] connect [[$inst findITerm X] getNet]
}

# core_clk sinks
# Every register and SRAM clock pin on the pad's net or behind one of its clock gates, with the gate it sits behind
set pad_net [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
set sinks {}
set test_pins {}
foreach iterm [$pad_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst getMaster] == $gate_master } {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$gated isInputSignal] } {
        lappend sinks [list {*}[pin_point $gated] [list $gated $inst]]
      }
    }
  } elseif { [$inst getMaster] == $mux_master } {
    lappend test_pins $iterm
  } else {
    lappend sinks [list {*}[pin_point $iterm] [list $iterm NULL]]
  }
}
set by_region [dict create]
foreach sink $sinks {
  dict lappend by_region [region_of $sink] $sink
}
puts "core_clk sinks: [llength $sinks], test clock mux inputs: [llength $test_pins]"

# Leaves, elements and distribution levels
# Leaves are buf_8s over at most CTS_LEAF_SINKS registers within CTS_LEAF_SPAN, and an SRAM's clock pins get a leaf
# of their own. An element is a clock gate driving one buf_16 beside it, which drives at most CTS_ELEMENT_LEAVES
# leaves, because the gate cell's single drive would take 0.7 ns into eight. Registers without a gate sit behind a
# stand-in, the same gate cell with its enable tied high and its test enable low, so that both kinds match at every
# corner. A delay cell as stand-in left the ungated registers 0.11 ns late, and a buf_2 up to 0.17 ns early.
set leaf_span [expr { $::env(CTS_LEAF_SPAN) * $units }]
set element_span [expr { $::env(CTS_ELEMENT_SPAN) * $units }]
proc leaf_groups { points } {
  set macro_pins [dict create]
  set others {}
  foreach point $points {
    set inst [[lindex $point 2 0] getInst]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      dict lappend macro_pins [$inst getName] $point
    } else {
      lappend others $point
    }
  }
  return [concat [dict values $macro_pins] [bisect $others $::env(CTS_LEAF_SINKS) $::leaf_span]]
}

proc elements { points } {
  set result {}
  foreach element [bisect $points $::env(CTS_ELEMENT_SINKS) $::element_span] {
    if { [llength [leaf_groups $element]] > $::env(CTS_ELEMENT_LEAVES) } {
      set result [concat $result [elements_halved $element]]
    } else {
      lappend result $element
    }
  }
  return $result
}

proc elements_halved { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  set result {}
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    if { [llength [leaf_groups $part]] > $::env(CTS_ELEMENT_LEAVES) } {
      set result [concat $result [elements_halved $part]]
    } else {
      lappend result $part
    }
  }
  return $result
}

set used_gates [dict create]
set taps {}
set element_count 0
set counts [dict create gates 0 clones 0 stand_ins 0 leaves 0 dist2 0 dist1 0]
foreach region $regions {
  lassign $region name x0 y0 x1 y1 mouth
  if { ![dict exists $by_region $name] } {
    continue
  }
  set region_sinks [dict get $by_region $name]
  set by_gate [dict create]
  foreach sink $region_sinks {
    dict lappend by_gate [lindex $sink 2 1] $sink
  }

  # Elements and their leaves
  set element_inputs {}
  dict for {gate gate_sinks} $by_gate {
    foreach element [elements $gate_sinks] {
      set point [centroid $element]
      set leaves {}
      foreach group [leaf_groups $element] {
        dict incr counts leaves
        set leaf [clock_cell $::leaf_master clock_leaf_[dict get $counts leaves] [centroid $group] \
          [lmap sink $group { lindex $sink 2 0 }]]
        lappend leaves [$leaf findITerm A]
      }
      set buffer [clock_cell $tree_master clock_element_[incr element_count] $point $leaves]
      if { $gate == "NULL" } {
        dict incr counts stand_ins
        set driver [clock_cell $gate_master clock_stand_in_$element_count $point [list [$buffer findITerm A]]]
        foreach {pin master port} {GATE sg13g2_tiehi L_HI SCE sg13g2_tielo L_LO} {
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_stand_in_${element_count}_$pin]
          set net [odb::dbNet_create $block [$tie getName]]
          [$tie findITerm $port] connect $net
          [$driver findITerm $pin] connect $net
          $tie setLocation {*}$point
          $tie setPlacementStatus PLACED
        }
        lappend element_inputs [list {*}$point [$driver findITerm CLK]]
      } elseif { ![dict exists $used_gates $gate] } {
        # The gate keeps its first element and its own output net
        dict set used_gates $gate 1
        dict incr counts gates
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
        $gate setLocation {*}$point
        lappend element_inputs [list {*}$point [$gate findITerm CLK]]
      } else {
        dict incr counts clones
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone[dict get $counts clones]"]
        [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
        set net [odb::dbNet_create $block [$clone getName]]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $clone setLocation {*}$point
        $clone setPlacementStatus PLACED
        lappend element_inputs [list {*}$point [$clone findITerm CLK]]
      }
    }
  }

  # Two distribution levels below the tap
  set level2 {}
  foreach group [bisect $element_inputs 8 Inf] {
    dict incr counts dist2
    set point [centroid $group]
    set buffer [clock_cell $tree_master clock_dist2_[dict get $counts dist2] $point [lmap input $group { lindex $input 2 }]]
    lappend level2 [list {*}$point [$buffer findITerm A]]
  }
  set level1 {}
  foreach group [bisect $level2 8 Inf] {
    dict incr counts dist1
    set point [centroid $group]
    set buffer [clock_cell $tree_master clock_dist1_[dict get $counts dist1] $point [lmap input $group { lindex $input 2 }]]
    lappend level1 [list {*}$point [$buffer findITerm A]]
  }
  if { [llength $level1] > 8 } {
    error "clock region $name needs [llength $level1] first-level buffers, more than the tap can drive"
  }
  set point [centroid $region_sinks]
  set tap [clock_cell $tree_master clock_tap_$name $point [lmap input $level1 { lindex $input 2 }]]
  lappend taps [list {*}$point $tap $mouth]
}
puts "core_clk local trees: [llength $taps] taps, $counts"

# Gates left without a sink keep no clock
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [$inst getMaster] == $gate_master && ![dict exists $used_gates $inst] } {
    puts "Clock gate [$inst getName] clocks nothing"
  }
}

# Top level
# Each tap is reached from the root through a splitter, a chain head and one repeater for every CTS_CHAIN_SEGMENT of
# path, and the trim below makes up the difference between long and short chains. A chain to a tap above the lower
# area runs up the middle of the centre channel, and one to an SRAM channel enters it through the mouth on the centre
# side, so no clock wire crosses an SRAM. The root stands where the longest chain is shortest, which keeps the trims
# short.
set centre_x [expr { ($west_edge + $east_edge) / 2 }]
proc tap_route { root tap } {
  lassign $tap x y inst mouth
  if { $y < $::lower_top } {
    return [list $root [list $x $y]]
  }
  set route [list $root [list $::centre_x $::lower_top] [list $::centre_x $y]]
  if { $mouth != {} } {
    lappend route [list $mouth $y]
  }
  return [lappend route [list $x $y]]
}

lassign [beside_pad u_pad_core_clk.u_cell p2c] pad_x pad_y
set best_root {}
set best_length Inf
for { set x [expr { [$core xMin] + 50 * $units }] } { $x < [$core xMax] } { incr x [expr { 50 * $units }] } {
  for { set y [expr { [$core yMin] + 50 * $units }] } { $y < $lower_top } { incr y [expr { 50 * $units }] } {
    set longest 0
    foreach tap $taps {
      set longest [expr { max($longest, [lindex [path_points [tap_route [list $x $y] $tap] 0] 0]) }]
    }
    if { $longest < $best_length } {
      set best_length $longest
      set best_root [list $x $y]
    }
  }
}
puts "Clock root at [lmap value $best_root { expr { $value / $units } }] um, longest chain [expr { $best_length / $units }] um"

# Trunk from the pad to the root, x first along the pad's row
set pad_buffer [clock_cell $tree_master core_clk_pad_drive [list $pad_x $pad_y] {}]
[$pad_buffer findITerm A] connect $pad_net
set trunk_route [list [list $pad_x $pad_y] [list [lindex $best_root 0] $pad_y] $best_root]
set trunk [chain core_clk_trunk [[$pad_buffer findITerm X] getNet] $trunk_route \
  [expr { [lindex [path_points $trunk_route 0] 0] / ($::env(CTS_CHAIN_SEGMENT) * $units) }]]
lappend chain_nets [[$pad_buffer findITerm X] getNet]

# Splitters and chains
# The trunk's last repeater drives the splitters at the root directly.
set splitter_count [expr { ([llength $taps] + 7) / 8 }]
if { $splitter_count > 8 } {
  error "[llength $taps] clock taps need more than eight splitters"
}
set splitters {}
for { set index 0 } { $index < $splitter_count } { incr index } {
  set splitter [clock_cell $tree_master core_clk_splitter_$index $best_root {}]
  [$splitter findITerm A] connect $trunk
  lappend splitters $splitter
}
set index 0
set heads [dict create]
foreach tap $taps {
  set splitter [lindex $splitters [expr { $index % $splitter_count }]]
  set head [clock_cell $tree_master core_clk_head_$index $best_root {}]
  [$head findITerm A] connect [[$splitter findITerm X] getNet]
  dict set heads [[lindex $tap 2] getName] $head
  set route [tap_route $best_root $tap]
  set repeaters [expr { [lindex [path_points $route 0] 0] / ($::env(CTS_CHAIN_SEGMENT) * $units) }]
  set net [chain core_clk_chain [[$head findITerm X] getNet] $route $repeaters]
  lappend chain_nets [[$head findITerm X] getNet]
  [[lindex $tap 2] findITerm A] connect $net
  incr index
}

# Test clock feed
# In scan shift the muxes take core_clk beside their own pads, from a buffer beside the core_clk pad and a chain
# of repeaters to each.
foreach mux_pin $test_pins {
  set mux [$mux_pin getInst]
  set feed [clock_cell $tree_master [$mux getName]_test_feed [list $pad_x $pad_y] {}]
  [$feed findITerm A] connect $pad_net
  set target [list {*}[$mux getLocation]]
  set length [expr { abs([lindex $target 0] - $pad_x) + abs([lindex $target 1] - $pad_y) }]
  set repeaters [expr { $length / ($::env(CTS_CHAIN_SEGMENT) * $units) }]
  set net [chain [$mux getName]_test_chain [[$feed findITerm X] getNet] [list [list $pad_x $pad_y] $target] $repeaters]
  $mux_pin disconnect
  $mux_pin connect $net
}

# Trunk and chain wires
# Double width halves their resistance and double spacing their coupling. Their delay is then set mostly by the
# buf_16's own drive, so chains of different lengths stay close.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $chain_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk and chain nets with the double rule: [llength $chain_nets]"

# ref_clk
# The tree builder builds ref_clk below the buffer beside its mux, and a tree below each of its clock gates. Its
# 2,361 registers lie in the south-east of the lower area, and its tree met both targets with room in run route-12.
set ref_drive [dict get $mux_drives u_core.u_ref_clk_mux.u_cell]
set ref_nets [list [[$ref_drive findITerm X] getNet]]
foreach iterm [[lindex $ref_nets 0] getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] == $gate_master } {
    lappend ref_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
clock_tree_synthesis \
  -clk_nets [join [lmap net $ref_nets { $net getName }] " "] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -no_obstruction_aware

# spi_miso launch flop
# spi_miso has about 7 ns from the falling spi_sck edge at the pad to its own pin, so its launch flop and output
# buffers stand beside the spi_miso pad, with a clock inverter of their own fed from the spi_sck mux.
lassign [beside_pad u_pad_spi_miso.u_cell c2p] x y
set miso_pad [$block findInst u_pad_spi_miso.u_cell]
set flop [driver_of [[$miso_pad findITerm c2p] getNet]]
set output_buffer NULL
while { [string match sg13g2_buf* [[$flop getMaster] getName]] } {
  $flop setLocation $x $y
  set output_buffer $flop
  set flop [driver_of [[$flop findITerm A] getNet]]
}
$flop setLocation $x $y

# The flop's scan and shift loads stay in the SPI block, 1.2 mm away, and slowed its clock-to-output to 1.4 ns, so
# they go behind a buffer of their own and the flop gets the stronger drive.
$flop swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set output [[$flop findITerm Q] getNet]
set loads [lmap iterm [$output getITerms] {
  expr { [$iterm isInputSignal] && [$iterm getInst] != $output_buffer && [$iterm getInst] != $miso_pad ? $iterm : [continue] }
}]
set split [clock_cell [[ord::get_db] findMaster sg13g2_buf_4] spi_miso_launch_split [list $x $y] $loads]
[$split findITerm A] connect $output
[[$split findITerm X] getNet] setSigType SIGNAL

set spi_mux [$block findInst u_core.u_spi_clk_mux.u_cell]
set spi_drive [dict get $mux_drives u_core.u_spi_clk_mux.u_cell]
# A second buf_4 keeps the flop close to the falling-edge group in the centre channel, which it had led by 0.66 ns,
# and leaves the branch far inside its 0.8 ns.
set miso_net [[$spi_mux findITerm X] getNet]
foreach stage {1 2} {
  set miso_clock [clock_cell [[ord::get_db] findMaster sg13g2_buf_4] spi_miso_launch_clock_$stage [list $x $y] {}]
  [$miso_clock findITerm A] connect $miso_net
  set miso_net [[$miso_clock findITerm X] getNet]
}
set miso_inverter [clock_cell [[ord::get_db] findMaster sg13g2_inv_4] spi_miso_launch_inverter [list $x $y] \
  [list [$flop findITerm CLK]]]
[$miso_inverter findITerm A] connect $miso_net
puts "spi_miso launch flop [$flop getName], clocked through [$miso_inverter getName]"

# spi_sck
# The input pad passes a falling edge about 0.55 ns later than a rising one at the slow corner. The registers on
# the falling edge hang straight behind one inverter at the hub, and those on the rising edge behind two buffers
# there. With one, the rising group was still 0.64 ns ahead. Each group then has one distribution level and its
# leaves.
set rising {}
set falling {}
set inverters {}
foreach iterm [[[$spi_drive findITerm X] getNet] getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]] } {
    lappend inverters [$iterm getInst]
    foreach inverted [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if { [$inverted isInputSignal] } {
        lappend falling [list {*}[pin_point $inverted] [list $inverted NULL]]
      }
    }
  } else {
    lappend rising [list {*}[pin_point $iterm] [list $iterm NULL]]
  }
}
set hub_point [centroid [concat $rising $falling]]
lassign [$spi_drive getLocation] drive_x drive_y
set hub_net [chain spi_sck_chain [[$spi_drive findITerm X] getNet] [list [list $drive_x $drive_y] $hub_point] \
  [expr { (abs([lindex $hub_point 0] - $drive_x) + abs([lindex $hub_point 1] - $drive_y)) / ($::env(CTS_CHAIN_SEGMENT) * $units) }]]
set hub [clock_cell $tree_master spi_sck_hub $hub_point {}]
[$hub findITerm A] connect $hub_net

proc group_tree { name points source } {
  set leaves {}
  foreach group [bisect $points $::env(CTS_LEAF_SINKS) $::leaf_span] {
    set leaf [clock_cell $::leaf_master ${name}_leaf_[incr ::spi_leaves] [centroid $group] [lmap sink $group { lindex $sink 2 0 }]]
    lappend leaves [list {*}[centroid $group] [$leaf findITerm A]]
  }
  foreach group [bisect $leaves 8 Inf] {
    set buffer [clock_cell $::tree_master ${name}_dist_[incr ::spi_leaves] [centroid $group] [lmap leaf $group { lindex $leaf 2 }]]
    [$buffer findITerm A] connect $source
  }
}
set spi_leaves 0
set net [[$hub findITerm X] getNet]
foreach stage {1 2} {
  set rise_root [clock_cell $tree_master spi_sck_rise_root_$stage $hub_point {}]
  [$rise_root findITerm A] connect $net
  set net [[$rise_root findITerm X] getNet]
}
group_tree spi_sck_rise $rising $net
set inverter [lindex $inverters 0]
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
$inverter setLocation {*}$hub_point
foreach other [lrange $inverters 1 end] {
  foreach iterm [[[$other findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect [[$inverter findITerm Y] getNet]
    }
  }
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [[$hub findITerm X] getNet]
group_tree spi_sck_fall $falling [[$inverter findITerm Y] getNet]
puts "spi_sck: [llength $rising] rising and [llength $falling] falling registers, $spi_leaves leaves and distribution buffers"

# Fanout of the built trees
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
  if { $loads > $::env(CTS_CLUSTER_SIZE) } {
    puts "Clock net [$net getName] drives $loads loads"
  }
}

# The legalizer may move a cell up to 1000 um across and 200 um up or down (2,083 sites and 52 rows) here and in every
# later stage. The host head buffer fills the south-west corner of the core to about 75% before its clock gates and
# tree buffers come in, and at the default reach of 500 sites and 100 rows 21 of its cells found no place.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 200}

# Constraints against the built trees
read_built_constraints

# Trim at the chain heads
# Chains of different lengths and regions of different sizes leave the regions' latest registers apart, and the
# placement estimate misjudges long clock wires, so the regions are measured on global-route parasitics. Each
# region's chain head gets buf_2 stages ahead of it, rounded down unless 0.7 of a stage is missing, so that no region
# ends much later than the latest of all. The skew left is then the spread inside a region.

# The route stage's layer adjustments are used, under which global route matched the routed tree's skew within
# 0.03 ns in run cts-4. Under the placement's heavier ones this route had not ended after 20 minutes.
source $::env(SFE_FLOW)/scripts/corner_rc.tcl
set_corner_rc
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set_routing
report_worst_slack -max
proc tap_above { net } {
  if { [info exists ::tap_memo($net)] } {
    return $::tap_memo($net)
  }
  set tap NULL
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    if { [string match clock_tap_* [$driver getName]] } {
      set tap [$driver getName]
    } else {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          set tap [tap_above [$iterm getNet]]
          break
        }
      }
    }
  }
  set ::tap_memo($net) $tap
  return $tap
}
proc region_latest { } {
  array unset ::tap_memo
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path == "NULL" || [get_full_name [[$path start_path] pin]] != "core_clk" } {
      continue
    }
    set tap [tap_above [[sta::sta_to_db_pin $pin] getNet]]
    set arrival [expr { ([$path arrival] - [[$path start_path] arrival]) * 1e9 }]
    if { $tap != "NULL" && (![dict exists $latest $tap] || $arrival > [dict get $latest $tap]) } {
      dict set latest $tap $arrival
    }
  }
  return $latest
}
set latest [region_latest]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set trim_master [[ord::get_db] findMaster sg13g2_buf_2]
set trims 0
dict for {tap arrival} $latest {
  set stages [expr { int(($target - $arrival) / $::env(CTS_TRIM_STEP) + 0.3) }]
  puts [format "Clock region %s: latest register %.3f ns, %d trim stages" $tap $arrival $stages]
  set head [dict get $heads $tap]
  set source [[$head findITerm A] getNet]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set head [clock_cell $trim_master clock_trim_[incr trims] $best_root [list [$head findITerm A]]]
    [$head findITerm A] connect $source
  }
}
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Timing repair
# Setup is bounded as in placement while the RTL still misses core_clk, hold
# gets a margin at both corners.
log_cmd repair_design
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) \
  -max_iterations $::env(CTS_SETUP_REPAIR_ITERATIONS) -skip_last_gasp
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# The first round stops with RSZ-0064 after one delay cell on most SRAM inputs and on the first flops of the scan
# chains. A second round on the same database closed the 430 endpoints that were left, with 454 more buffers.
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize
global_connect
detailed_placement -max_displacement {1000 200}
optimize_mirroring
detailed_placement -max_displacement {1000 200}
check_placement -verbose

write_db $build/4_cts.odb
write_sdc -no_timestamp $build/4_cts.sdc

# Tree figures
estimate_parasitics -placement
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/4_cts
