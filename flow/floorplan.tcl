# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist and the constraints
read_verilog $::env(NETLIST)
link_design sct
read_sdc $::env(SDC)

# Sum the cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells with %.1f um2, %d macros with %.1f um2" \
  [expr {[llength [$block getInsts]] - $macro_count}] $cell_area $macro_count $macro_area]
if {$macro_count != 16} {
  error "floorplan: expected 16 macros in the netlist, found $macro_count"
}

# Size the core at 63% utilization in a 1.5:1 outline
set utilization 0.63
set aspect 1.5
set site_width 0.054
set row_height 0.270

# Taps stand every 50 um in each row, alternating by 25 um from row to row, with one at each
# row end, so count their area into the utilization too.
set tap_distance 25
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_width / $aspect}]
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2.0)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap the outline to whole rows and sites
# Leave 2.16 um between core and die, which keeps rows, tracks and M4 and M5 pins in step, and
# keeps the rails and the M5 and M6 straps off the ports at the die edge. Keep the core height a
# multiple of eight rows (2.16 um) as well, so that the north macros, flush with the top edge of
# the core, have their M4 pins on track. Of the two heights nearest the target, take the one
# whose utilization comes closer.
set margin 2.16
set best {}
set estimate [expr {int(sqrt($core_area / $aspect) / (8 * $row_height))}]
foreach rows [list [expr {8 * $estimate}] [expr {8 * ($estimate + 1)}]] {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set sites [expr {int(round(($aspect * $die_height - 2 * $margin) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set error [expr {abs($core_width * $core_height - $core_area)}]
  if {$best eq {} || $error < [lindex $best 0]} {
    set best [list $error $rows $sites]
  }
}
lassign $best error rows sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um (%d rows of %d sites), %.0f taps estimated" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites $taps]

# Make the die, core and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# Make the tracks
source [file join $platform openRoad make_tracks.tcl]

write_db [file join $results floorplan.odb]
