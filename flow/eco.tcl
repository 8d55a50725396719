# Timing ECO on the routed design, fill and final views

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set report [file join $results eco_timing.rpt]
set rounds 6

# Setup margin of the repair rounds
# The margin is the 3 ps kept in hand plus 2 ps, because the router's timer and sign-off's agree
# within 0.45 ps of setup on the same parasitics (route-7 at 666 ps).
set setup_margin 5.0

# Extract the routed wires and time both corners on them
# The wires go out as DEF to the open extractor (flow/extract.tcl), which reads them as sign-off
# does, and come back as SPEF.
proc eco_extract {name} {
  global results flow_dir
  set def [file join $results $name.extract.def]
  set spef [file join $results $name.spef]
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT) [file join $flow_dir extract.tcl] \
        > [file join $results $name.extract.log] 2>@1} message]} {
    error "eco: extraction of $name failed ($message), see [file join $results $name.extract.log]"
  }
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  port_reference_update
  return $spef
}

proc eco_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc eco_slack {} {
  set slow [sta::find_corner slow]
  set fast [sta::find_corner fast]
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
               [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
               [expr {[sta::worst_slack_scene $slow min] * 1e12}] \
               [expr {[sta::worst_slack_scene $fast max] * 1e12}]]
}

proc eco_print {label} {
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    puts [format "eco: %s at %s, setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "eco: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Put a repeater halfway along each memory output wire on a path short of the margin
# Sign-off's extraction keeps a straight wire as one resistor with its load at the far end, so
# a 330 um read wire from a memory pin (pins on the left edge) to the read gather took 245 ps
# there, and timing repair does not buffer a net that a memory pin drives. Halving the wire
# about halves its delay.
proc eco_mend_memory_reads {setup_margin} {
  set block [ord::get_db_block]
  set done {}
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 400 -endpoint_path_count 1]
  foreach path $paths {
    set output ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && [string match fakeram* [get_property [get_property [$pin instance] cell] name]]} {
        set output $pin
        break
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [get_nets -of_objects $output]
    if {[dict exists $done [get_full_name $net]]} {
      continue
    }
    dict set done [get_full_name $net] 1
    set loads [get_pins -of_objects $net -filter "direction == input"]

    # Leave the wires that a mouth buffer of placement splits
    # Such a wire ends a few um beyond the channel, and a protected buffer takes no repeater in front.
    set kept 0
    foreach load $loads {
      if {[[[ord::get_db_block] findInst [get_full_name [$load instance]]] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept} {
      puts [format "eco: %s ends on a protected buffer and takes no repeater, path slack %.1f ps" \
        [get_full_name $output] [get_property $path slack]]
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    set pin_box [[[$block findInst [get_full_name [$output instance]]] findITerm [get_name $output]] getBBox]
    set from_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set from_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set to_x [expr {$sum_x / $count}]
    set to_y [expr {$sum_y / $count}]

    # Halfway along a route that leaves the pin across to the loads' row, then runs along it
    # The point then lies among the loads' rows, not over a memory, so legalising keeps it there.
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set half [expr {(abs($dx) + abs($dy)) / 2.0}]
    if {abs($dy) >= $half} {
      set x $to_x
      set y [expr {$to_y - ($dy >= 0 ? 1 : -1) * (abs($dy) - $half)}]
    } else {
      set x [expr {$from_x + ($dx >= 0 ? 1 : -1) * ($half - abs($dy))}]
      set y $to_y
    }
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
      -buffer_name eco_read -net_name eco_read_net
    puts [format "eco: %s of %s takes a repeater at (%.1f, %.1f) um, path slack %.1f ps" [get_full_name $output] \
      [get_full_name $net] $x $y [get_property $path slack]]
  }
}

proc eco_mend_hold {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 50 \
    -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set hold [get_property $path slack]
    set setup [get_property $pin slack_max]

    # Leave a pin where the smallest cell would take its setup margin
    # The smallest buffer adds about 9 ps at the fast corner and 22 ps at the slow one. A pin that
    # meets hold grows a cell on its path, and one that misses it is balanced below.
    if {$setup < $setup_margin + 25.0} {
      if {$hold >= 0.0} {
        eco_grow_hold $pin $setup_margin $hold_margin
      }
      continue
    }
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y

    # Grow the cell until hold is met
    # The buffers and delay cells go from about 6 to 25 ps at the fast corner, so the path keeps
    # the least delay that mends it, and with it the most setup slack.
    set cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
               HB3xp67_ASAP7_75t_R}
    unset_dont_use {HB*xp67_ASAP7*}
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold -net_name eco_hold_net]
    foreach cell $cells {
      replace_cell $buffer $cell
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    set_dont_use {HB*xp67_ASAP7*}
    puts [format "eco: %s had hold %.1f ps and setup %.1f ps, now behind a %s: hold %.1f ps, setup %.1f ps" \
      [get_full_name $pin] $hold $setup $cell [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}

# Give a pin that meets hold below its margin a slower cell on its path
# Each step of the ladder, through the sizes and threshold voltages of the delay cells, adds 2 to
# 5 ps at the fast corner, which is finer than a new buffer.
proc eco_grow_hold {pin setup_margin hold_margin} {
  set ladder {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
  foreach size {1 2 3 4} {
    foreach flavour {SL L R} {
      lappend ladder HB${size}xp67_ASAP7_75t_$flavour
    }
  }
  set path [find_timing_paths -path_delay min -corner fast -to $pin]
  foreach point [get_property $path points] {
    set output [get_property $point pin]
    if {[get_property $output is_port] || [get_property $output direction] ne "output"} {
      continue
    }
    set inst [$output instance]
    set master [get_property [get_property $inst cell] name]
    set step [lsearch -exact $ladder $master]
    if {$step < 0 || ![regexp {^(eco_)?hold|^input} [get_full_name $inst]]} {
      continue
    }
    unset_dont_use {HB*xp67_ASAP7*}
    foreach larger [lrange $ladder [expr {$step + 1}] end] {
      replace_cell $inst $larger
      if {[get_property $pin slack_min] >= $hold_margin && [get_property $pin slack_max] >= $setup_margin} {
        set_dont_use {HB*xp67_ASAP7*}
        puts [format "eco: %s takes a %s for %s: hold %.1f ps, setup %.1f ps" [get_full_name $pin] $larger \
          [get_full_name $inst] [get_property $pin slack_min] [get_property $pin slack_max]]
        return
      }
    }
    replace_cell $inst $master
    set_dont_use {HB*xp67_ASAP7*}
  }
}

# Trade the hold slack of paths that miss the setup margin
# Hold repair pads in whole buffers of 11 to 13 ps at the fast corner, so a decision input path
# kept 6.6 ps of hold while it missed setup by 4 ps. A buffer or delay cell that hold repair put
# on such a path takes a lower threshold voltage where its endpoint keeps the hold margin. The
# flavours of one cell share their layout, so no wire moves.
proc eco_trim_hold {setup_margin hold_margin} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 400 \
    -endpoint_path_count 1]
  set swaps 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^(eco_)?hold} [get_full_name $inst]]} {
        continue
      }
      set master [get_property [get_property $inst cell] name]
      foreach {from to} {_R _L _L _SL} {
        if {![string match *$from $master]} {
          continue
        }
        set faster [string range $master 0 end-[string length $from]]$to
        set setup [get_property $endpoint slack_max]
        replace_cell $inst $faster
        if {[get_property $endpoint slack_min] >= $hold_margin && [get_property $endpoint slack_max] > $setup} {
          set master $faster
          incr swaps
        } else {
          replace_cell $inst $master
        }
      }
    }
  }
  puts "eco: $swaps hold cells on late paths took a lower threshold voltage"
}

