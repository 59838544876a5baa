# Scan chains stitched by location, with lockup latches between clock domains
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Clock root and edge of a clock net
# The trace runs back through buffers, inverters and clock gates to the pad or
# the test clock multiplexer that starts the clock. Results are kept per net.
set roots [dict create]
proc clock_root { net } {
  set id [$net getId]
  if { [dict exists $::roots $id] } {
    return [dict get $::roots $id]
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set root [list [$net getName] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      lassign [clock_root [[$inst findITerm A] getNet]] name inverted
      set root [list $name [expr { 1 - $inverted }]]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set root [list [$inst getName] 0]
    }
  }
  dict set ::roots $id $root
  return $root
}

# Core-side net of a pad, found from its port
proc pad_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    foreach pin {p2c c2p} {
      set core_pin [$inst findITerm $pin]
      if { $core_pin != "NULL" } {
        return $core_pin
      }
    }
  }
  error "no pad on port $port"
}

# Scan flops by domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  dict lappend domains [list $inverted $root] $inst
  incr flop_count
}
foreach key [lsort [dict keys $domains]] {
  puts [format "Domain %-40s %s edge, %d flops" [lindex $key 1] \
    [expr { [lindex $key 0] ? "falling" : "rising" }] [llength [dict get $domains $key]]]
}

# Order
# Falling-edge flops lead, so that each hands its bit on before it takes the
# next one. Within a domain the flops follow a serpentine over 50 um strips.
set strip [ord::microns_to_dbu 50]
set order {}
foreach key [lsort -decreasing [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $key] {
    lassign [$inst getLocation] x y
    set row [expr { $y / $strip }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [lindex $item 2] $key]
  }
}

# Chains of equal length
set chains $::env(SCAN_CHAINS)
set scan_enable [[pad_net scan_en] getNet]
set tie_high [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set json [open $build/scan_chains.json w]
puts $json "\{"
set lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $flop_count / $chains }]
  set last [expr { ($chain + 1) * $flop_count / $chains - 1 }]
  set members [lrange $order $first $last]

  # A chain never ends on the first stage of a synchronizer.
  set end [expr { [llength $members] - 1 }]
  while { [regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} [[lindex $members $end 0] getName]] } {
    incr end -1
  }
  set members [concat [lrange $members 0 $end] [lrange $members [expr { $end + 1 }] end]]
  if { $end != [llength $members] - 1 } {
    set tail [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $tail]]
  }

  # Last flop beside the scan output pad
  # The scan output is also timed in the functional modes, where the last flop's
  # Q reaches the pad within one core clock period. Of the chain's rising-edge
  # flops, the one nearest the pad goes to the end, behind a lockup latch where
  # its clock differs.
  set pad_box [[pad_net scan_out\[$chain\]] getBBox]
  set nearest -1
  set nearest_distance 0
  for { set index 0 } { $index < [llength $members] } { incr index } {
    lassign [lindex $members $index] inst key
    if { [lindex $key 0] != 0 || [regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - [$pad_box xMin]) + abs($y - [$pad_box yMin]) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set members [concat [lreplace $members $nearest $nearest] [list [lindex $members $nearest]]]
  puts [format "Chain %d ends %.0f um from its scan output pad" $chain [ord::dbu_to_microns $nearest_distance]]

  # Stitch
  set previous [pad_net scan_in\[$chain\]]
  set previous_key ""
  set cells {}
  foreach member $members {
    lassign $member inst key
    if { $previous_key != "" && [lindex $key 1] != [lindex $previous_key 1] && [lindex $previous_key 0] == 0 } {
      # Lockup latch, open while the launching clock is low
      set launch [[$previous getInst] findITerm CLK]
      set name "scan_lockup_${chain}_[incr lockups]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm [lindex $::env(TIEHI_CELL_AND_PORT) 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [$launch getNet]
      [$latch findITerm D] connect [$previous getNet]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $latch_net
      lassign [[$previous getInst] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous [$latch findITerm Q]
      lappend cells $name
    }
    set data_in [$inst findITerm SCD]
    [$inst findITerm SCE] connect $scan_enable
    $data_in connect [$previous getNet]
    set previous [$inst findITerm Q]
    if { [$previous getNet] == "NULL" } {
      $previous connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_key $key
    lappend cells [string map {\\ {}} [$inst getName]]
  }

  # Scan output, tied low in the RTL
  set output [pad_net scan_out\[$chain\]]
  set tie_net [$output getNet]
  $output disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $output connect [$previous getNet]
  puts "Chain $chain: [llength $members] flops, [expr { [llength $cells] - [llength $members] }] lockup latches"

  # Chain file
  puts $json "  \"scan_in\[$chain\]\": \{"
  puts $json "    \"scan_out\": \"scan_out\[$chain\]\","
  puts $json "    \"cells\": \["
  puts $json "      \"[join $cells "\",\n      \""]\""
  puts $json "    \]"
  puts $json "  \}[expr { $chain < $chains - 1 ? "," : "" }]"
}
puts $json "\}"
close $json

write_stage 3_2_scan_stitch
