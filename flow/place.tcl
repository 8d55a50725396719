# Scan insertion and placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_sdc $::env(SDC)

# Keep the smallest drives out of repair, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Swap the flip-flops for scan flip-flops
swap_scan_flops
global_connect
write_db [file join $results scan.odb]

# Place globally once to find where the flip-flops go
set density 0.60
global_placement -density $density

# Stitch the chains by location
stitch_scan_chains
global_connect
write_db [file join $results stitched.odb]

# Buffer the ports, the scan ports included
buffer_ports

# Place again with the chains, driven by timing
global_placement -density $density -timing_driven
detailed_placement

# Repair slew, capacitance, fanout and wire length
# Free scan_en while the fanout limit gives it a buffer tree, because repair leaves a net under
# case analysis alone. Function-mode timing holds it at 0 again afterwards.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup at the slow corner
# Hold waits for the clock tree, where the fast corner sets it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Save the placed design
write_db [file join $results placed.odb]
write_def [file join $results placed.def]

# Report timing at the slow corner
set timing [file join $results place_timing.rpt]
estimate_parasitics -placement
report_worst_slack -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Report the scan enable tree
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set level 0
while {$nets ne {}} {
  set widest 0
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "place: scan_en level $level has [llength $nets] nets, the widest with $widest loads"
  set nets $next
  incr level
}

# Probe congestion with a global route, which is not kept
global_route -allow_congestion -congestion_report_file [file join $results place_congestion.rpt]
