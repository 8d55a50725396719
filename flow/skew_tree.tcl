# Clock arrivals along the core_clk tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set directory [file join $results skew_tree]
file mkdir $directory
set table [file join $directory tree.tsv]

# Take the memory feeds off the tree where asked
# DETACH_FEEDS is 1 for every feed, or a pattern of the branch nets whose feeds leave. The tree's
# arrivals then show what the feeds' load costs. Only estimated wires fit that, because the SPEF
# holds the feed wires.
set detach [expr {[info exists ::env(DETACH_FEEDS)] && $::env(DETACH_FEEDS) ni {"" 0}}]
if {$detach} {
  set pattern [expr {$::env(DETACH_FEEDS) eq "1" ? "*" : $::env(DETACH_FEEDS)}]
  if {$::env(PARASITICS) ne "estimate"} {
    error "skew tree: DETACH_FEEDS needs PARASITICS=estimate"
  }
  set detached 0
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {[string match *_clock_feed [$inst getName]] && [$input getNet] ne "NULL"
        && [string match $pattern [[$input getNet] getName]]} {
      $input disconnect
      incr detached
    }
  }
  if {!$detached} {
    error "skew tree: no memory feed buffer to detach"
  }
  puts "skew tree: $detached memory feeds detached from the nets $pattern"
}

# Read the parasitics of both corners, or estimate them from the placement
# PARASITICS_FAST names a fast-corner SPEF of its own where the extraction wrote one per corner.
set spef(slow) $::env(PARASITICS)
set spef(fast) $::env(PARASITICS)
if {[info exists ::env(PARASITICS_FAST)] && $::env(PARASITICS_FAST) ne ""} {
  set spef(fast) $::env(PARASITICS_FAST)
}
proc load_parasitics {} {
  if {$::spef(slow) eq "estimate"} {
    estimate_parasitics -placement
    return
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef($corner)
  }
}
load_parasitics

# Read the constraints with the built tree, then the parasitics again
# The port references are picked while the constraints are read, so the wires must be known by then.
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics

# Early and late arrival of the core_clk rising edge at a pin
# An inverted stage carries the rising edge of the clock as a falling transition, so the
# transition is picked by the stage's polarity.
proc edge_arrival {name corner inverted} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $object]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "skew tree: no core_clk arrival at $name at $corner"
  }
  if {$inverted} {
    set early $fall_early
    set late $fall_late
  } else {
    set early $rise_early
    set late $rise_late
  }
  if {$early eq "---" || $late eq "---"} {
    error "skew tree: the rising core_clk edge does not reach $name at $corner"
  }
  return [list $early $late]
}

proc arrivals {name inverted} {
  concat [edge_arrival $name slow $inverted] [edge_arrival $name fast $inverted]
}

# Worst slew of a pin over both transitions and corners
proc worst_slew {name} {
  set pin [get_pins $name]
  format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2000.0}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Classify a tree stage by its origin
proc stage_origin {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match *_clock_feed $name]} {
    return feed
  }
  if {[string match clock_balance* $name]} {
    return balance
  }
  if {[string match clkbuf_* $name]} {
    return tree
  }
  return repair
}

