# Layout setup

set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Corners
define_corners slow fast

# Read the Liberty of both corners
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    set flavor [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner [file join $platform lib NLDM asap7sc7p5t_[format $group $flavor $tag]]
    }
  }

  # The memory has a typical view only, so both corners take it and the constraints derate it.
  read_liberty -corner $corner [file join $platform lib NLDM fakeram7_256x256.lib]
}

# Read the saved design of the stage before, or the kit's LEF
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $platform lef fakeram7_256x256.lef]
}

# Wire parasitics
source [file join $platform setRC.tcl]

# Settings of the router that OpenROAD names otherwise
# The hook lets the estimates forecast extraction (see the tools' notes).
if {[info exists ::env(PNR_SETUP_HOOK)] && $::env(PNR_SETUP_HOOK) ne ""} {
  source $::env(PNR_SETUP_HOOK)
}

# Port budget reference
# The router does not count the memories as macros, so the helper that the constraints source
# would take their clock pins into the registers' mean arrival, and pick a memory pin as the
# reference. Sign-off leaves them out. Each time the helper is read, its sink list is filtered
# the same way before the constraints ask for an arrival.
proc ::port_reference_filter {args} {
  if {[info procs ::clock_arrival::sinks] eq "" || [string match "*registers only*" [info body ::clock_arrival::sinks]]} {
    return
  }
  catch {rename ::clock_arrival::all_sinks {}}
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    # registers only
    set kept {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
          dict set kept $corner $pin $time
        }
      }
    }
    return $kept
  }
}
trace add execution source leave ::port_reference_filter

# Port budgets as sign-off reads them
# Sign-off times each corner in a session of its own, with the register nearest the mean at that
# corner, and counts a port delay from its late arrival for setup and its early one for hold. The
# router captures outputs at the other arrival, less the pessimism shared with the launch, which read
# them 19 to 24 ps low on route-6. Where port_reference_per_corner is set before the constraints,
# each output delay is therefore set as a number from the slow corner's reference for setup and the
# fast corner's for hold. Inputs keep a reference pin, the register nearest both corners' references,
# because the router times those as sign-off does.
namespace eval ::port_reference {
  variable chosen {}
  variable outputs {}
}

# Early and late arrival of the clock's rising edge at a register clock pin
proc ::port_reference::arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "port reference: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Pick each corner's reference and the input reference of a clock
proc ::port_reference::choose {clock} {
  variable chosen
  set sinks [::clock_arrival::sinks $clock]
  if {![dict size $sinks]} {
    dict unset chosen $clock
    return {}
  }
  set corners {}
  set spread {}
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
      set off [expr {abs($time - $mean)}]
      lappend ranked [list $off [get_full_name $pin] $pin]
      dict lappend spread [get_full_name $pin] $off
    }
    set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]

    # Take the register nearest the median arrivals of those that sign-off could pick
    # Sign-off's timer reads each register's mean arrival up to 0.1 ps apart from the router's, so it
    # can pick any register that close to the mean, and their late arrivals spread over 2 ps at SS.
    set near [lmap entry $ranked {expr {[lindex $entry 0] <= 0.1 ? [lindex $entry 2] : [break]}}]
    if {$near eq {}} {
      set near [list [lindex $ranked 0 2]]
    }
    set arrivals [lmap pin $near {list $pin {*}[arrival $pin $clock $corner]}]
    set middle [expr {[llength $arrivals] / 2}]
    set early [lindex [lsort -real -index 1 $arrivals] $middle 1]
    set late [lindex [lsort -real -index 2 $arrivals] $middle 2]
    set best [lindex [lsort -real -index 0 [lmap entry $arrivals {
      list [expr {max(abs([lindex $entry 1] - $early), abs([lindex $entry 2] - $late))}] {*}$entry
    }]] 0]
    dict set corners $corner [lrange $best 1 3]
  }

  # Try the registers nearest the mean at every corner as the input reference
  set candidates [lrange [lsort -real -index 0 [lsort -index 1 [lmap {name offs} $spread {
    list [tcl::mathfunc::max {*}$offs] $name
  }]]] 0 39]
  set ranked {}
  foreach candidate $candidates {
    set pin [get_pins [lindex $candidate 1]]
    set off 0.0
    dict for {corner reference} $corners {
      lassign [arrival $pin $clock $corner] early late
      set off [expr {max($off, abs($early - [lindex $reference 1]), abs($late - [lindex $reference 2]))}]
    }
    lappend ranked [list $off [lindex $candidate 1] $pin]
  }
  set inputs [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  dict set chosen $clock [dict create corners $corners input [lindex $inputs 2] input_off [lindex $inputs 0]]
  return [lindex $inputs 2]
}

