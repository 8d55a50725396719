# Clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set db [ord::get_db]

# Split pins into groups of at most size, halving each group across its longer side
proc scan_enable_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 $half-1] $size] \
                 [scan_enable_groups [lrange $sorted $half end] $size]]
}

# Build a balanced buffer tree for the given pins, sixteen pins a leaf and eight buffers a branch
proc scan_enable_tree {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set fanout 16
  set level 0
  while {1} {
    set inputs {}
    set index 0
    foreach group [scan_enable_groups $pins $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
      set name "${prefix}_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # Name the net apart from its buffer, because a Verilog netlist gives both one namespace.
      set net [odb::dbNet_create $block "${name}_y"]
      [$buffer findITerm Y] connect $net
      foreach pin $group {
        [lindex $pin 0] connect $net
      }
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "cts: $prefix level $level has $index buffers"
    set pins $inputs
    set fanout 8
    incr level
    if {[llength $pins] == 1} {
      return [lindex $pins 0 0]
    }
  }
}

# Take the memories' clock gates off the clock
# The tree builder would give the macros a tree of their own, clocked apart from the registers
# they exchange data with. Each macro's gate joins the register tree once it is built. The gates
# move to the mouths of the macros' pin channels first, so that the scan enable tree below
# reaches them there.
set memories {}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set box [$inst getBBox]
    lassign [$pin getAvgXY] valid x y
    if {$y > $core_middle} {
      set mouth [expr {[$box yMin] - 1000}]
    } else {
      set mouth [expr {[$box yMax] + 1000}]
    }
    $gate setLocation $x $mouth
    $gate setPlacementStatus PLACED
    set gate_pin [$gate findITerm CLK]
    lappend memories [list $pin $gate_pin [[$gate_pin getNet] getName] $x $mouth $y]
    $gate_pin disconnect
  }
}
puts "cts: [llength $memories] memory clock gates taken off the clock"

