# Clock trees, timing repair against the built trees, legal placement
source $::env(SFE_FLOW)/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $build/3_place.odb
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# Clock gates split by sink region
# Synthesis gives one gate to each enable, and the widest gates (builder request slots, verdict snapshots) clock up to
# 257 registers spread over 1 x 1.3 mm, whose subtrees ended 1.1 ns after the gate. Each gate with more than
# CTS_GATE_SINKS loads gets a copy for every further group of that many, with the same clock, enable and test enable,
# and each group is the sinks nearest one centre (k-means on the sink locations).
# A gate with few sinks can be spread just as wide. The placer keeps each bit of the overflow table's 16 entries
# beside the compare of that bit, so the 32 registers of one entry spanned 920 x 400 um across an SRAM column and
# were the latest of core_clk (4.71 ns). Groups are therefore added until none spans more than CTS_GATE_SPAN, down
# to an average of CTS_GATE_MIN_SINKS sinks.
proc sink_groups { points groups } {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]

  # Seeds spread along the longer side of the sinks' box
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for { set group 0 } { $group < $groups } { incr group } {
    lappend centres [lindex $sorted [expr { int(($group + 0.5) * $count / $groups) }]]
  }

  # k-means rounds
  for { set round 0 } { $round < 12 } { incr round } {
    set members {}
    foreach point $points {
      set nearest 0
      set nearest_distance Inf
      set group 0
      foreach centre $centres {
        set distance [expr { abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) }]
        if { $distance < $nearest_distance } {
          set nearest $group
          set nearest_distance $distance
        }
        incr group
      }
      lappend members $nearest
    }
    set moved {}
    for { set group 0 } { $group < $groups } { incr group } {
      set sum_x 0
      set sum_y 0
      set size 0
      foreach point $points member $members {
        if { $member == $group } {
          set sum_x [expr { $sum_x + [lindex $point 0] }]
          set sum_y [expr { $sum_y + [lindex $point 1] }]
          incr size
        }
      }
      if { $size == 0 } {
        lappend moved [lindex $centres $group]
      } else {
        lappend moved [list [expr { $sum_x / $size }] [expr { $sum_y / $size }]]
      }
    }
    set centres $moved
  }

  # Widest group, and each gate at the sink nearest its centre, since a centre can fall inside an SRAM
  set span 0
  set places {}
  for { set group 0 } { $group < $groups } { incr group } {
    set box {Inf Inf -Inf -Inf}
    set place [lindex $centres $group]
    set place_distance Inf
    lassign $place centre_x centre_y
    foreach point $points member $members {
      if { $member != $group } {
        continue
      }
      lassign $point x y
      lassign $box x_min y_min x_max y_max
      set box [list [expr { min($x_min, $x) }] [expr { min($y_min, $y) }] [expr { max($x_max, $x) }] [expr { max($y_max, $y) }]]
      set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
      if { $distance < $place_distance } {
        set place $point
        set place_distance $distance
      }
    }
    lassign $box x_min y_min x_max y_max
    if { $x_min != Inf } {
      set span [expr { max($span, $x_max - $x_min, $y_max - $y_min) }]
    }
    lappend places $place
  }
  return [list $members $places $span]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_sinks $::env(CTS_GATE_SINKS)
