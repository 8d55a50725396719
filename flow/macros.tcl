# Replay buffer macros

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the memories of each chain
set chains {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(?:buffer|chain)\D{0,3}(\d+)\D+?(\d+)} $name -> chain index] || $chain > 1} {
    error "macros: cannot tell the chain and index of $name"
  }
  dict lappend chains $chain [list $index $name]
}
foreach chain {0 1} {
  if {[llength [dict get $chains $chain]] != 8} {
    error "macros: chain $chain has [llength [dict get $chains $chain]] macros, not 8"
  }
}

# Pair the macros face to face
# West to east, each north pair is MY then R0 and each south pair R180 then MX, so both pin edges
# face the channel between them. The south row is mirrored top to bottom, because the read
# outputs lie in the lower 37 um of the pin edge and must face the band in both rows.
# Pairs stand back to back without a gap, since those edges have no pins.
set macro_width 33.25
set macro_height 84.0
set channel_width 10.8
set pair_width [expr {2 * $macro_width + $channel_width}]

# Raise the mirrored south row by half an M4 track pitch
# Flipped top to bottom at the core's edge, the macro's M4 pins lie 24 nm off the tracks and the
# router finds no access to them.
set row_y [dict create 0 [expr {$core_top - $macro_height}] 1 [expr {$core_bottom + 0.024}]]
set channels {}
foreach chain {0 1} {
  set y [dict get $row_y $chain]
  foreach entry [lsort -integer -index 0 [dict get $chains $chain]] {
    lassign $entry index name
    set pair [expr {$index / 2}]
    set x [expr {$core_left + $pair * $pair_width}]
    if {$index % 2 == 0} {
      set orientation [expr {$chain == 0 ? "MY" : "R180"}]
      lappend channels [list [expr {$x + $macro_width}] $y]
    } else {
      set orientation [expr {$chain == 0 ? "R0" : "MX"}]
      set x [expr {$x + $macro_width + $channel_width}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "macros: chain %d macro %d %s at (%.3f, %.3f) %s" $chain $index $name $x $y $orientation]
  }
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Block placement in the pin channels
# The channels carry the macros' pin stubs and vias only. They are too narrow for tapped rows.
foreach channel $channels {
  lassign $channel x y
  set box [lmap value [list $x $y [expr {$x + $channel_width}] [expr {$y + $macro_height}]] {
    expr {round([ord::microns_to_dbu $value])}
  }]
  odb::dbBlockage_create $block {*}$box
  puts [format "macros: placement blockage over channel at x %.3f to %.3f, y %.3f" $x [expr {$x + $channel_width}] $y]
}

write_db [file join $results macros.odb]
