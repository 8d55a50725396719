# Stages of the core_clk tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table $::env(TREE_TABLE)
file mkdir [file dirname $table]

# Read the parasitics of both corners, or estimate them from the placement
# TREE_SPEF_FAST names a fast-corner SPEF of its own where the extraction wrote one per corner. With
# extract, the router extracts the routed wires itself, as the layout measurements do.
set spef(slow) $::env(TREE_SPEF)
set spef(fast) $::env(TREE_SPEF)
if {[info exists ::env(TREE_SPEF_FAST)] && $::env(TREE_SPEF_FAST) ne ""} {
  set spef(fast) $::env(TREE_SPEF_FAST)
}
if {$spef(slow) eq "extract"} {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  set extracted [file join [file dirname $table] extracted.spef]
  write_spef $extracted
  set spef(slow) $extracted
  set spef(fast) $extracted
}
proc load_parasitics {} {
  if {$::spef(slow) eq "estimate"} {
    estimate_parasitics -placement
    return
  }
  foreach corner {slow fast} {
    if {![file exists $::spef($corner)]} {
      error "tree stages: no SPEF at $::spef($corner)"
    }
    read_spef -corner $corner $::spef($corner)
  }
}
load_parasitics

# Constrain with the built tree, then read the parasitics again
# The port references are picked while the constraints are read, so the wires must be known by then.
# Each corner gets its own reference, as sign-off picks them.
set ::clock_tree_built 1
set ::port_reference_per_corner 1
read_sdc $::env(SDC)
load_parasitics
set_propagated_clock [all_clocks]
port_reference_print

# Early and late arrival of the core_clk rising edge at a pin, at both corners
# An inverted stage carries the rising edge as a falling transition.
proc edge_arrivals {name inverted} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set values {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $object]
    if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "tree stages: no core_clk arrival at $name at $corner"
    }
    set pair [expr {$inverted ? [list $fall_early $fall_late] : [list $rise_early $rise_late]}]
    if {"---" in $pair} {
      error "tree stages: the rising core_clk edge does not reach $name at $corner"
    }
    lappend values {*}$pair
  }
  return $values
}

# Length of a net in um, as routed where it has wires, else the half perimeter of its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [format %.1f [expr {double([$wire getLength]) / $::dbu}]] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  return [list [format %.1f [expr {double($span) / $::dbu}]] box]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
       [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Walk the tree from the port
# Every stage row names its parent stage, and every sink row the stage that drives it, so the
# analysis can rebuild each path from the root.
set rows {}
set stage_count 0
set sink_count 0
set spares {}
set root_net [[$block findBTerm core_clk] getNet]
lassign [net_length $root_net] root_length root_source
lappend rows [list root core_clk $root_length $root_source {*}[edge_arrivals core_clk 0]]
set pending [list [list $root_net - 0 0]]
while {$pending ne {}} {
  set next {}
  foreach entry $pending {
    lassign $entry net parent inverted depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set terminal [[$iterm getMTerm] getName]
      set pin [$iterm getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        set kind buffer
        set output_pin "[$inst getName]/Y"
      } elseif {[string match ICG* $master] && $terminal eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set flip $inverted
        set kind gate
        set output_pin "[$inst getName]/GCLK"
      } elseif {[[$inst getMaster] isBlock]} {
        lappend rows [list sink macro $pin $master $parent {*}[centre $inst] {*}[edge_arrivals $pin $inverted]]
        continue
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $terminal eq "CLK"} {
        if {[string match spare_* [$inst getName]]} {
          lappend spares $pin
          continue
        }
        set clock_pin [get_pins $pin]
        set slew [format %.1f [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]]
        lappend rows [list sink register $pin $master $parent {*}[centre $inst] {*}[edge_arrivals $pin $inverted] $slew]
        incr sink_count
        continue
      } else {
        lappend rows [list other $pin $master $parent]
        continue
      }
      if {$output eq "NULL"} {
        error "tree stages: [$inst getName] drives no net"
      }
      lassign [net_length $output] length source
      lappend rows [list stage [$inst getName] $master $kind $parent [$net getName] [$output getName] \
        {*}[centre $inst] $depth [expr {[llength [$output getITerms]] - 1}] $length $source \
        {*}[edge_arrivals $pin $inverted] {*}[edge_arrivals $output_pin $flip]]
      incr stage_count
      lappend next [list $output [$inst getName] $flip [expr {$depth + 1}]]
    }
  }
  set pending $next
}
puts "tree stages: $stage_count stages and $sink_count register clock pins below core_clk"