# Balance setup and hold on a path whose window is narrower than both margins
# A decision input needs about 40 ps of delay at the fast corner for hold, and each delay cell
# costs about 2.5 times its fast delay at the slow corner, so some windows are only a few ps wide
# and a whole buffer overshoots. Each single-load buffer or delay cell between the port or
# register and the pin tries every size and threshold voltage of the ladder, and the swap that
# raises the lesser of the two slacks most is kept, until none does.
proc eco_balance {pin} {
  set ladder {}
  foreach size {2 3 4 4f} {
    foreach flavour {SL L R} {
      lappend ladder BUFx${size}_ASAP7_75t_$flavour
    }
  }
  foreach size {1 2 3 4} {
    foreach flavour {SL L R} {
      lappend ladder HB${size}xp67_ASAP7_75t_$flavour
    }
  }
  set cells {}
  set path [find_timing_paths -path_delay min -corner fast -to $pin]
  foreach point [get_property $path points] {
    set output [get_property $point pin]
    if {[get_property $output is_port] || [get_property $output direction] ne "output"} {
      continue
    }
    set inst [$output instance]
    if {![regexp {^(eco_)?hold|^input} [get_full_name $inst]]
        || [lsearch -exact $ladder [get_property [get_property $inst cell] name]] < 0
        || [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
      continue
    }
    lappend cells $inst
  }
  if {$cells eq {}} {
    return
  }
  set start_setup [get_property $pin slack_max]
  set start_hold [get_property $pin slack_min]
  set score [expr {min($start_setup, $start_hold)}]
  unset_dont_use {HB*xp67_ASAP7*}
  for {set step 0} {$step < 12} {incr step} {
    set best {}
    foreach inst $cells {
      set master [get_property [get_property $inst cell] name]
      foreach other $ladder {
        if {$other eq $master} {
          continue
        }
        replace_cell $inst $other
        set trial [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
        if {$trial > $score + 0.05} {
          set score $trial
          set best [list $inst $other]
        }
      }
      replace_cell $inst $master
    }
    if {$best eq {}} {
      break
    }
    replace_cell {*}$best
  }
  set_dont_use {HB*xp67_ASAP7*}
  puts [format "eco: %s balanced from setup %.1f ps and hold %.1f ps to setup %.1f ps and hold %.1f ps" \
    [get_full_name $pin] $start_setup $start_hold [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Balance every pin that misses the setup margin with hold cells on its path, or the hold margin
# where a buffer would take its setup margin
proc eco_balance_windows {setup_margin hold_margin} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 400 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [get_property $pin slack_max] < $setup_margin + 25.0} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 400 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [get_property $pin slack_min] < $hold_margin + 10.0} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  puts "eco: [dict size $pins] pins with a narrow window to balance"
  dict for {name pin} $pins {
    eco_balance $pin
  }
}

# Record each instance's master and place
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Count the router's markers
proc eco_violations {file} {
  set count 0
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  if {$count == 0 && [file size $file] > 0} {
    error "eco: cannot read the violations in $file"
  }
  return $count
}

# Read the constraints on the extracted wires, then the wires again, as sign-off does
# The port references are picked when the constraints ask for them, and the router's estimates
# put other registers nearest the mean arrival than the extracted wires do.
set spef [eco_extract routed]
set ::clock_tree_built 1
set ::port_reference_per_corner 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
port_reference_print
eco_print "routed, extracted"

# Repair on the extracted wires, then route what changed
# Each round repairs setup and hold on the extracted parasitics, legalises only new and
# resized cells, drops the wires of every net that touches a changed cell, and routes those
# nets again. Untouched cells stay locked, so their wires keep their place.
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [eco_slack] setup hold slow_hold fast_setup
  if {$setup >= $setup_margin && $hold >= 0 && $slow_hold >= 0 && $fast_setup >= 0 && [eco_electrical] == 0} {
    puts "eco: round $round not needed, every slack and limit is met"
    break
  }
  set before [eco_snapshot]

  # Repair slew and capacitance, then setup, then hold
  # The hold delay cells stay free for slew repair, which can then size up a weak one on a long
  # wire to a macro pin without taking its delay away. The 10% margins cover sign-off's maximum
  # RC at the slow corner, which put three pins up to 8 ps over that this extraction had passed.
  global_route -start_incremental
  unset_dont_use {HB*xp67_ASAP7*}
  repair_design -slew_margin 20 -cap_margin 20
  set_dont_use {HB*xp67_ASAP7*}
  eco_mend_memory_reads $setup_margin
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin 3
  set_dont_use {HB*xp67_ASAP7*}

  # Put a buffer or delay cell in front of each pin that hold repair left below its margin
  # Repair gives up on some endpoints (RSZ-0064), such as a lane path through full adders whose
  # arcs have negative delays at the fast corner, which kept -9 ps at 666 ps, and left a decision
  # input at +0.4 ps. A delay cell costs about 2.5 times its fast delay at the slow corner, so
  # each pin takes the least that mends it.
  eco_mend_hold $setup_margin 3.0
  eco_trim_hold $setup_margin 3.0
  eco_balance_windows $setup_margin 3.0

  # Legalise the changed cells only
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net on a changed or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round changed [llength $changed] cells and drops the wires of [dict size $touched] nets"
  global_route -end_incremental

  # Route the dropped nets again
  set violations [file join $results eco_drc_$round.rpt]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations -verbose 1
  set count [eco_violations $violations]
  puts "eco: round $round left $count routing violations"
  if {$count > 0} {
    write_db [file join $results eco_violations.odb]
    error "eco: round $round left $count routing violations, see $violations and eco_violations.odb"
  }
  set antennas [check_antennas -report_file [file join $results eco_antenna_$round.rpt]]
  if {$antennas > 0} {
    error "eco: round $round left $antennas antenna violations"
  }

  eco_extract routed_eco
  eco_print "after round $round, extracted"
}

# Fill the rows
# Rows take the filler of the threshold voltage of their neighbours, so all three flavours are given.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the final design
# The database and the DEF are written before the last extraction, which drops the router's patches.
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

# Report timing on the final wires
set spef [eco_extract final]
eco_print "final, extracted"
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "eco: [llength [$block getInsts]] instances in the final design"
