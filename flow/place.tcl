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

# Collect each chain's read gather
# The gather is the read word's registers and the fan-in of their data pins back to the memories.
set block [ord::get_db_block]
set db [ord::get_db]
proc gather_cells {block chain} {
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match "g_chain\\\[$chain\\\].u_buffer.rd_data\\\[*" [string map {\\ {}} [$inst getName]]]} {
      dict set cells [$inst getName] $inst
      lappend nets [[$inst findITerm D] getNet]
    }
  }
  for {set depth 0} {$depth < 6 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [dict values $cells]
}

# Hold each read gather at the middle of its row
# A region at the band's edge below the middle of each macro row keeps every read wire within
# about 160 um. Other cells may enter it. The region is removed once placement has settled.
set core [$block getCoreArea]
set gather_width 44.0
set gather_height 24.0
set row_middle [expr {[ord::dbu_to_microns [$core xMin]] + 309.2 / 2.0}]
set gather_regions {}
foreach chain {0 1} {
  set cells [gather_cells $block $chain]
  if {[$core yMax] - [$core yMin] <= 0 || [llength $cells] < 240} {
    error "place: chain $chain has a read gather of [llength $cells] cells"
  }
  if {$chain == 0} {
    set top [expr {[ord::dbu_to_microns [$core yMax]] - 84.0}]
    set bottom [expr {$top - $gather_height}]
  } else {
    set bottom [expr {[ord::dbu_to_microns [$core yMin]] + 84.0}]
    set top [expr {$bottom + $gather_height}]
  }
  set region [odb::dbRegion_create $block "read_gather_$chain"]
  odb::dbBox_create $region {*}[lmap value [list [expr {$row_middle - $gather_width / 2}] $bottom \
    [expr {$row_middle + $gather_width / 2}] $top] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region "read_gather_$chain"]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend gather_regions $region $group
  puts [format "place: chain %d read gather of %d cells, %.1f um2, held at x %.1f, y %.1f to %.1f" \
    $chain [llength $cells] $area $row_middle $bottom $top]
}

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
foreach {region group} $gather_regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Add the spare cell modules
source [file join [file dirname [info script]] spares.tcl]

# Buffer the long read wires at the mouths of the pin channels
# Repair does not buffer a net that a memory pin drives, and sign-off's extraction lumps a long
# wire's load at its far end. A buffer where the wire leaves the channel keeps the part across
# the band apart from the part in the channel, where no cell can stand.
set mouth_length 90.0
set mouth_count 0
set mouth_buffers {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] > $core_middle} {
    set mouth_y [expr {[$box yMin] - 1000}]
  } else {
    set mouth_y [expr {[$box yMax] + 1000}]
  }
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set mouth_x [expr {$pin_x > $middle_x ? $pin_x + 5400 : $pin_x - 5400}]
    set loads {}
    set farthest 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      lappend loads [$load getName]
      lassign [[$load getInst] getLocation] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $mouth_x) + abs($load_y - $mouth_y))}]
    }
    set length [ord::dbu_to_microns [expr {abs($pin_y - $mouth_y) + abs($pin_x - $mouth_x) + $farthest}]]
    if {$loads eq {} || $length < $mouth_length} {
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $mouth_y]] \
      -buffer_name read_mouth -net_name read_mouth_net]
    lappend mouth_buffers [get_full_name $buffer]
    incr mouth_count
  }
}
puts "place: $mouth_count read wires over $mouth_length um buffered at the channel mouths"

# Keep the mouth buffers
# Setup repair at placement took out a third of them on the router's estimate, which reads a long
# wire faster than sign-off's extraction does.
foreach buffer $mouth_buffers {
  set_dont_touch $buffer
}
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