# Refuse a spare flop on the tree
# Spare flops take their clock from their module's tie cell, never from the tree.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    incr spare_flops
  }
}
puts "tree stages: $spare_flops spare flops set aside, [llength $spares] of them on the tree"
if {$spares ne {}} {
  error "tree stages: spare flops on the core_clk tree: [join $spares {, }]"
}

# Record the period and the port references
lappend rows [list period [get_property [get_clocks core_clk] period]]
dict for {clock choice} $::port_reference::chosen {
  if {$clock ne "core_clk"} {
    continue
  }
  dict for {corner reference} [dict get $choice corners] {
    lassign $reference pin early late
    lappend rows [list reference $corner [get_full_name $pin] [format %.3f $early] [format %.3f $late]]
  }
  set input [get_full_name [dict get $choice input]]
  lappend rows [list input_reference $input {*}[edge_arrivals $input 0]]
}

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

set port_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(adc|fft|dm|scan)} $port] || $port eq "scan_en" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set seen {}
  set found {}
  set nets [list [$bterm getNet]]
  while {$nets ne {}} {
    set following {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set forward [expr {$direction eq "input"}]
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found "[$inst getName]/CLK" 1
        } elseif {![is_stop $inst]} {
          foreach other [$inst getITerms] {
            set side [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$side && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend following [$other getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  foreach pin [dict keys $found] {
    lappend rows [list port $port $direction $pin]
    incr port_count
  }
}
puts "tree stages: $port_count port register pairs"

# Parts of the decision inputs' worst hold check at the fast corner
# The timer's full report gives the reference's launch, the capture clock, the uncertainty, the
# common path credit and the library's hold time.
with_output_to_variable text [list report_checks -from [get_ports {dm0_* dm1_*} -filter "direction == input"] \
  -path_delay min -corner fast -format full_clock_expanded -digits 3]
set parts {}
set previous ""
set stage launch
foreach line [split $text \n] {
  if {[regexp {^Endpoint: (\S+)} $line -> name]} {
    dict set parts endpoint $name
  }
  if {$stage eq "launch" && [regexp {input external delay} $line]} {
    if {![regexp {(-?[\d.]+)\s+[v^] \S+/CLK} $previous -> time]} {
      error "tree stages: the decision input hold path has no reference pin"
    }
    dict set parts reference $time
    set stage data
  }
  if {$stage eq "data" && [regexp {^\s+(-?[\d.]+)\s+data arrival time} $line]} {
    set stage capture
  }
  if {$stage eq "capture"} {
    if {[regexp {(-?[\d.]+)\s+[v^] \S+/CLK \(} $line -> time]} {
      dict set parts capture $time
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> value]} {
      dict set parts uncertainty $value
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
      dict set parts pessimism $value
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> value]} {
      dict set parts library $value
    }
    if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> value]} {
      dict set parts slack $value
      break
    }
  }
  if {[string trim $line] ne ""} {
    set previous $line
  }
}
if {![dict exists $parts pessimism]} {
  dict set parts pessimism 0.0
}
foreach name {endpoint reference capture uncertainty library slack} {
  if {![dict exists $parts $name]} {
    error "tree stages: no $name in the decision input hold report:\n$text"
  }
}
if {[info exists extracted]} {
  file delete $extracted
}
lappend rows [list hold [dict get $parts endpoint] {*}[lmap name {reference capture uncertainty pessimism library slack} {
  dict get $parts $name
}]]

# Write the table
set handle [open $table.part w]
puts $handle "# Generated by flow/tree_stages.tcl from $::env(INPUT_DB), parasitics $spef(slow) and $spef(fast); do not edit"
puts $handle "# Arrivals of the rising core_clk edge in ps: slow early, slow late, fast early, fast late"
puts $handle "# [join {root port length_um length_source arrivals} \t]"
puts $handle "# [join {stage name master kind parent input_net output_net x y depth fanout length_um length_source
  input_arrivals output_arrivals} \t]"
puts $handle "# [join {sink kind pin master parent x y arrivals slew} \t]"
puts $handle "# [join {period ps} \t]"
puts $handle "# [join {reference corner pin early late} \t]"
puts $handle "# [join {input_reference pin arrivals} \t]"
puts $handle "# [join {port name direction pin} \t]"
puts $handle "# [join {hold endpoint reference capture uncertainty pessimism library slack} \t]"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file rename -force $table.part $table
puts "tree stages: table in $table"
