# Timing of a metal-only change

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set label $::env(TIMING_LABEL)
set period $::env(CORE_PERIOD_PS)
set spef $::env(PARASITICS)
set report [file join $results metal_eco_timing_${label}_$period.rpt]
set figures [file join $results metal_eco_timing_${label}_$period.tsv]
file delete $figures
set rows {}

proc fail {message} {
  error "metal eco timing: $message"
}

proc row {args} {
  lappend ::rows [join $args \t]
}

# Read the parasitics, the constraints, then the parasitics again, as the flow's ECO stage does
# The port references are picked when the constraints ask for them, so the wires must be known by then.
if {![file exists $spef]} {
  fail "no parasitics at $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::port_reference_per_corner 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
port_reference_print

# Read the routed nets and the clock nets of the change
set nets {}
set clock_nets {}
set handle [open $::env(CHANGES)]
foreach line [split [read $handle] \n] {
  lassign [split $line \t] kind name
  switch -- $kind {
    changed -
    new {
      lappend nets $name
    }
    clock_net {
      lappend clock_nets $name
    }
  }
}
close $handle
if {![llength $nets]} {
  fail "$::env(CHANGES) lists no routed net"
}
puts "metal eco timing: [llength $nets] routed nets at $period ps on $spef"

# Kind of a routed net that has no path, or nothing
# A tie net carries a constant, and a net that lost all its loads drives nothing.
proc untimed {name} {
  set net [[ord::get_db_block] findNet $name]
  set loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getMTerm] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match TIE* $master]} {
      return [list constant "driven by $master"]
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads ? {} : {unloaded "drives no load"}}]
}

# Check that the parasitics cover every routed net
# The timer leaves a net that the file lacks, or one whose loads it does not all name, without its
# wires, which would hide the change, as in a SPEF of the base layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  }
}
set unannotated [lsort $unannotated]
set uncovered {}
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "the timer has no net $name"
  }
  if {[untimed $name] ne {}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[lsearch -exact -sorted $unannotated [get_full_name $pin]] >= 0} {
      lappend uncovered $name
    }
  }
}
if {[llength $uncovered]} {
  fail "$spef lacks the wires of [llength $uncovered] routed nets, such as [lindex $uncovered 0]"
}

# Worst path of a search, as slack in ps, startpoint and endpoint, or nothing
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $worst
}

# Add the worst path of a search to the figures and the report
proc record {kind name corner check search} {
  global report
  set worst [worst_path {*}$search -path_delay [dict get {setup max hold min} $check] -corner $corner]
  if {$worst eq {}} {
    row $kind $name $corner $check - "no path"
    return
  }
  lassign $worst slack from to
  row $kind $name $corner $check [format %.2f $slack] "[get_full_name $from] -> [get_full_name $to]"
  set handle [open $report a]
  puts $handle "\n== $kind $name, $check at $corner: [format %.2f $slack] ps"
  close $handle
  set through [expr {[lindex $search 0] eq "-through" ? $search : {}}]
  report_checks -from $from {*}$through -to $to -path_delay [dict get {setup max hold min} $check] -corner $corner \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report
}

set handle [open $report w]
puts $handle "# Timing of the metal-only change at $period ps on $spef, written by flow/metal_eco_timing.tcl"
close $handle

# Time the worst path through each routed net but the clock nets
foreach name $nets {
  if {$name in $clock_nets} {
    continue
  }
  set reason [untimed $name]
  if {$reason ne {}} {
    row [lindex $reason 0] $name - - - [lindex $reason 1]
    continue
  }
  foreach corner {slow fast} {
    foreach check {setup hold} {
      record net $name $corner $check [list -through [get_nets $name]]
    }
  }
}

# Time the paths launched and captured by each register on a clock net that the change routed
# Data paths do not pass a clock net, but its new wire moves the clock arrival at every sink.
foreach name $clock_nets {
  set clocks {}
  set data {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      fail "clock net $name drives [get_full_name $pin], which is no register clock pin"
    }
    lappend clocks $pin
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {$input ne $pin} {
        lappend data $input
      }
    }
  }
  foreach corner {slow fast} {
    foreach check {setup hold} {
      record launch $name $corner $check [list -from $clocks]
      record capture $name $corner $check [list -to $data]
    }
  }
}

# Worst path of the whole design
foreach corner {slow fast} {
  foreach check {setup hold} {
    record design - $corner $check {}
  }
}
row limits slew - - [sta::max_slew_violation_count] "slew violations"
row limits capacitance - - [sta::max_capacitance_violation_count] "capacitance violations"

# Write the figures last, so that they stand only for a whole run
set handle [open $figures.part w]
puts $handle "# Timing of the metal-only change at $period ps on $spef, written by flow/metal_eco_timing.tcl"
puts $handle "# kind\tname\tcorner\tcheck\tslack_ps\tpath"
puts $handle [join $rows \n]
close $handle
file rename -force $figures.part $figures
foreach line $rows {
  if {[lindex [split $line \t] 0] ne "limits"} {
    puts "metal eco timing: [join [split $line \t] { }]"
  }
}
puts "metal eco timing: figures in $figures, paths in $report"
