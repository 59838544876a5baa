# Shared tie cells, sourced by the floorplan and placement stages
#
# repair_tie_fanout gives every tied pin a tie cell of its own, and most of
# the pins (about 20,000) are the reset pins of flops without a reset. One tie
# cell is enough for each group of up to TIE_MAX_FANOUT pins, which is
# Liberty's default fanout limit, so the floorplan stage groups the pins by
# name (the bits of one register share a cell) and the placement stage groups
# them again by tile once the cells have their global-placement locations.
# A placed group's tie cell moves to the middle of its pins and is legalized
# with the rest.

proc share_ties { block grouping } {
  set tie_max_fanout $::env(TIE_MAX_FANOUT)
  set tie_tile [ord::microns_to_dbu $::env(TIE_TILE)]
  set before 0
  set after 0

  foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie master_name port_name
    set master [[ord::get_db] findMaster $master_name]

    # Tied pins by group, taken off their cells
    # A tie net that reaches a port stays as it is.
    set groups [dict create]
    set cells {}
    foreach inst [$block getInsts] {
      if { [$inst getMaster] != $master } {
        continue
      }
      incr before
      set net [[$inst findITerm $port_name] getNet]
      if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
        incr after
        continue
      }
      lappend cells $inst
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] == $inst } {
          continue
        }
        if { $grouping == "tile" } {
          lassign [[$iterm getInst] getLocation] x y
          set key [list [expr { $x / $tie_tile }] [expr { $y / $tie_tile }]]
          set order $x
        } else {
          set key all
          set order "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict lappend groups $key [list $order $iterm]
        $iterm disconnect
      }
    }

    # One tie cell for each group
    # The cells are used again first, and new ones are made once they run out.
    set made 0
    dict for {key pins} $groups {
      set pins [lsort -dictionary -index 0 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first $tie_max_fanout} {
        if { [llength $cells] > 0 } {
          set cell [lindex $cells end]
          set cells [lrange $cells 0 end-1]
          set net [[$cell findITerm $port_name] getNet]
        } else {
          while { [$block findInst ${master_name}_shared_$made] != "NULL" } {
            incr made
          }
          set cell [odb::dbInst_create $block $master ${master_name}_shared_$made]
          set net [odb::dbNet_create $block ${master_name}_shared_$made]
          [$cell findITerm $port_name] connect $net
        }
        set sum_x 0
        set sum_y 0
        set placed 1
        set group [lrange $pins $first [expr { $first + $tie_max_fanout - 1 }]]
        foreach pin $group {
          set iterm [lindex $pin 1]
          $iterm connect $net
          set load [$iterm getInst]
          if { ![$load isPlaced] } {
            set placed 0
          }
          lassign [$load getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        if { $placed } {
          set count [llength $group]
          $cell setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
          $cell setPlacementStatus PLACED
        }
        incr after
      }
    }

    # Cells left over
    foreach cell $cells {
      set net [[$cell findITerm $port_name] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }
  puts "Tie cells: $before before sharing, $after after, at most $tie_max_fanout pins each"
}