set gate_span [expr { $::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron] }]
set copies 0
set spread_gates 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] != $gate_master } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  set points {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set count [llength $sinks]
  if { $count < 2 } {
    continue
  }
  set groups [expr { ($count + $gate_sinks - 1) / $gate_sinks }]
  set most_groups [expr { max($groups, $count / $::env(CTS_GATE_MIN_SINKS)) }]
  lassign [sink_groups $points $groups] members centres span
  while { $span > $gate_span && $groups < $most_groups } {
    set groups [expr { min($most_groups, $groups + max(1, $groups / 2)) }]
    lassign [sink_groups $points $groups] members centres span
  }
  if { $groups < 2 } {
    continue
  }
  if { $groups > ($count + $gate_sinks - 1) / $gate_sinks } {
    incr spread_gates
  }

  # The gate keeps group 0, copies take the others
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  lassign [lindex $centres 0] x y
  $gate setLocation $x $y
  for { set group 1 } { $group < $groups } { incr group } {
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$group"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$group"]
    $net setSigType CLOCK
    [$copy findITerm CLK] connect $clock
    [$copy findITerm GATE] connect $enable
    [$copy findITerm SCE] connect $test_enable
    [$copy findITerm GCLK] connect $net
    lassign [lindex $centres $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm $sinks member $members {
      if { $member == $group } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr copies
  }
}
puts "Clock gate copies: $copies ($spread_gates gates split by span)"

# Small gated branches
# The tree builder puts a root and a leaf buffer below every gate, even for two registers beside it, which made the
# 2,000 registers of gates with up to 8 sinks 0.2 to 0.3 ns later than they need be, the tracker's slot stamps the
# latest of core_clk. Those registers come off their gates while the builder runs, and go back after it behind one
# buffer or none. Gates with more sinks keep the builder's two levels, since the gate cell cannot drive their leaves.
set gated_sinks {}
foreach gate [$block getInsts] {
  if { [$gate getMaster] != $gate_master || [[$gate findITerm GCLK] getNet] == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if { [llength $sinks] > $::env(CTS_CLUSTER_SIZE) } {
    continue
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  lappend gated_sinks $gate $sinks

  # The gate goes to its registers' centre, so that the builder's leaf reaches it there
  if { [llength $sinks] > 0 } {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    $gate setLocation [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
      [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  }
}

# Clock trees
# The Liberty fanout limit of 8 binds every clock buffer, so register and gate clusters hold at most 8 sinks. The tree
# builder puts clock gates and SRAMs on a tree of their own, whose stock clusters of 4 were up to 1.6 mm wide.
# Default non-default rules let the timing repair below stop with ODB-0445.
# The tree builder's obstruction handling moved every buffer that fell on the SRAM columns to a column's inner edge,
# including those meant for the registers in the channels between the SRAMs, so branches crossed the column and came
# back, and the overflow table still ended at 4.46 ns after the split. Without it, the final legalization puts those
# buffers in the nearest channel.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -no_obstruction_aware \
  -repair_clock_nets

# Small gated branches, rebuilt
# Each small gate drives its registers through one buf_8 at their centre, or directly where their pins and wire
# load it less than a buf_8 would.
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set direct_load 20.0
set branch_buffers 0
set direct_gates 0
set units [$block getDbUnitsPerMicron]
foreach {gate sinks} $gated_sinks {
  set gated [[$gate findITerm GCLK] getNet]

  # Slices of at most CTS_CLUSTER_SIZE along x
  set sinks [lsort -integer -index 1 $sinks]
  set slices [expr { ([llength $sinks] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE) }]
  lassign [$gate getLocation] gate_x gate_y
  for { set slice 0 } { $slice < $slices } { incr slice } {
    set first [expr { $slice * [llength $sinks] / $slices }]
    set last [expr { ($slice + 1) * [llength $sinks] / $slices - 1 }]
    set group [lrange $sinks $first $last]
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]

    # Load in fF: 2.75 a clock pin, 0.145 a micron of wire over the box with the gate
    set width [expr { ([tcl::mathfunc::max $gate_x {*}$xs] - [tcl::mathfunc::min $gate_x {*}$xs]) / double($units) }]
    set height [expr { ([tcl::mathfunc::max $gate_y {*}$ys] - [tcl::mathfunc::min $gate_y {*}$ys]) / double($units) }]
    set load [expr { 2.75 * [llength $group] + 0.145 * 1.2 * ($width + $height) }]
    if { $slices == 1 && $load <= $direct_load } {
      foreach sink $group {
        [lindex $sink 0] connect $gated
      }
      incr direct_gates
      continue
    }
    set name "[$gate getName]_branch$slice"
    set buffer [odb::dbInst_create $block $branch_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    incr branch_buffers
  }
}
puts "Gated branches: $branch_buffers buffers, $direct_gates gates driving their registers directly"

# Clock pads
# The tree builder moves each test clock mux to the middle of its tree, which left the spi_sck pad driving 1.3 mm
# of wire (1.0 ns on its falling edge). Each mux goes back beside its pad with a buffer to drive the tree, and the
# core_clk pad gets one too.
proc beside_pad { pad pin } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[[$block findInst $pad] findITerm $pin] getBBox]
  set x [expr { max([$core xMin] + 2000, min([$core xMax] - 12000, ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin] + 2000, min([$core yMax] - 6000, ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
foreach {mux pad} {u_core.u_ref_clk_mux.u_cell u_pad_ref_clk.u_cell u_core.u_spi_clk_mux.u_cell u_pad_spi_sck.u_cell} {
  set inst [$block findInst $mux]
  lassign [beside_pad $pad p2c] x y
  $inst setLocation $x $y
  $inst swapMaster $mux_master

  # The tree builder buffered the pad's wire to where the mux stood, so that repeater now sat 0.9 mm from both and
  # made the spi_miso branch 1.18 ns. The mux takes the pad's net again.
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
  set net [[$inst findITerm X] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUF) \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name [$inst getName]_drive -net_name [$net getName]_drive
}
set pad_net [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
lassign [beside_pad u_pad_core_clk.u_cell p2c] x y
insert_buffer -net [$pad_net getName] -buffer_cell $::env(CTS_ROOT_BUF) \
  -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
  -buffer_name core_clk_pad_drive -net_name core_clk_pad_drive

# Test clock feed
# In scan shift the muxes take core_clk beside their own pads, so their test inputs get a buffer of their own at the
# core_clk pad rather than a core_clk leaf 1 to 1.5 mm away, which had made the SPI registers 5.6 ns late.
set test_feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] core_clk_test_feed]
set test_net [odb::dbNet_create $block core_clk_test_feed]
$test_net setSigType CLOCK
[$test_feed findITerm A] connect [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
[$test_feed findITerm X] connect $test_net
$test_feed setLocation $x $y
$test_feed setPlacementStatus PLACED
foreach mux {u_core.u_ref_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set test_pin [[$block findInst $mux] findITerm A1]
  $test_pin disconnect
  $test_pin connect $test_net
}

# spi_miso launch flop
# spi_miso has about 7 ns from the falling spi_sck edge at the pad to its own pin, so its launch flop and output
# buffers stand beside the spi_miso pad, and the flop's clock inverter is fed straight from the spi_sck mux.
lassign [beside_pad u_pad_spi_miso.u_cell c2p] x y
set miso_pad [$block findInst u_pad_spi_miso.u_cell]
set net [[$miso_pad findITerm c2p] getNet]
set flop [driver_of $net]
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
set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spi_miso_launch_split]
set split_net [odb::dbNet_create $block spi_miso_launch_split]
foreach iterm [$output getITerms] {
  set load [$iterm getInst]
  if { [$iterm isInputSignal] && $load != $output_buffer && $load != $miso_pad } {
    $iterm disconnect
    $iterm connect $split_net
  }
}
[$split findITerm A] connect $output
[$split findITerm X] connect $split_net
$split setLocation $x $y
$split setPlacementStatus PLACED
# The mux's drive buffer also carries the 1.5 mm wire to the spi_sck tree, whose slew made the flop's clock inverter
# take 0.79 ns, so the inverter gets a buffer of its own on the mux output.
set inverter [driver_of [[$flop findITerm CLK] getNet]]
set mux [$block findInst u_core.u_spi_clk_mux.u_cell]
set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spi_miso_launch_clock]
set drive_net [odb::dbNet_create $block spi_miso_launch_clock]
$drive_net setSigType CLOCK
[$drive findITerm A] connect [[$mux findITerm X] getNet]
[$drive findITerm X] connect $drive_net
$drive setLocation $x $y
$drive setPlacementStatus PLACED
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $drive_net
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
$inverter setLocation $x $y
puts "spi_miso launch flop [$flop getName], clocked through [$inverter getName] from [$drive getName]"

# Clock buffers over the fanout limit
# The tree builder drove some of the smaller gate copies' sinks straight from their root buffer, up to 16 of them.
# Their loads are split into groups of 8 along x, each group behind a buffer of its own at its centre.
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set splits 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if { [llength $loads] <= $::env(CTS_CLUSTER_SIZE) } {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for { set first 0 } { $first < [llength $loads] } { incr first $::env(CTS_CLUSTER_SIZE) } {
    set group [lrange $loads $first [expr { $first + $::env(CTS_CLUSTER_SIZE) - 1 }]]
    set name "[$net getName]_split$first"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $group_net
      set sum_x [expr { $sum_x + $load_x }]
      set sum_y [expr { $sum_y + $load_y }]
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "Clock buffers added for fanout: $splits"

set_placement_padding -global -left 1 -right 1
detailed_placement

# Constraints against the built trees
read_built_constraints
estimate_parasitics -placement

# Long clock wires
# The tree builder left some leaf buffers of the gate tree 1.0 to 1.4 mm from the buffer that drives them, and the
# slew at the end of such a wire doubled the leaf's own delay (0.34 ns). Each load further than 600 um from its
# driver gets buf_16 repeaters spread along the way, one for every 600 um. A buffer inserted at a single load pin
# goes right before it, so each chain is built from the driver's end.
set repeater_spacing [expr { 600 * $units }]
set repeaters 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_*core_clk_core* [$inst getName]] || [[$inst findITerm X] getNet] == "NULL" } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] driver_x driver_y
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set stages [expr { (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $repeater_spacing }]
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set fraction [expr { double($stage) / ($stages + 1) }]
      set x [expr { ($driver_x + ($load_x - $driver_x) * $fraction) / double($units) }]
      set y [expr { ($driver_y + ($load_y - $driver_y) * $fraction) / double($units) }]
      incr repeaters
      insert_buffer -load_pins $load -buffer_cell $::env(CTS_ROOT_BUF) -location [list $x $y] \
        -buffer_name clock_repeater_$repeaters -net_name clock_repeater_$repeaters
    }
  }
}
puts "Clock repeaters: $repeaters"

# Core clock balancing
# The tree builder balances its gate tree and its register tree apart, and coarsely, so whole branches of core_clk end
# early. Top down, every branch whose latest register is earlier than the target by a delay step or more gets buf_2
# stages ahead of it, up to that difference. They go in by odb, since insert_buffer traced the whole clock network
# again for each one. The target stays where the first pass set it, below the latest register before balancing, and
# later passes fill what the first one left short. Each stage stands at the pin it drives. An SRAM clock pin takes buf_8 stages, since a buf_2
# gave it 0.9 ns of slew.
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return $iterm
    }
  }
  return NULL
}

