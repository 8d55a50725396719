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
    set master [[[[[$worst getNet] getFirstOutput] getInst] getMaster] getName]
  }
  insert_buffer -buffer_cell $master -load_pins [get_pins [$worst getName]] \
    -location $location -buffer_name clock_balance -net_name clock_balance_net
  estimate_parasitics -placement
  puts [format "cts: %s was %.1f ps early, now registers %.1f ps apart" [$inst getName] $worst_gap \
    [register_skew $clock_root]]
}

# Keep strong clock cells apart on their rails
# A rail meets its net's M5 straps only every 5.4 um, and abutting rows share the rail between
# them. Strong clock buffers closer than that on one rail load the same segment together. In an
# earlier layout two memory feed buffers stood beside the leaf buffer that they tapped and another
# branch buffer, and the four drew 0.18 mA from one VSS segment, which set the block's worst static
# drop. The tree's cells are spread once it is legal, and each feed buffer goes to the nearest
# free site clear of them while its tap is searched, so that the search prices the final place.

proc strong_clock_cell {inst} {
  if {![regexp {^BUFx(1[0-9]|2[0-9])} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Record rows, occupied spans and strong clock cells
proc map_rails {} {
  set block [ord::get_db_block]
  set ::rail_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    set ::rail_height [[$row getSite] getHeight]
    dict lappend ::rail_rows $y [list $x [expr {$x + $site * [$row getSiteCount]}] $site [$row getOrient]]
  }
  set ::rail_spans {}
  set ::rail_strong {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::rail_height} {
      dict lappend ::rail_spans $y [list [$box xMin] [$box xMax] $inst]
    }
    if {[strong_clock_cell $inst]} {
      dict set ::rail_strong $inst [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
}

# Test a place against every strong clock cell but one
proc rail_clear {inst x0 x1 y gap} {
  dict for {other place} $::rail_strong {
    lassign $place other_x0 other_x1 other_y
    if {$other ne $inst && abs($other_y - $y) <= $::rail_height && $x1 + $gap > $other_x0
        && $other_x1 + $gap > $x0} {
      return 0
    }
  }
  return 1
}

# Find the nearest free site to a point that keeps a cell clear of the strong clock cells
proc rail_site {inst x0 y0 gap} {
  set block [ord::get_db_block]
  set gap [expr {round($gap * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y0 [expr {$y0 - $y0 % $::rail_height}]
  set candidates {}
  for {set step -10} {$step <= 10} {incr step} {
    set y [expr {$y0 + $step * $::rail_height}]
    if {![dict exists $::rail_rows $y]} {
      continue
    }
    set taken {}
    if {[dict exists $::rail_spans $y]} {
      set taken [lsort -integer -index 0 [lmap span [dict get $::rail_spans $y] \
        {expr {[lindex $span 2] eq $inst ? [continue] : $span}}]]
    }
    foreach row [dict get $::rail_rows $y] {
      lassign $row row_x0 row_x1 site orient
      set low [expr {max($row_x0, $x0 - 2 * $gap)}]
      set low [expr {$row_x0 + (($low - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {min($row_x1 - $width, $x0 + 2 * $gap)}]
      for {set x $low} {$x <= $high} {incr x $site} {
        set free 1
        foreach span $taken {
          lassign $span span_x0 span_x1
          if {$span_x0 >= $x + $width} {
            break
          }
          if {$span_x1 > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
        }
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y orient
    if {[rail_clear $inst $x [expr {$x + $width}] $y $gap]} {
      return [list $x $y $orient]
    }
  }
  return {}
}

# Move a cell and keep the record
proc rail_move {inst x y orient} {
  set old_y [[$inst getBBox] yMin]
  if {[dict exists $::rail_spans $old_y]} {
    dict set ::rail_spans $old_y [lmap span [dict get $::rail_spans $old_y] \
      {expr {[lindex $span 2] eq $inst ? [continue] : $span}}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  dict lappend ::rail_spans $y [list [$box xMin] [$box xMax] $inst]
  if {[strong_clock_cell $inst]} {
    dict set ::rail_strong $inst [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

# Put a feed buffer at the free site nearest its tap that keeps its rails clear
proc place_feed {feeder x y gap} {
  set site [rail_site $feeder $x $y $gap]
  if {$site eq {}} {
    puts "cts: no free site clear of the other strong clock cells for [$feeder getName]"
    set site [list $x $y [$feeder getOrient]]
  }
  rail_move $feeder {*}$site
}

# Spread the strong clock cells, keeping the first of each crowded group in place
proc spread_clock_cells {gap} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set kept {}
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [dict keys $::rail_strong]] {
    lassign [dict get $::rail_strong $inst] x0 x1 y0
    set crowded 0
    foreach other $kept {
      lassign [dict get $::rail_strong $other] other_x0 other_x1 other_y
      if {abs($other_y - $y0) <= $::rail_height && $x1 + $gap * $units > $other_x0
          && $other_x1 + $gap * $units > $x0} {
        set crowded 1
      }
    }
    if {$crowded} {
      set site [rail_site $inst $x0 $y0 $gap]
      if {$site eq {}} {
        puts "cts: no free site clear of the other strong clock cells for [$inst getName]"
      } else {
        rail_move $inst {*}$site
        incr moved
      }
    }
    lappend kept $inst
  }
  return $moved
}

# Count strong clock cells that share a rail segment
proc crowded_clock_cells {gap} {
  map_rails
  set crowded 0
  dict for {inst place} $::rail_strong {
    if {![rail_clear $inst {*}$place [expr {round($gap * [[ord::get_db_block] getDbUnitsPerMicron])}]]} {
      incr crowded
    }
  }
  return $crowded
}

# Spread the tree's strong cells once they are legal
# The gap is the M5 strap pitch of pdn.tcl, so a strap crossing always lies between two such cells.
set rail_gap 5.4
detailed_placement
map_rails
puts "cts: [spread_clock_cells $rail_gap] strong clock cells of the tree moved apart on their rails"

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

# Take the register tree's own spacing rule for the memory wires
set rules {}
dict for {child parent} $parents {
  set rule [[$block findNet $child] getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict incr rules $rule
  }
}
if {![dict size $rules]} {
  error "cts: the register tree's nets carry no non-default rule for the memory wires"
}
set tree_rule [lindex [lsort -stride 2 -index 1 -integer -decreasing $rules] 0]
puts "cts: memory wires take the rule [$tree_rule getName] of [dict get $rules $tree_rule] tree nets"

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

  # Route the feed and gate wires with the tree's own spacing rule
  # At the kit's spacing the router ran them beside signal wires, and sign-off's extraction then
  # read up to 50% more capacitance on them than the estimate (up to 17 ps later on route-8).
  [$pin getNet] setSigType CLOCK
  foreach net [list $feed [$pin getNet]] {
    $net setNonDefaultRule $tree_rule
  }
}
global_connect

# Search twice, the second time with every other memory hung
# Each feed buffer loads the branch it taps, which made the memories searched first up to 28 ps
# later than their search had estimated. A third pass after repair records what it estimated.
set tap_rows {}
set correction {}
set below_feed {}
set tap_corrections {}
proc search_taps {pass} {
  global block memories leaves parents memory_lead feed_slew rail_gap tap_rows correction below_feed tap_corrections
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
    if {$pass == 3} {
      set target [expr {$target + [dict get $correction [$register getName]]}]
    }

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
          set tap_pin [$iterm getName]
        }
      }
      place_feed $feeder $tap_x $tap_y $rail_gap
      [$feeder findITerm A] connect $tap
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
      if {$pass == 3} {
        set arrival [expr {$arrival + [dict get $correction $tap_pin] + [dict get $below_feed [$pin getName]]}]
        dict set tap_corrections [$pin getName] [$tap getName] \
          [expr {$arrival - [get_property [get_pins [$pin getName]] arrival_max_rise]}]
      }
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
    place_feed $feeder $tap_x $tap_y $rail_gap
    [$feeder findITerm A] connect $tap
    puts [format "cts: pass %d, %s clocked from %s at %.1f ps, its leaf registers at %.1f ps" \
      $pass [$inst getName] [$tap getName] $arrival [expr {$target + $memory_lead}]]
    if {$pass == 3} {
      lappend tap_rows [list macro [$pin getName] [$tap getName]]
      lappend tap_rows [list leaf [$register getName] [$leaf_net getName]]
    }
  }
}
search_taps 1
search_taps 2

# Keep repair off each memory's feed buffer and gate
foreach memory $memories {
  lassign $memory pin gate_pin
  [$gate_pin getInst] setDoNotTouch 1
  [$block findInst "[[$pin getInst] getName]_clock_feed"] setDoNotTouch 1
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
set sampled_rows {}
dict for {field entry} $fields {
  set clock_pin [lindex $entry 0]
  if {[dict exists $sampled [$clock_pin getName]]} {
    continue
  }
  dict set sampled [$clock_pin getName] 1
  lappend sampled_rows [list register [$clock_pin getName] [[$clock_pin getNet] getName]]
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
puts "cts: [crowded_clock_cells $rail_gap] strong clock cells share a rail segment after repair"

# Calibrate the estimate on a trial route of the repaired design, extracted as sign-off extracts
# Sign-off's extractor lumps each straight segment's coupling at one end, and the estimate does not
# see the signal wires beside a clock wire, so route-8's memories came out up to 32 ps later than
# estimated. A trial before repair read less coupling than the final routes, because repair adds
# cells and wires. The repaired design is therefore routed in detail once and extracted as in the
# ECO stage, and each clock pin keeps its extracted arrival less its estimate as a correction. The
# trial's wires are dropped before the last pass.
set clock_nets {}
dict for {child parent} $parents {
  dict set clock_nets $child 1
  dict set clock_nets [$parent getName] 1
}
foreach memory $memories {
  lassign $memory pin gate_pin
  dict set clock_nets [[$pin getNet] getName] 1
  dict set clock_nets [[$gate_pin getNet] getName] 1
}
set clock_pins {}
foreach name [dict keys $clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend clock_pins [$iterm getName]
  }
}
global_route -allow_congestion
estimate_parasitics -placement
set estimated {}
foreach name $clock_pins {
  dict set estimated $name [get_property [get_pins $name] arrival_max_rise]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [file join $results cts_trial_drc.rpt] -verbose 0
set def [file join $results cts_trial.def]
write_def $def
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) [file join $results cts_trial.spef]
if {[catch {exec {*}$::env(EXTRACT) [file join [file dirname [info script]] extract.tcl] \
      > [file join $results cts_trial.extract.log] 2>@1} message]} {
  error "cts: extraction of the trial route failed ($message)"
}
file delete $def
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
foreach name $clock_pins {
  dict set correction $name [expr {[get_property [get_pins $name] arrival_max_rise] - [dict get $estimated $name]}]
}
file delete $::env(EXTRACT_SPEF)

# Keep each memory's correction below its feed buffer apart
# A new tap changes the correction above the feed, which is taken at the tapped cell.
foreach memory $memories {
  lassign $memory pin gate_pin
  set feed_input [[[$block findInst "[[$pin getInst] getName]_clock_feed"] findITerm A] getName]
  dict set below_feed [$pin getName] [expr {[dict get $correction [$pin getName]] - [dict get $correction $feed_input]}]
  puts [format "cts: %s reads %+.1f ps on the trial route, %+.1f ps of it below its feed" [$pin getName] \
    [dict get $correction [$pin getName]] [dict get $below_feed [$pin getName]]]
}

# Drop the trial's wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Search the last pass on the corrected estimates
# The feed buffers and gates are released for the pass, because a protected cell cannot be rewired.
foreach memory $memories {
  lassign $memory pin gate_pin
  [$gate_pin getInst] setDoNotTouch 0
  [$block findInst "[[$pin getInst] getName]_clock_feed"] setDoNotTouch 0
}
search_taps 3
foreach memory $memories {
  lassign $memory pin gate_pin
  [$gate_pin getInst] setDoNotTouch 1
  [$block findInst "[[$pin getInst] getName]_clock_feed"] setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# Estimate every memory and register with all memories hung, corrected as the trial read them
# A feed hung later in the pass loads the branches of those searched before it, which put the
# leaf registers of route-8 up to 8 ps later than their estimate in the pass.
estimate_parasitics -placement
set tap_rows [lmap tap_row [concat $tap_rows $sampled_rows] {
  lassign $tap_row kind pin net
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$kind eq "macro"} {
    set arrival [expr {$arrival + [dict get $tap_corrections $pin $net]}]
  } else {
    set arrival [expr {$arrival + [dict get $correction $pin]}]
  }
  list $kind $pin $net $arrival
}]
foreach {memory_row leaf_row} [lrange $tap_rows 0 [expr {2 * [llength $memories] - 1}]] {
  puts [format "cts: %s at %.1f ps with every memory hung, its leaf registers at %.1f ps" [lindex $memory_row 1] \
    [lindex $memory_row 3] [lindex $leaf_row 3]]
}

# Save the design with its tree
write_db [file join $results cts.odb]
write_def [file join $results cts.def]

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