proc ::port_reference::at_mean_arrival {clock} {
  set clock [get_name [lindex [get_clocks $clock] 0]]
  set pin [choose $clock]
  if {$pin eq ""} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin $pin]
}

# Set an output delay that names a reference pin as a number from each corner's reference
proc ::port_reference::set_output_delay {args} {
  variable chosen
  variable outputs
  set at [lsearch -exact $args -reference_pin]
  if {![info exists ::port_reference_per_corner] || !$::port_reference_per_corner || $at < 0} {
    return [::port_reference::plain_output_delay {*}$args]
  }
  set words [lreplace $args $at $at+1]
  set clock [get_name [lindex [get_clocks [lindex $words [lsearch -exact $words -clock]+1]] 0]]
  if {![dict exists $chosen $clock]} {
    error "port reference: no reference of $clock for set_output_delay $args"
  }
  set sides [lmap side {max min} {expr {"-$side" in $words ? $side : [continue]}}]
  if {$sides eq {}} {
    set sides {max min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  foreach side $sides {
    lappend outputs [list $clock $side $words]
    apply_output [lindex $outputs end]
  }
}

# Set one recorded output delay from the current reference of its corner
proc ::port_reference::apply_output {entry} {
  variable chosen
  lassign $entry clock side words
  set corners [dict get $chosen $clock corners]
  if {$side eq "max"} {
    set arrival [lindex [dict get $corners slow] 2]
  } else {
    set arrival [lindex [dict get $corners fast] 1]
  }
  set value [expr {[lindex $words end-1] - $arrival}]
  ::port_reference::plain_output_delay {*}[lrange $words 0 end-2] -$side $value [lindex $words end]
}

# Pick the references again on new parasitics and set the output delays from them
# The input reference pin stays, because the timer cannot replace a delay that has one.
proc port_reference_update {} {
  foreach clock [lsort -unique [lmap entry $::port_reference::outputs {lindex $entry 0}]] {
    set input [dict get $::port_reference::chosen $clock input]
    ::port_reference::choose $clock
    dict set ::port_reference::chosen $clock input $input
  }
  foreach entry $::port_reference::outputs {
    ::port_reference::apply_output $entry
  }
  port_reference_print
}

proc port_reference_print {} {
  dict for {clock choice} $::port_reference::chosen {
    dict for {corner reference} [dict get $choice corners] {
      lassign $reference pin early late
      puts [format "port reference: %s at %s from %s, early %.2f ps, late %.2f ps" $clock $corner \
        [get_full_name $pin] $early $late]
    }
    puts "port reference: $clock inputs from [get_full_name [dict get $choice input]]"
  }
}

if {[info commands ::port_reference::plain_output_delay] eq ""} {
  rename ::set_output_delay ::port_reference::plain_output_delay
  interp alias {} ::set_output_delay {} ::port_reference::set_output_delay
}

# Take the flow's own choice of reference once the helper is read
proc ::port_reference_signoff {args} {
  if {[info exists ::port_reference_per_corner] && $::port_reference_per_corner && [info procs ::clock_arrival::sinks] ne ""} {
    proc ::at_mean_arrival {clock} {
      ::port_reference::at_mean_arrival $clock
    }
  }
}
trace add execution source leave ::port_reference_signoff