# Collect the scan enable pins behind the buffers and inverters of placement
# Repair at placement buffered scan_en as a chain about twenty cells deep, which skews the
# enable across the chains. The tree is built again with the same depth to every pin.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {0 {} 1 {}}
set old_cells {}
set nets [list $enable_net 0]
while {$nets ne {}} {
  set next {}
  foreach {net inverted} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend old_cells $inst
        lappend next [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend old_cells $inst
        lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } else {
        set box [$inst getBBox]
        dict lappend enable_pins $inverted [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                                       [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set nets $next
}
puts "cts: scan_en reaches [llength [dict get $enable_pins 0]] pins, and [llength [dict get $enable_pins 1]]\
  inverted, through [llength $old_cells] buffers and inverters"

# Remove the old buffers and inverters
dict for {inverted pins} $enable_pins {
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
}
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Build the new trees from the port
[scan_enable_tree [dict get $enable_pins 0] scan_en_tree] connect $enable_net
if {[dict get $enable_pins 1] ne {}} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_en_tree_inverter]
  set root [scan_enable_tree [dict get $enable_pins 1] scan_en_tree_inverted]
  lassign [[$root getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_en_tree_inverted]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $net
  $root connect $net
}
global_connect

# Size the new tree
# Free scan_en while repair sizes its buffers, because repair leaves a net under case analysis
# alone. Function-mode timing holds it at 0 again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Build the clock trees
# Bound the skew, because otherwise the builder spends skew on data paths. Take the tree's cells
# from the SLVT buffers, because the builder's own pick fell on RVT cells once, which put the
# registers 150 ps later at the slow corner.
clock_tree_synthesis -max_skew 30 -max_slew 60 -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
set_propagated_clock [all_clocks]

# Balance the top branches of core_clk
# A long wire from a branch point to a far child clocks every register below it late (45 ps in
# an earlier layout, where the memories' clock wires hung on the trunk). Each early child gets
# buffers in front until its registers' mean arrival comes within 10 ps of its latest sibling's.
# Only the first levels are balanced, where one buffer moves thousands of registers. The memories
# are hung afterwards, so that the tap search sees the branches as they stay.
proc tree_children {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend children [list $iterm [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^ICG} $master]} {
      lappend children [list $iterm [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return [list $children $registers]
}

proc tree_registers {net} {
  lassign [tree_children $net] children registers
  foreach child $children {
    lappend registers {*}[tree_registers [lindex $child 1]]
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc register_skew {root} {
  set arrivals [lmap iterm [tree_registers $root] {get_property [get_pins [$iterm getName]] arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set clock_root [[$block findBTerm core_clk] getNet]
estimate_parasitics -placement
puts [format "cts: core_clk registers %.1f ps apart before balancing" [register_skew $clock_root]]
for {set step 0} {$step < 8} {incr step} {
  # Find the widest gap in the first four levels
  set worst ""
  set worst_gap 10.0
  set level_nets [list $clock_root]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $level_nets {
      set means {}
      foreach child [lindex [tree_children $net] 0] {
        set registers [tree_registers [lindex $child 1]]
        if {$registers ne {}} {
          lappend means [list [lindex $child 0] [mean_arrival $registers]]
        }
        lappend next [lindex $child 1]
      }
      if {[llength $means] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap mean $means {lindex $mean 1}]]
      foreach mean $means {
        set gap [expr {$latest - [lindex $mean 1]}]
        if {$gap > $worst_gap} {
          set worst [lindex $mean 0]
          set worst_gap $gap
        }
      }
    }
    set level_nets $next
  }
  if {$worst eq ""} {
    break
  }

  # Delay that child by one buffer of its own size
  # A clock gate child takes a buffer like the one that drives it.
  set inst [$worst getInst]
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set master [[[[$worst getNet] getFirstOutput] getInst] getMaster] getName]
  }
  insert_buffer -buffer_cell $master -load_pins [get_pins [$worst getName]] \
    -location $location -buffer_name clock_balance -net_name clock_balance_net
  estimate_parasitics -placement
  puts [format "cts: %s was %.1f ps early, now registers %.1f ps apart" [$inst getName] $worst_gap \
    [register_skew $clock_root]]
}

# Find the leaf nets of each ungated register tree
# A leaf counts when it drives a flip-flop's clock pin directly, so it has the clock's own
# polarity. Nets behind clock gates are left out, since the memories are clocked free.
set leaves {}
set parents {}
foreach memory $memories {
  set root [lindex $memory 2]
  if {[dict exists $leaves $root]} {
    continue
  }
  set found {}
  set nets [list [$block findNet $root]]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      set register ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          dict set parents [$output getName] $net
          lappend next $output
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set register $iterm
        }
      }
      if {$register ne "" && [dict exists $parents [$net getName]]} {
        set box [[[$net getFirstOutput] getInst] getBBox]
        lappend found [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}] $register]
      }
    }
    set nets $next
  }
  if {$found eq {}} {
    error "cts: the clock $root has no register leaf for the memories"
  }
  dict set leaves $root $found
}

# Hang each memory's gate on the register tree
# Each memory's clock gate sits at the mouth of its pin channel, like a leaf of the nearest
# register leaf. Its clock input taps the branch above that leaf whose arrival at the macro pin
# comes closest to its aim without passing the leaf registers. The clock pins of the north row lie
# at the far end of their channels, so their wire would make them late on the leaf's own branch.
# A buffer beside the tapped branch's cell nearest to the mouth carries the long wire there,
# because that wire on the branch itself would slow every register below it.
# The gate is the strong cell and the feed buffer is strong too, because a leaf's small buffer on
# these wires made the far memories of the north row late. Each memory aims 30 ps ahead of its
# leaf registers, since its read paths start with a long clock-to-output.
set memory_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set memory_lead 30.0

