# Routing and fill

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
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
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts "route: global routes at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps"
}

# Repair setup, then hold, on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
global_route -end_incremental

# Stop unless setup is nearly met
estimate_parasitics -global_routing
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

# Route in detail on M1 to M7
# Signal wires start on M2, and M1 carries only the pins and rails.
set violations [file join $results route_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $violations -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  if {$count == 0 && [file size $violations] > 0} {
    error "route: cannot read the violations in $violations"
  }
}
puts "route: $count violations after detailed routing"
write_db [file join $results routed.odb]
if {$count > 0} {
  error "route: detailed routing left $count violations, see $violations"
}

# Check antennas
set antennas [check_antennas -report_file [file join $results route_antenna.rpt]]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  error "route: $antennas nets break the antenna rules"
}

# Fill the rows
# Rows take the filler of the threshold voltage of their neighbours, so all three flavours are given.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the final design
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

# Report timing on extracted wires
# Extraction comes after the databases are written, because it drops the router's patches.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
report_clock_latency >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts "route: extracted at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps\
    (total [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]] ps),\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps\
    (total [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]] ps)"
}
