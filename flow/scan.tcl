# Scan insertion

# Swap every plain flip-flop for its mux-D scan twin
# ASAP7 has scan twins with QN only. A flip-flop with Q gets the twin and an inverter behind it.
# The asynchronous flip-flops of the reset synchronizers have no twin and stay out of the chains.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "scan: the netlist has no scan_en net"
  }

  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge has_qn drive flavor]} {
      continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master"
    }

    # Record the connections
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    # Replace the instance under the same name
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$pin eq "Q"} {
        set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${flavor}"] "${name}_scan_inverter"]
        set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
        [$scan findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $net
        incr inverted
      } else {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops, $inverted of them with an inverter behind"
}

# Clock port that reaches a clock pin through buffers and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sequential cells that feed a pin within a few levels of logic
proc scan_fanin_registers {iterm levels} {
  set found {}
  set frontier [list $iterm]
  for {set level 0} {$level < $levels && $frontier ne {}} {incr level} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set inst [$candidate getInst]
        if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
          lappend found $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Order a group of flip-flops as a loop that starts and ends at its south end
# The west half runs north by y, the east half comes back south.
proc scan_snake {flops} {
  set by_x [lsort -real -index 2 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 3 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 3 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Stitch sixteen chains by location
# Chains 0 to 14 take the core_clk flip-flops in vertical stripes from west to east, chain 15
# takes the cfg_clk ones. No chain may end on the first stage of a synchronizer.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flip-flops by clock
  set core {}
  set config {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [$inst getName] $x $y]
    switch $root {
      core_clk { lappend core $entry }
      cfg_clk { lappend config $entry }
      default { error "scan: [$inst getName] is clocked from '$root', not a known clock" }
    }
  }
  puts "scan: [llength $core] core_clk and [llength $config] cfg_clk scan flip-flops"

  # Mark the first stages of crossings
  # A flip-flop is one when a register of the other clock feeds its D within three levels, or
  # when it is named as a synchronizer's first stage.
  set domain [dict create]
  foreach entry $core {
    dict set domain [lindex $entry 1] core
  }
  foreach entry $config {
    dict set domain [lindex $entry 1] config
  }
  set first_stage [dict create]
  foreach entry [concat $core $config] {
    set inst [lindex $entry 0]
    set name [lindex $entry 1]
    if {[string match -nocase *meta* $name]} {
      dict set first_stage $name 1
      continue
    }
    foreach source [scan_fanin_registers [$inst findITerm D] 3] {
      set source_name [$source getName]
      if {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $domain $name]} {
        dict set first_stage $name 1
        break
      }
    }
  }
  puts "scan: [dict size $first_stage] flip-flops capture from the other clock"

  # Split core_clk into fifteen stripes of equal length
  set chains {}
  set by_x [lsort -integer -index 2 $core]
  set count [llength $by_x]
  set start 0
  for {set chain 0} {$chain < 15} {incr chain} {
    set length [expr {$count / 15 + ($chain < $count % 15 ? 1 : 0)}]
    lappend chains [scan_snake [lrange $by_x $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  lappend chains [scan_snake $config]

  # Stitch each chain from scan_in to scan_out
  # Record each chain's order, nearest scan_in first, for the shift simulation of the final netlist.
  set record [open [file join $::results scan_chains.txt] w]
  puts $record "# Scan chain order written by the stitching stage: chain, position from scan_in, flip-flop"
  for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    if {[llength $order] == 0} {
      error "scan: chain $chain is empty"
    }

    # Move the last flip-flop that captures from its own clock to the end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [dict exists $first_stage [lindex $order $last 1]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $chain holds only first stages of crossings"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Connect the scan input
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      puts $record "$chain $position [lindex $entry 1]"
      incr position
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[lindex $entry 1]_scan_qn"]
        $output connect $net
      }
    }

    # Connect the scan output, and remove its tie cell once nothing else uses it
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tie
      }
    }
    puts "scan: chain $chain has [llength $order] flip-flops"
  }
  close $record
}