# Skip a branch whose feed wire would give the gate a slew over 100 ps. Such a wire runs across
# half the core from a top branch, near the cells' 320 ps limit, and repair after the tree stage
# buffered one of 220 um, which made that memory 60 ps later than the search had estimated.
set feed_slew 100.0

# Make a feed buffer and net for each memory
# The feed net is a clock net, so that estimates price it, the router takes it and repair leaves it
# like the tree's own nets. As a signal net it was estimated on the kit's signal figure.
foreach memory $memories {
  lassign $memory pin gate_pin
  set name [[$pin getInst] getName]
  set feeder [odb::dbInst_create $block $memory_buffer "${name}_clock_feed"]
  $feeder setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "${name}_clock_feed_net"]
  $feed setSigType CLOCK
  [$feeder findITerm Y] connect $feed
  $gate_pin connect $feed
}
global_connect

# Search twice, the second time with every other memory hung
# Each feed buffer loads the branch it taps, which made the memories searched first up to 28 ps
# later than their search had estimated. The second pass records what it estimated.
set tap_rows {}
foreach pass {1 2} {
  # Route globally before the second pass
  # The placement estimate prices each gate's wire to its macro pin at M4's resistance, while the
  # router lays the north row's 86 to 92 um channel wires on M7, so those pins came out 10 to 15 ps
  # later than extracted. Once the design is routed globally, the estimate takes each net's layers
  # from its global route, so the second pass judges the taps on those.
  if {$pass == 2} {
    estimate_parasitics -placement
    set placed_wires {}
    foreach memory $memories {
      lassign $memory pin gate_pin
      dict set placed_wires [$pin getName] [expr {[get_property [get_pins [$pin getName]] arrival_max_rise] \
        - [get_property [get_pins "[[$gate_pin getInst] getName]/GCLK"] arrival_max_rise]}]
    }
    global_route -allow_congestion
    estimate_parasitics -placement
    foreach memory $memories {
      lassign $memory pin gate_pin
      set routed_wire [expr {[get_property [get_pins [$pin getName]] arrival_max_rise] \
        - [get_property [get_pins "[[$gate_pin getInst] getName]/GCLK"] arrival_max_rise]}]
      puts [format "cts: %s gate wire %.1f ps on the global route, %.1f ps before it" \
        [$pin getName] $routed_wire [dict get $placed_wires [$pin getName]]]
    }
  }

  foreach memory $memories {
    lassign $memory pin gate_pin root x mouth clock_y
    set inst [$pin getInst]
    set feeder [$block findInst "[$inst getName]_clock_feed"]
    [$feeder findITerm A] disconnect

    # Nearest register leaf
    set best ""
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net leaf_x leaf_y register
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $mouth)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best leaf_net leaf_x leaf_y register
    estimate_parasitics -placement
    set target [expr {[get_property [get_pins [$register getName]] arrival_max_rise] - $memory_lead}]

    # Try every branch from the leaf up to the root, never the port's own net
    set tap [dict get $parents [$leaf_net getName]]
    set candidates {}
    while {[llength [$tap getBTerms]] == 0} {
      set nearest ""
      foreach iterm [$tap getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $mouth)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set tap_x $pin_x
          set tap_y $pin_y
        }
      }
      $feeder setLocation $tap_x $tap_y
      [$feeder findITerm A] connect $tap
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
      set slew [get_property [get_pins [$gate_pin getName]] slew_max_rise]
      lappend candidates [list $tap $arrival $tap_x $tap_y $slew]
      [$feeder findITerm A] disconnect
      if {![dict exists $parents [$tap getName]]} {
        break
      }
      set tap [dict get $parents [$tap getName]]
    }
    puts "cts: pass $pass, [$inst getName] aims at [format %.1f $target] ps, candidates with gate slews\
      [join [lmap candidate $candidates {format %s=%.1f/%.1f [[lindex $candidate 0] getName] \
        [lindex $candidate 1] [lindex $candidate 4]}]]"
    set fitting [lmap candidate $candidates {expr {[lindex $candidate 4] <= $feed_slew ? $candidate : [continue]}}]
    if {$fitting eq {}} {
      set fitting $candidates
    }
    set ranked [lsort -real -index 1 $fitting]
    set choice [lindex $ranked 0]
    foreach candidate $ranked {
      set arrival [lindex $candidate 1]
      if {$arrival <= $target + $memory_lead && abs($arrival - $target) < abs([lindex $choice 1] - $target)} {
        set choice $candidate
      }
    }
    lassign $choice tap arrival tap_x tap_y slew
    $feeder setLocation $tap_x $tap_y
    [$feeder findITerm A] connect $tap
    puts [format "cts: pass %d, %s clocked from %s at %.1f ps, its leaf registers at %.1f ps" \
      $pass [$inst getName] [$tap getName] $arrival [expr {$target + $memory_lead}]]
    if {$pass == 2} {
      lappend tap_rows [list macro [$pin getName] [$tap getName] $arrival]
      lappend tap_rows [list leaf [$register getName] [$leaf_net getName] [expr {$target + $memory_lead}]]
    }
  }
}

