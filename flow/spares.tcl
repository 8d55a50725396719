# Spare cell modules

# Read the module's cells
set spare_roles {}
set handle [open [file join [file dirname [info script]] spare_module.tsv]]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] role master_name
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name for $role"
  }
  lappend spare_roles $role $master_name
}
close $handle
if {![dict exists $spare_roles tie]} {
  error "spares: the module has no tie cell"
}

# Lay a staggered grid over the band and the east column
# Even lines take n points at the middles of n equal steps, odd lines n + 1 points on the step
# edges, kept 3 um inside the area. The pitches give every row point a module within about
# 17 um, and the east column, which holds the control logic, twice the band's density.
proc spare_lattice {left bottom right top pitch_x pitch_y} {
  set points {}
  set steps_x [expr {max(1, round(($right - $left) / $pitch_x))}]
  set steps_y [expr {max(1, round(($top - $bottom) / $pitch_y))}]
  set step_x [expr {($right - $left) / double($steps_x)}]
  set step_y [expr {($top - $bottom) / double($steps_y)}]
  for {set line 0} {$line < $steps_y} {incr line} {
    set y [expr {$bottom + ($line + 0.5) * $step_y}]
    if {$line % 2 == 0} {
      for {set i 0} {$i < $steps_x} {incr i} {
        lappend points [list [expr {$left + ($i + 0.5) * $step_x}] $y]
      }
    } else {
      for {set i 0} {$i <= $steps_x} {incr i} {
        lappend points [list [expr {min(max($left + $i * $step_x, $left + 3.0), $right - 3.0)}] $y]
      }
    }
  }
  return $points
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_length 309.2
set macro_height 84.0
set band_points [spare_lattice $core_left [expr {$core_bottom + $macro_height}] [expr {$core_left + $row_length}] \
  [expr {$core_top - $macro_height}] 32.0 19.5]
set column_points [spare_lattice [expr {$core_left + $row_length}] $core_bottom $core_right $core_top 20.0 15.0]

# Keep the points that fall on a row
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set spare_points {}
foreach point [concat $band_points $column_points] {
  lassign $point x y
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  foreach box $rows {
    if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
      lappend spare_points $point
      break
    }
  }
}
puts "spares: [llength $spare_points] modules, [llength $band_points] grid points in the band and\
  [llength $column_points] in the east column"

# Build each module around its point
# The cells stand in two lines of about 5 um, which the legaliser then puts on rows. Every input
# hangs on the module's own tie cell, so that a metal change on one module touches no other.
set row_height 0.27
set module_index 0
foreach point $spare_points {
  lassign $point x y
  set prefix [format "spare_%03d" $module_index]
  set cells {}
  dict for {role master_name} $spare_roles {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    lappend cells $inst
  }
  set widths [lmap inst $cells {ord::dbu_to_microns [[$inst getMaster] getWidth]}]
  set half [expr {[tcl::mathop::+ {*}$widths] / 2.0}]
  set cursor 0.0
  set line 0
  foreach inst $cells width $widths {
    if {$line == 0 && $cursor + $width > $half} {
      set line 1
      set cursor 0.0
    }
    set cell_x [expr {$x - $half / 2.0 + $cursor}]
    set cell_y [expr {$y + ($line - 1) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $cell_y]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }

  set tie [$block findInst "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
  [$tie findITerm L] connect $tie_net
  foreach inst $cells {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  incr module_index
}
global_connect

# Keep the spare gates, their ties and tie nets out of repair
# The spare flops stay free, because a protected flop stops the clock tree builder. Repair never
# removes a flip-flop.
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    set_dont_touch [$net getName]
  }
}
puts "spares: $module_index modules, [expr {$module_index * ([dict size $spare_roles] - 1)}] spares,\
  $kept gates and ties kept from repair"