proc balance_clock { clock step margin passes window } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
  set macro_master [[ord::get_db] findMaster sg13g2_buf_8]
  set inserted 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # Latest register below each driver, and each driver's parent, walking up until a driver already holds a later one
    report_worst_slack -max
    array unset latest
    array unset parent
    array unset depth
    array unset upper
    set registers {}
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if { $path == "NULL" || [get_full_name [[$path start_path] pin]] != $clock } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set arrival [expr { ([$path arrival] - [[$path start_path] arrival]) * 1e9 }]
      lappend registers $iterm
      set latest($iterm) $arrival
      set node $iterm
      set walked [list $iterm]
      while { 1 } {
        set net [$node getNet]
        if { ![info exists upper($net)] } {
          set driver [clock_driver $net]
          set upper($net) [expr { $driver == "NULL" ? "NULL" : [clock_input [$driver getInst]] }]
        }
        if { $upper($net) == "NULL" } {
          break
        }
        if { [lsearch -exact $walked $upper($net)] >= 0 } {
          puts "Clock balancing: loop at [[$upper($net) getInst] getName] above [get_full_name $pin]"
          set upper($net) NULL
          break
        }
        set parent($node) $upper($net)
        set node $upper($net)
        lappend walked $node
        if { [info exists latest($node)] && $latest($node) >= $arrival } {
          break
        }
        set latest($node) $arrival
      }
    }

    # Depth of each node below the top of its tree
    foreach node [array names latest] {
      set chain {}
      while { ![info exists depth($node)] } {
        lappend chain $node
        if { ![info exists parent($node)] } {
          set depth($node) 0
          set chain [lrange $chain 0 end-1]
          break
        }
        set node $parent($node)
      }
      set level $depth($node)
      foreach node [lreverse $chain] {
        set depth($node) [incr level]
      }
    }
    if { $pass == 0 } {
      set target [tcl::mathfunc::max {*}[lmap iterm $registers { set latest($iterm) }]]
      foreach iterm $registers {
        if { $latest($iterm) == $target } {
          puts "Clock balancing: latest [[$iterm getInst] getName] at [format %.3f $target] ns"
        }
      }
      set target [expr { $target - $window }]
    }

    # Top down, the delay already added above each node
    set nodes [lmap pair [lsort -integer -index 0 [lmap node [array names depth] { list $depth($node) $node }]] {
      lindex $pair 1
    }]
    array unset added
    set count 0
    foreach node $nodes {
      set above 0.0
      if { [info exists parent($node)] && [info exists added($parent($node))] } {
        set above $added($parent($node))
      }
      set stages [expr { max(0, int(($target - $margin - $latest($node) - $above) / $step)) }]
      set added($node) [expr { $above + $stages * $step }]
      set inst [$node getInst]
      set master [expr { [[$inst getMaster] getType] == "BLOCK" ? $macro_master : $delay_master }]
      set box [$node getBBox]
      set place [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      for { set stage 0 } { $stage < $stages } { incr stage } {
        incr inserted
        set buffer [odb::dbInst_create $block $master clock_delay_$inserted]
        set net [odb::dbNet_create $block clock_delay_$inserted]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$node getNet]
        [$buffer findITerm X] connect $net
        $node disconnect
        $node connect $net
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        incr count
      }
    }
    estimate_parasitics -placement
    puts "Clock balancing pass $pass: target [format %.3f $target] ns, $count delay buffers"
    if { $count == 0 } {
      break
    }
  }
  return $inserted
}

# Only branches more than CTS_BALANCE_WINDOW ahead of the latest register are delayed, up to that window, which
# leaves the rest of the skew limit for routing and keeps the delay stages, their power and their hold cost down.
set delay_buffers [balance_clock core_clk 0.12 0.03 3 $::env(CTS_BALANCE_WINDOW)]
puts "Clock delay buffers: $delay_buffers"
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
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb
write_sdc -no_timestamp $build/4_cts.sdc

# Tree figures
estimate_parasitics -placement
source $::env(SFE_FLOW)/scripts/clock_report.tcl
clock_report $build/4_cts
