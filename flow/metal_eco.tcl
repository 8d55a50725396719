# Metal-only change on spare cells

set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(METAL_RESULTS)
set step $::env(METAL_ECO_STEP)
set top_layer M7
file mkdir $results

proc fail {message} {
  error "metal eco: $message"
}

# Protection marks of a design, each a pair of kind and name
proc protection_marks {block} {
  set marks {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend marks [list instance [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend marks [list net [$net getName]]
    }
  }
  return [lsort $marks]
}

proc read_marks {file} {
  if {![file exists $file]} {
    fail "no list of the base's dont_touch marks at $file"
  }
  set handle [open $file]
  set marks {}
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2 || [lindex $fields 0] ni {instance net}} {
      fail "cannot read the line '$line' of $file"
    }
    lappend marks $fields
  }
  close $handle
  return [lsort $marks]
}

# List the dont_touch marks of the base database
# The DEF carries none, so the save step sets them again from this list.
if {$step eq "protect"} {
  read_db $::env(BASE_DB)
  set_thread_count $::env(THREADS)
  set marks [protection_marks [ord::get_db_block]]
  set handle [open [file join $results base_dont_touch.tsv] w]
  puts $handle "# dont_touch marks of $::env(BASE_DB), written by flow/metal_eco.tcl"
  foreach mark $marks {
    puts $handle [join $mark \t]
  }
  close $handle
  puts "metal eco: [llength $marks] dont_touch marks in $::env(BASE_DB)"
  exit
}

# Check the marks of the saved database against the base and the spare rule of placement
if {$step eq "check"} {
  set saved_db [file join $results final.odb]
  read_db $saved_db
  set_thread_count $::env(THREADS)
  set block [ord::get_db_block]
  set base [read_marks [file join $results base_dont_touch.tsv]]
  set saved [protection_marks $block]
  set faults {}
  foreach mark $base {
    if {[lsearch -exact -sorted $saved $mark] < 0} {
      lappend faults "[join $mark { }] is protected in the base and not in $saved_db"
    }
  }
  foreach mark $saved {
    if {[lsearch -exact -sorted $base $mark] < 0} {
      lappend faults "[join $mark { }] is protected in $saved_db and not in the base"
    }
  }
  set gates 0
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      if {[$inst isDoNotTouch]} {
        lappend faults "spare flop [$inst getName] is protected, which stops the clock tree builder"
      }
    } else {
      incr gates
      if {![$inst isDoNotTouch]} {
        lappend faults "spare [$inst getName] is not protected"
      }
    }
  }
  set tie_nets 0
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
      incr tie_nets
      if {![$net isDoNotTouch]} {
        lappend faults "tie net [$net getName] is not protected"
      }
    }
  }
  set report [file join $results metal_eco_protect.txt]
  set handle [open $report w]
  puts $handle "# dont_touch marks of $saved_db against the base, written by flow/metal_eco.tcl"
  puts $handle "marks: [llength $saved] in the saved database, [llength $base] in the base"
  puts $handle "spares: $gates gates and ties protected, $flops flops free, $tie_nets tie nets protected"
  foreach fault [lrange $faults 0 49] {
    puts $handle "FAIL: $fault"
  }
  puts $handle "result: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
  close $handle
  puts "metal eco: [llength $saved] dont_touch marks in $saved_db, [llength $base] in the base,\
    $gates spare gates and ties, $tie_nets tie nets, $flops spare flops free"
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "metal eco: $fault"
    }
    fail "[llength $faults] dont_touch marks of $saved_db differ, see $report"
  }
  exit
}

# Read the kit's LEF and the layout as DEF
# The held wires are made special below, which works on a design read from DEF.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_256x256.lef]
if {$step eq "route"} {
  read_def $::env(BASE_DEF)
} else {
  read_def $::env(METAL_DEF)
}
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Count the router's markers in a report
proc violation_count {file} {
  if {![file exists $file]} {
    fail "the router wrote no report $file"
  }
  set handle [open $file]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
  if {$count == 0 && [file size $file] > 0} {
    fail "cannot read the violations in $file"
  }
  return $count
}

