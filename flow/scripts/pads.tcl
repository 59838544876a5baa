# Pad ring from the pad order table
source $::env(SFE_FLOW)/scripts/load.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# Supply pins of the pad ring
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Pad rows
# The rows start behind the bond pads and the seal ring offset.
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

# Pads in order
# Each row names its instance, its cell and the port on its pad pin, and all
# three must agree with the netlist.
set table [open $::env(SFE_FLOW)/pad_order.tsv]
set pad_names {}
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  lassign [split $line "\t"] edge position name cell signal
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "pad $name of $signal is not in the netlist"
  }
  if { [[$inst getMaster] getName] != $cell } {
    error "pad $name is [[$inst getMaster] getName], the table says $cell"
  }
  set pad_pin [$inst findITerm pad]
  if { $pad_pin != "NULL" } {
    set ports {}
    foreach port [[$pad_pin getNet] getBTerms] {
      lappend ports [$port getName]
    }
    if { [lsearch -exact $ports $signal] < 0 } {
      error "pad $name drives $ports, the table says $signal"
    }
  }
  place_pad -row IO_[string toupper $edge] -location $position $name
  lappend pad_names $name
}
close $table

# Every pad is in the table
foreach inst [$block getInsts] {
  if { [string match "PAD*" [[$inst getMaster] getType]] && ![$inst isFixed] } {
    error "pad [$inst getName] is not in the pad order table"
  }
}
puts "Placed [llength $pad_names] pads"

# Corners and fill
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# Bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
remove_io_rows
global_connect

write_stage 2_2_pads
