# Timing views and abstract

set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(RESULTS)
set corner $::env(CORNER)
set views [file join $results views]
set logs [file join $views log]
set_thread_count $::env(THREADS)
file mkdir $views $logs
puts "views: core_clk period $::env(CORE_PERIOD_PS) ps"

# Read the Liberty of one corner
# Each corner takes a session of its own, because a fast view written with both corners loaded keeps the slow minimum period.
if {![dict exists {slow SS fast FF} $corner]} {
  error "views: CORNER must be slow or fast, not $corner"
}
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner [file join $platform lib NLDM asap7sc7p5t_[format $group $flavor $tag]]
  }
}
read_liberty -corner $corner [file join $platform lib NLDM fakeram7_256x256.lib]

# Read the final layout and its extracted wires
read_db [file join $results final.odb]
read_spef -corner $corner [file join $results final.spef]

# Leave the memories out of the tree's sinks
# The router does not count the memories as macros, so the port budget procedures would take their clock
# pins into the mean arrival and could pick one as the reference. Sign-off leaves them out.
proc ::views_skip_memories {args} {
  if {[info procs ::clock_arrival::sinks] eq "" || [string match "*isBlock*" [info body ::clock_arrival::sinks]]} {
    return
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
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
trace add execution source leave ::views_skip_memories

# Constrain function mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Check that the port budgets follow the tree
foreach budget [list $core_outside $cfg_outside] {
  if {[llength $budget] != 4} {
    error "views: the port budgets of [lindex $budget 1] have no reference pin"
  }
  puts "views: ports of [lindex $budget 1] count from [get_full_name [lindex $budget 3]]"
}

# Check that no port has a driving cell
# The timing model would count a clock port's driver into every arc, and the top sets its own drivers.
set liberty $::env(LIBERTY)
set effective [file join $logs views_[file rootname [file tail $liberty]].sdc]
write_sdc -no_timestamp $effective
set handle [open $effective]
set driven [regexp -all -line {^\s*set_driving_cell\M} [read $handle]]
close $handle
if {$driven} {
  error "views: $effective holds $driven set_driving_cell lines"
}
puts "views: no port has a driving cell ($effective)"

# Write the timing view
write_timing_model -corner $corner -library_name sct_$corner -cell_name sct $liberty
puts "views: wrote $liberty"

# Write the abstract
# Every routing layer in use is obstructed over the whole die. The pins are cut out of it afterwards.
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "views: wrote $::env(ABSTRACT)"
}