# Sample the leaf registers nearest the middles of 5 by 4 fields of the core
estimate_parasitics -placement
set core [$block getCoreArea]
set middles {}
for {set column 0} {$column < 5} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    lappend middles [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 5.0}] \
                          [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 4.0}]]
  }
}
set fields {}
dict for {root found} $leaves {
  foreach leaf $found {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
          || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set index 0
      foreach middle $middles {
        set distance [expr {abs($inst_x - [lindex $middle 0]) + abs($inst_y - [lindex $middle 1])}]
        if {![dict exists $fields $index] || $distance < [lindex [dict get $fields $index] 1]} {
          dict set fields $index [list $iterm $distance]
        }
        incr index
      }
    }
  }
}
set sampled {}
dict for {field entry} $fields {
  set clock_pin [lindex $entry 0]
  if {[dict exists $sampled [$clock_pin getName]]} {
    continue
  }
  dict set sampled [$clock_pin getName] 1
  lappend tap_rows [list register [$clock_pin getName] [[$clock_pin getNet] getName] \
    [get_property [get_pins [$clock_pin getName]] arrival_max_rise]]
}
detailed_placement

# Constrain again with the built tree
# The port budgets count from the mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the tree before repair
set report [file join $results cts_timing.rpt]
estimate_parasitics -placement
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts "cts: before repair at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps"
}

# Repair setup, then hold at both corners
# The hold delay cells are freed only for hold repair.
repair_timing -setup -setup_margin 5
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 10
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
check_placement -verbose

# Save the design with its tree
write_db [file join $results cts.odb]

# Report timing at both corners
estimate_parasitics -placement

# Write the search's arrivals beside those of the finished stage
# Repair can still move an arrival after the search.
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r \S+:(\S+) f} $text -> arrival] || $arrival eq "---"} {
    error "cts: no rising core_clk arrival at $pin at $corner"
  }
  return $arrival
}
set handle [open [file join $results tap_search.tsv] w]
puts $handle "# Generated by flow/cts.tcl from $::env(INPUT_DB): memory tap search estimates (ps); do not edit"
puts $handle [join {kind pin net search_slow stage_slow stage_fast} \t]
foreach tap_row $tap_rows {
  lassign $tap_row kind pin net arrival
  puts $handle [join [list $kind $pin $net [format %.2f $arrival] [format %.2f [corner_arrival $pin slow]] \
    [format %.2f [corner_arrival $pin fast]]] \t]
}
close $handle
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
  puts "cts: at $corner, setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] ps\
    (total [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]] ps),\
    hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] ps\
    (total [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]] ps)"
}
puts "cts: [llength [$block getInsts]] instances"
