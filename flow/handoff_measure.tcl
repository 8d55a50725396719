# Clock arrival and port slack on the final layout

set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(RESULTS)
set tag $::env(CORNER)
set out $::env(OUT)
set start [clock seconds]
sta::set_thread_count $::env(THREADS)

# Read the Liberty of one corner
if {$tag ni {SS FF}} {
  error "handoff_measure: CORNER must be SS or FF, not $tag"
}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_[format $group $flavor $tag]]
  }
}
read_liberty [file join $platform lib NLDM fakeram7_256x256.lib]

# Read the final netlist and its extracted wires
read_verilog [file join $results final.v]
link_design sct
read_spef $::env(SPEF)
puts "handoff_measure: $tag netlist and parasitics read after [expr {[clock seconds] - $start}] s"

# Leave the memories out of the tree's sinks
# Outside OpenROAD the port budget procedures find no macro, so they would count the memories' clock pins
# into the mean and could take one as the reference. Sign-off leaves them out, and so does this session.
proc ::handoff_skip_memories {args} {
  if {[info procs ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return fakeram7_256x256 }
  }
}
trace add execution source leave ::handoff_skip_memories

# Constrain function mode on the built tree
# Shift mode has the same tree and derates, but with scan_en held high the kit's clock gates pass no edge here.
set ::clock_tree_built 1
source constraints/sct_func.sdc
set_propagated_clock [all_clocks]
puts "handoff_measure: $tag constraints read"

set handle [open $out w]
puts $handle "corner\t$tag"
puts $handle "parasitics\t$::env(SPEF)"

# Clock periods as the timer holds them
foreach clock [all_clocks] {
  set period [get_property $clock period]
  puts $handle [format "period\t%s\t%.3f" [get_name $clock] $period]
  puts [format "handoff_measure: %s period of %s %.1f ps" $tag [get_name $clock] $period]
}

# Mean arrival at the registers of each clock
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [lindex $corners 1]}]
  }
  set mean [expr {$total / [dict size $pins]}]
  puts $handle [format "arrival\t%s\t%.3f\t%d" $clock [expr {$mean * 1e12}] [dict size $pins]]
  puts [format "handoff_measure: %s mean arrival of %s %.2f ps over %d registers" $tag $clock [expr {$mean * 1e12}] [dict size $pins]]
}

# Reference pins that the project constraints chose
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {min max} {
    set times($side) {}
    dict for {edge_key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge_key 0] eq $clock && [lindex $edge_key 2] eq "rise"} {
        lappend times($side) $time
      }
    }
    if {[llength $times($side)] != 1} {
      error "handoff_measure: $label has [llength $times($side)] $side arrivals of $clock"
    }
  }
  set early [lindex $times(min) 0]
  set late [lindex $times(max) 0]
  puts $handle [format "reference\t%s\t%s\t%.3f\t%.3f" $clock $label [expr {$early * 1e12}] [expr {$late * 1e12}]]
  puts [format "handoff_measure: %s ports of %s count from %s, early %.2f ps, late %.2f ps" \
          $tag $clock $label [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

# Worst slack of each port, as sign-off lists it
# A path counts for its startpoint if that is an input, and for its endpoint if that is an output.
# Each search frees the paths of the one before, so every list is read before the next search.
foreach side {max min} {
  set worst {}
  foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000] {
      set origin [get_property $end startpoint]
      set port [expr {[$origin is_top_level_port] ? $origin : [$end pin]}]
      if {![$port is_top_level_port]} continue
      set name [get_full_name $port]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  dict for {name slack} $worst {
    puts $handle [format "slack\t%s\t%s\t%.3f" $side $name $slack]
  }
  puts "handoff_measure: $tag $side slack of [dict size $worst] ports"
}
close $handle

# Constraints as the timer holds them, for the port budgets
write_sdc -no_timestamp -digits 4 [file rootname $out].sdc
puts "handoff_measure: wrote $out after [expr {[clock seconds] - $start}] s"
