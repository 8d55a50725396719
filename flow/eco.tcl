# Timing ECO on the routed design, fill and final views

source [file join [file dirname [info script]] setup.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]
set report [file join $results eco_timing.rpt]
set rounds 3

# Setup margin of the repair rounds
# The margin is the 3 ps kept in hand plus 8 ps, because this extraction reads the long wires of some
# port paths up to 7.7 ps faster than sign-off's (scan_out and adc_in on route-6), while the two
# timers agree within 0.3 ps on the same parasitics.
set setup_margin 11.0

# Extract the routed wires and time both corners on them
# The router keeps its estimates until read_spef, so the extraction goes through a file.
proc eco_extract {name} {
  global results rules
  set spef [file join $results $name.spef]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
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
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin 3
  set_dont_use {HB*xp67_ASAP7*}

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