# Check the whole layout and save it
# Every wire is checked, held or new, because the new wires were routed against copies of the held ones.
if {$step eq "save"} {

  # Keep the spare gates, their ties and tie nets out of repair, as placement does
  # The spare flops stay free, because a protected flop stops the clock tree builder.
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      incr kept
    }
  }
  set tie_nets 0
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
      set_dont_touch [$net getName]
      incr tie_nets
    }
  }

  # Set the base's other marks, such as those of the clock gates and the memory read buffers
  set marks [read_marks $::env(BASE_MARKS)]
  foreach mark $marks {
    lassign $mark kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      fail "the base protects the $kind $name, which the change removed"
    }
    $object setDoNotTouch 1
  }
  puts "metal eco: $kept spare gates and ties and $tie_nets tie nets kept from repair, [llength $marks] marks of the base set"

  set report [file join $results final_drc.rpt]
  drt::check_drc -output_file $report
  set count [violation_count $report]
  puts "metal eco: $count rule violations in the whole layout"
  if {$count > 0} {
    fail "the patched layout breaks $count rules, see $report"
  }
  set antennas [check_antennas -report_file [file join $results final_antenna.rpt]]
  puts "metal eco: $antennas antenna violations in the whole layout"
  if {$antennas > 0} {
    fail "$antennas nets of the patched layout break the antenna rules"
  }
  write_db [file join $results final.odb]
  write_def [file join $results final.def]
  write_verilog [file join $results final.v]
  puts "metal eco: wrote final.odb, final.def and final.v in $results"
  exit
}

# Record each instance's master, place, orientation and status
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [instance_state]

# Read the patch
set patch $::env(PATCH)
set handle [open $patch]
set lines [split [read $handle] \n]
close $handle
puts "metal eco: patch $patch on $::env(BASE_DEF)"

set aliases [dict create]
set used [dict create]
set changed [dict create]
set new_nets {}
set touched [dict create]
set clock_sinks {}

proc spare_module {name} {
  if {[regexp {^spare_([0-9]{3})_(.+)$} $name -> module role] && $role ne "tie"} {
    return $module
  }
  return ""
}

proc find_instance {word number} {
  global aliases block
  if {[dict exists $aliases $word]} {
    return [dict get $aliases $word]
  }
  set inst [$block findInst $word]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $word"
  }
  return $inst
}

proc find_pin {word number} {
  set cut [string last / $word]
  if {$cut <= 0} {
    fail "line $number: $word is not INSTANCE/PIN"
  }
  set inst [find_instance [string range $word 0 $cut-1] $number]
  set pin [string range $word $cut+1 end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "line $number: [$inst getName] has no signal pin $pin"
  }
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $::used $name]} {
    fail "line $number: $name is a spare cell or tie cell that no use line names"
  }
  return $iterm
}

proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

# Apply the patch line by line
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  switch -- [lindex $words 0] {
    use {
      if {[llength $words] ni {2 4} || ([llength $words] == 4 && [lindex $words 2] ne "as")} {
        fail "line $number: write use SPARE or use SPARE as NAME"
      }
      set name [lindex $words 1]
      set module [spare_module $name]
      set inst [$block findInst $name]
      if {$module eq "" || $inst eq "NULL"} {
        fail "line $number: $name is no spare cell of the layout"
      }
      if {[dict exists $used $name]} {
        fail "line $number: $name is used twice"
      }
      set tie spare_${module}_tie_net
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne $tie)} {
          fail "line $number: $name/[$mterm getName] is not on $tie, so the spare is not free"
        }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
          fail "line $number: $name/[$mterm getName] already drives [$net getName]"
        }
      }
      dict set used $name [list $tie [[$inst getMaster] getName]]
      if {[llength $words] == 4} {
        dict set aliases [lindex $words 3] $inst
      }
    }
    net {
      if {[llength $words] != 2} {
        fail "line $number: write net NAME"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        fail "line $number: net $name exists already"
      }
      odb::dbNet_create $block $name
      lappend new_nets $name
      dict set changed $name 1
    }
    connect {
      if {[llength $words] != 3} {
        fail "line $number: write connect INSTANCE/PIN NET"
      }
      set iterm [find_pin [lindex $words 1] $number]
      set net [$block findNet [lindex $words 2]]
      if {$net eq "NULL"} {
        fail "line $number: no net [lindex $words 2]"
      }
      if {[$net isSpecial]} {
        fail "line $number: [$net getName] is a supply net"
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        fail "line $number: [lindex $words 1] is on [$net getName] already"
      }
      mark_changed $old
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      mark_changed $net
      dict set touched [[$iterm getInst] getName] [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]]
      }
    }
    disconnect {
      if {[llength $words] != 2} {
        fail "line $number: write disconnect INSTANCE/PIN"
      }
      set iterm [find_pin [lindex $words 1] $number]
      if {[$iterm getNet] eq "NULL"} {
        fail "line $number: [lindex $words 1] is not connected"
      }
      mark_changed [$iterm getNet]
      $iterm disconnect
      dict set touched [[$iterm getInst] getName] [$iterm getInst]
    }
    default {
      fail "line $number: unknown command [lindex $words 0]"
    }
  }
}
if {![dict size $used]} {
  fail "the patch uses no spare cell"
}