# Walk the tree from the port
# Each stage keeps its chain from the root as a list of stage names, so a sink row names
# every stage above it and the analysis can look up each stage's delays.
set rows {}
set stage_rows {}
set sink_count 0
set root_net [[$block findBTerm core_clk] getNet]
set pending [list [list $root_net {} - 0 core_clk]]
while {$pending ne {}} {
  set next {}
  foreach entry $pending {
    lassign $entry net chain gate inverted driver_pin
    set driver_arrivals [arrivals $driver_pin $inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [$iterm getName]
      set terminal [[$iterm getMTerm] getName]
      set leaf [expr {$chain eq {} ? "-" : [lindex $chain end]}]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        set input_arrivals [arrivals $pin_name $inverted]
        set output_arrivals [arrivals "[$inst getName]/Y" $flip]
        lappend stage_rows [list stage [stage_origin $inst] [$inst getName] $master [$net getName] [$output getName] \
          {*}[centre $inst] $leaf $gate [llength $chain] [llength [$output getITerms]] {*}$input_arrivals \
          {*}$output_arrivals {*}$driver_arrivals [worst_slew $pin_name]]
        lappend next [list $output [concat $chain [list [$inst getName]]] $gate $flip "[$inst getName]/Y"]
      } elseif {[string match ICG* $master] && $terminal eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set input_arrivals [arrivals $pin_name $inverted]
        set output_arrivals [arrivals "[$inst getName]/GCLK" $inverted]
        lappend stage_rows [list stage gate [$inst getName] $master [$net getName] [$output getName] \
          {*}[centre $inst] $leaf $gate [llength $chain] [llength [$output getITerms]] {*}$input_arrivals \
          {*}$output_arrivals {*}$driver_arrivals [worst_slew $pin_name]]
        lappend rows [list gate $pin_name $master {*}[centre $inst] {*}$input_arrivals {*}$driver_arrivals $leaf $gate \
          [join $chain ,] [worst_slew $pin_name]]
        lappend next [list $output [concat $chain [list [$inst getName]]] [$inst getName] $inverted \
          "[$inst getName]/GCLK"]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend rows [list macro $pin_name $master {*}[centre $inst] {*}[arrivals $pin_name $inverted] \
          {*}$driver_arrivals $leaf $gate [join $chain ,] [worst_slew $pin_name]]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $terminal eq "CLK"} {
        lappend rows [list register $pin_name $master {*}[centre $inst] {*}[arrivals $pin_name $inverted] \
          {*}$driver_arrivals $leaf $gate [join $chain ,] [worst_slew $pin_name]]
        incr sink_count
      } else {
        lappend rows [list other $pin_name $master {*}[centre $inst] - - - - - - - - $leaf $gate [join $chain ,] -]
      }
    }
  }
  set pending $next
}
puts "skew tree: [llength $stage_rows] stages and $sink_count register clock pins below core_clk"

# Mark the memory gates
# A memory gate is a clock gate whose output reaches a macro clock pin.
set memory_gates {}
foreach row $rows {
  if {[lindex $row 0] eq "macro" && [lindex $row 14] ne "-"} {
    dict set memory_gates [lindex $row 14] 1
  }
}
set stage_rows [lmap row $stage_rows {
  expr {[lindex $row 1] eq "gate" && [dict exists $memory_gates [lindex $row 2]] ? [lreplace $row 1 1 memory_gate] : $row}
}]
set rows [lmap row $rows {
  expr {[lindex $row 0] eq "gate" && [dict exists $memory_gates [file dirname [lindex $row 1]]] ? [lreplace $row 0 0 memory_gate] : $row}
}]
puts "skew tree: [dict size $memory_gates] memory gates"

# Trace the port registers
# Inputs are followed forward and outputs backward through logic and buffers to the first register.
# scan_en is held by case analysis in function mode and reaches every scan flop, so it is left out.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match ICG* [$master getName]]}
}

set port_rows {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(adc|fft|dm|scan)} $port] || $port eq "scan_en"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direction [$bterm getIoType]
  set seen {}
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set following {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "INPUT"} {
          if {[$iterm isOutputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] [[$iterm getMTerm] getName]
          } elseif {![is_stop $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend following [$output getNet]
              }
            }
          }
        } else {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] [[$iterm getMTerm] getName]
          } elseif {![is_stop $inst]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend following [$input getNet]
              }
            }
          }
        }
      }
    }
    set nets $following
  }
  dict for {name terminal} $found {
    lappend port_rows [list port $port [string tolower $direction] "$name/CLK" $terminal]
  }
}
puts "skew tree: [llength $port_rows] port register pairs"

# Write the table
set handle [open $table w]
puts $handle "# Generated by flow/skew_tree.tcl from $::env(INPUT_DB), parasitics $spef(slow) and $spef(fast); do not edit"
puts $handle "# Arrivals of the rising core_clk edge in ps, early and late, at the slow and the fast corner"
puts $handle "# [join {kind pin master x y slow_early slow_late fast_early fast_late driver_slow_early driver_slow_late
  driver_fast_early driver_fast_late leaf gate chain slew} \t]"
puts $handle "# [join {stage origin name master input_net output_net x y parent gate depth fanout
  in_slow_early in_slow_late in_fast_early in_fast_late out_slow_early out_slow_late out_fast_early out_fast_late
  driver_slow_early driver_slow_late driver_fast_early driver_fast_late slew} \t]"
puts $handle "# [join {port name direction pin terminal} \t]"
foreach row [concat $stage_rows $rows $port_rows] {
  puts $handle [join $row \t]
}
close $handle
puts "skew tree: table in $table"
