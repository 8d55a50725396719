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
# West to east, each pair is MY then R0, so both pin edges face the channel between them.
# Pairs stand back to back without a gap, since those edges have no pins.
set macro_width 33.25
set macro_height 84.0
set channel_width 10.8
set pair_width [expr {2 * $macro_width + $channel_width}]

set row_y [dict create 0 [expr {$core_top - $macro_height}] 1 $core_bottom]
set channels {}
foreach chain {0 1} {
  set y [dict get $row_y $chain]
  foreach entry [lsort -integer -index 0 [dict get $chains $chain]] {
    lassign $entry index name
    set pair [expr {$index / 2}]
    set x [expr {$core_left + $pair * $pair_width}]
    if {$index % 2 == 0} {
      set orientation MY
      lappend channels [list [expr {$x + $macro_width}] $y]
    } else {
      set orientation R0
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