# Check the patched netlist
# Every input of a touched cell is connected, each changed net has one driver if it has loads,
# and each used spare drives a load and has an input off its tie.
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      fail "$name/[$mterm getName] is left open"
    }
  }
}
set removed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    } else {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    puts "metal eco: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    lappend removed $name
    continue
  }
  if {$drivers > 1} {
    fail "net $name has $drivers drivers"
  }
  if {$loads > 0 && $drivers == 0} {
    fail "net $name has $loads loads and no driver"
  }
  if {$loads == 0} {
    puts "metal eco: net $name drives nothing"
  }
}
dict for {name entry} $used {
  set inst [$block findInst $name]
  set freed 0
  set drives 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$net getName] ne [lindex $entry 0]} {
      incr freed
    }
    if {[$mterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr drives
    }
  }
  if {!$freed || !$drives} {
    fail "spare $name is used, but has no input off its tie or drives no load"
  }
}
foreach sink $clock_sinks {
  puts "metal eco: clock sink [lindex $sink 0] on [lindex $sink 1], an exception to the frozen clock tree"
}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    puts "metal eco: clock net $name is routed again, an exception to the frozen clock tree"
  }
}
set routed [lsort [lmap name [dict keys $changed] {expr {$name in $removed ? [continue] : $name}}]]
puts "metal eco: [dict size $used] spares used, [llength $routed] nets to route, [llength $new_nets] new, [llength $removed] removed"

# Length in microns, via count and metal layers of a net's wire
# A layer counts where a segment or a via's enclosure lies on it, since either is drawn on its mask.
proc wire_figures {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0.00 0 -}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set vias 0
  set levels [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set levels [$layer getRoutingLevel] [$layer getName]
      }
    } else {
      set layer [$shape getTechLayer]
      dict set levels [$layer getRoutingLevel] [$layer getName]
    }
  }
  set layers [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
  return [list [format %.2f [expr {[$wire getLength] / 1000.0}]] $vias [join $layers ,]]
}

# Half the perimeter of the box around a net's pins, in microns
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$width + $height}]]
}

# Drop the wires of the changed nets
set base_figures [dict create]
foreach name $routed {
  set net [$block findNet $name]
  dict set base_figures $name [wire_figures $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other wire as special wiring
# The router then sees each held shape as a fixed obstacle and routes only the changed nets, which
# keep to the tracks around them. Nets without a wire are made special too, so that none is routed.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held with $held_shapes shapes"

# Give each changed net the layers that nets of its span take on the base layout
# Global routing counts every held shape against its track in the gcell, and among the cells the
# held wires fill half to nine tenths of the M2 and M3 tracks and half of M4, while M6 and M7 stand
# nearly empty. Routed on M2 to M7, nets of a few microns therefore climbed to M5, M6 and M7. On
# route-9, 99.7% of the nets whose pins span less than 5 um and 87% of those of 5 to 10 um keep to
# M2 to M4, and 93% of those of 10 to 15 um and 82% of 15 to 20 um to M2 to M5.
set layer_classes [list 10.0 M4 20.0 M5 Inf $top_layer]
set spans [dict create]
set class_of [dict create]
foreach name $routed {
  set span [pin_span [$block findNet $name]]
  dict set spans $name $span
  foreach {limit layer} $layer_classes {
    if {$span < $limit} {
      dict set class_of $name $layer
      break
    }
  }
}

# Route some of the changed nets up to a layer
# The others are special meanwhile, so that the routers leave them alone and take the wires of
# those already routed as fixed.
proc route_nets {names top report} {
  global block routed
  foreach name $routed {
    set net [$block findNet $name]
    if {[lsearch -exact $names $name] >= 0} {
      $net clearSpecial
    } else {
      $net setSpecial
    }
  }
  set start [clock milliseconds]
  set_routing_layers -signal M2-$top -clock M2-$top
  global_route
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $report -verbose 1
  foreach name $routed {
    [$block findNet $name] clearSpecial
  }
  set count [violation_count $report]
  puts [format "metal eco: %d nets routed on M2 to %s in %.1f s, %d violations" [llength $names] $top \
    [expr {([clock milliseconds] - $start) / 1000.0}] $count]
  return $count
}

# Route each class in turn, the shortest nets first
# A class that the router leaves with violations is routed again with the next.
set start [clock milliseconds]
set layers [dict values $layer_classes]
foreach layer $layers {
  set names [lmap name $routed {expr {[dict get $class_of $name] eq $layer ? $name : [continue]}}]
  if {![llength $names]} {
    continue
  }
  set report [file join $results metal_eco_drc_$layer.rpt]
  set count [route_nets $names $layer $report]
  if {$count == 0} {
    continue
  }
  if {$layer eq [lindex $layers end]} {
    fail "routing left $count violations, see $report"
  }
  set next [lindex $layers [lsearch -exact $layers $layer]+1]
  puts "metal eco: $count violations on M2 to $layer, so its [llength $names] nets take M2 to $next"
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set class_of $name $next
  }
}
puts [format "metal eco: routed in %.1f s, %s" [expr {([clock milliseconds] - $start) / 1000.0}] \
  [join [lmap layer $layers {format "%d nets on M2 to %s" [llength [lsearch -all -exact [dict values $class_of] $layer]] $layer}] ", "]]
set antennas [check_antennas -report_file [file join $results metal_eco_antenna.rpt]]
if {$antennas > 0} {
  fail "$antennas routed nets break the antenna rules"
}

# Check that routing kept every cell
set after [instance_state]
if {[dict size $after] != [dict size $before]} {
  fail "routing changed the instance count from [dict size $before] to [dict size $after]"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    fail "routing moved or changed $name"
  }
}

