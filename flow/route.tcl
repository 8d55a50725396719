# Routing and fill

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set ::port_reference_per_corner 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set report [file join $results route_timing.rpt]

# Route globally
# Global routing stops the run with an error if overflow is left, so detailed routing never
# starts on a congested design. The verbose table gives the overflow of each layer.
global_route -congestion_report_file [file join $results route_congestion.rpt] -verbose

# Time the global routes
estimate_parasitics -global_routing
port_reference_update
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts "route: global routes at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps"
}

# Repair setup, then hold, on the global routes
global_route -start_incremental
# Keep the ECO's 11 ps in hand, because the global routes now read as the extracted wires do.
# Change no threshold voltage, because with 15 ps in hand the repair swapped 12,800 cells to SLVT
# for 15 ps and left 39% SLVT cells against the bar of 35%; sizing and buffers reached 13.8 ps with
# 650 more cells. A second pass runs where the first leaves setup missed, because one pass once left
# five Farrow lane endpoints 33 ps short behind a skewed gated subtree.
repair_timing -setup -setup_margin 11 -skip_vt_swap
estimate_parasitics -global_routing
if {[sta::worst_slack_scene [sta::find_corner slow] max] < 0} {
  puts "route: setup still missed after the first repair, repairing again"
  repair_timing -setup -setup_margin 11 -skip_vt_swap
}
unset_dont_use {HB*xp67_ASAP7*}
# Change no threshold voltage in hold repair, because its own setup recovery once swapped
# 19,408 cells to win back 1.5 ps at one endpoint, and the SLVT share has a bar.
repair_timing -hold -hold_margin 5 -skip_vt_swap
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
global_route -end_incremental

# Stop unless setup is nearly met
estimate_parasitics -global_routing
port_reference_update
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report
set setup_slack [expr {[sta::worst_slack_scene [sta::find_corner slow] max] * 1e12}]
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts "route: repaired global routes at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps\
    (total [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]] ps),\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps"
}
if {$setup_slack < -15} {
  error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps on the global routes, so detailed routing is not started"
}

# Read the router's markers and the boxes they mark, in database units
proc route_violations {file} {
  set count 0
  set boxes {}
  if {![file exists $file]} {
    return [list 0 {}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
  }
  close $handle
  if {($count == 0 && [file size $file] > 0) || [llength $boxes] != $count} {
    error "route: cannot read the violations in $file"
  }
  return [list $count $boxes]
}

# Route in detail on M1 to M7
# Signal wires start on M2, and M1 carries only the pins and rails.
set violations [file join $results route_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations -verbose 1
lassign [route_violations $violations] count boxes
puts "route: $count violations after detailed routing"

# Route the neighbourhood of the last violations again
# A short at a crowded channel mouth outlasted the router's rounds, and routing its two nets
# again on their own did not clear it. The wires of every net on a cell within 3 um along the
# rows and 2 um across them from the marker are dropped and routed again, with the rest fixed.
for {set attempt 1} {$attempt <= 2 && $count > 0} {incr attempt} {
  set dropped [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$cell xMin] >= $x1 + 3000 || [$cell xMax] <= $x0 - 3000 ||
          [$cell yMin] >= $y1 + 2000 || [$cell yMax] <= $y0 - 2000} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set dropped [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $dropped {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: attempt $attempt routes [dict size $dropped] nets around $count violations again"
  set violations [file join $results route_drc_$attempt.rpt]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations -verbose 1
  lassign [route_violations $violations] count boxes
  puts "route: $count violations after attempt $attempt"
}
if {$count > 0} {
  write_db [file join $results route_violations.odb]
  error "route: detailed routing left $count violations, see $violations and route_violations.odb"
}

# Check antennas
set antennas [check_antennas -report_file [file join $results route_antenna.rpt]]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  error "route: $antennas nets break the antenna rules"
}

# Save the routed design for the ECO stage
write_db [file join $results routed.odb]
write_def [file join $results routed.def]