# Shapes of a pin, a via or a wire segment, as layer and box
proc pin_shapes {iterm} {
  lmap pair [$iterm getGeometries] {
    lassign $pair layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

proc port_shapes {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc touches {first second} {
  foreach a $first {
    foreach b $second {
      if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
          && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]} {
        return 1
      }
    }
  }
  return 0
}

# Check each routed net for opens, top layer and floating pieces
# Pins, vias and wire segments are joined where their shapes touch on one layer, and every pin and
# every piece of wire must end in one group.
set summary {}
foreach name $routed {
  set net [$block findNet $name]
  set top_level [[[ord::get_db_tech] findLayer [dict get $class_of $name]] getRoutingLevel]
  set parts {}
  set pins 0
  foreach iterm [$net getITerms] {
    lappend parts [pin_shapes $iterm]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    lappend parts [port_shapes $bterm]
    incr pins
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getRoutingLevel] > $top_level} {
            fail "net $name has a via on [$layer getName]"
          }
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend parts $boxes
      } else {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          fail "net $name has wire on [$layer getName]"
        }
        lappend parts [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  if {$pins > 1 && $wire eq "NULL"} {
    fail "net $name with $pins pins has no wire"
  }

  # Grow one group from the first pin
  set reached [list 0]
  set open {}
  for {set index 1} {$index < [llength $parts]} {incr index} {
    lappend open $index
  }
  for {set at 0} {$at < [llength $reached]} {incr at} {
    set part [lindex $parts [lindex $reached $at]]
    set left {}
    foreach index $open {
      if {[touches $part [lindex $parts $index]]} {
        lappend reached $index
      } else {
        lappend left $index
      }
    }
    set open $left
  }
  if {[llength $open]} {
    fail "net $name is open: [llength $open] of its [llength $parts] pins and wire pieces are not joined to its first pin"
  }
  lappend summary [list $name $pins [dict get $spans $name] [dict get $class_of $name] {*}[dict get $base_figures $name] \
    {*}[wire_figures $net]]
}

# Write the design with the held nets as special wiring
# Only the routed nets are taken from this file, and the rest of the layout comes from the base.
write_def [file join $results metal_eco_routed.def]

# List the change
set list [file join $results metal_eco_changes.tsv]
set handle [open $list w]
puts $handle "# Metal-only change written by flow/metal_eco.tcl from $patch"
puts $handle "# kind\tname\tdetail"
dict for {name entry} $used {
  puts $handle "spare\t$name\t[lindex $entry 1]"
}
foreach entry $summary {
  lassign $entry name pins span top base_length base_vias base_layers length vias layers
  set kind [expr {$name in $new_nets ? "new" : "changed"}]
  puts $handle [format "%s\t%s\t%d pins over %.1f um, routed on M2 to %s; before %s um, %d vias, layers %s;\
    after %s um, %d vias, layers %s" $kind $name $pins $span $top $base_length $base_vias $base_layers \
    $length $vias $layers]
}
foreach name $removed {
  puts $handle "removed\t$name\t-"
}
foreach sink $clock_sinks {
  puts $handle "clock_sink\t[lindex $sink 0]\t[lindex $sink 1]"
}
foreach name $routed {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    puts $handle "clock_net\t$name\trouted again"
  }
}
close $handle
puts [format "metal eco: %-32s %4s %6s %4s   %8s %5s %-18s %8s %5s %-18s" net pins span top \
  before vias layers after vias layers]
foreach entry $summary {
  puts [format "metal eco: %-32s %4d %6.1f %4s   %8.2f %5d %-18s %8.2f %5d %-18s" {*}$entry]
}
puts "metal eco: wrote metal_eco_routed.def and $list"
