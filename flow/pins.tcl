# Port placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {$die_top / 2.0}]

# Find the macro rows
set north_bottom $die_top
set south_top 0.0
set row_east 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_east [expr {max($row_east, [ord::dbu_to_microns [$box xMax]])}]
  if {[ord::dbu_to_microns [$box yMin]] > $die_middle} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set band_middle [expr {($north_bottom + $south_top) / 2.0}]
puts [format "pins: band from y %.3f to %.3f, macro rows end at x %.3f" $south_top $north_bottom $row_east]

# Ports of a bus by bit, or a single port
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $pattern} {
      lappend found [list $bit $name]
    }
  }
  if {$found eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spread ports in order from one point of an edge towards another, on the layer's tracks.
# Each port gets an equal share of the span, rounded down to whole tracks of 48 nm.
proc place_ports {names edge from to} {
  global die_right die_top
  set count [llength $names]
  set span [expr {$to - $from}]
  set pitch [expr {floor(abs($span) / $count / 0.048) * 0.048}]
  if {$pitch < 0.144} {
    error "pins: $count ports do not fit between $from and $to on the $edge edge"
  }
  set step [expr {$span < 0 ? -$pitch : $pitch}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.12 $track] -pin_size {0.24 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - 0.12}] $track] -pin_size {0.24 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.12] -pin_size {0.024 0.24} }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_top - 0.12}]] -pin_size {0.024 0.24} }
    }
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d ports on the %s edge from %.3f at a pitch of %.3f um" $count $edge $from $pitch]
}

# ADC streams on the west edge
# Each chain's ports run outward from the middle of the band, chain 0 towards its north row.
set margin 2.0
foreach chain {0 1} towards [list [expr {$north_bottom - $margin}] [expr {$south_top + $margin}]] {
  set names [concat [ports adc${chain}_valid] [ports adc${chain}_start] [ports adc${chain}_i] [ports adc${chain}_q]]
  place_ports $names west $band_middle $towards
}

# FFT output on the east edge, lane by lane
foreach chain {0 1} towards [list [expr {$north_bottom - $margin}] [expr {$south_top + $margin}]] {
  set names [concat [ports fft${chain}_valid] [ports fft${chain}_ready] [ports fft${chain}_first] [ports fft${chain}_replay]]
  set in_phase [ports fft${chain}_i]
  set quadrature [ports fft${chain}_q]
  for {set low 0} {$low < [llength $in_phase]} {incr low 16} {
    set high [expr {$low + 15}]
    set names [concat $names [lrange $in_phase $low $high] [lrange $quadrature $low $high]]
  }
  place_ports $names east $band_middle $towards
}

# Demapper decisions on the north edge, east of the north row
set names {}
foreach stream {0 1} {
  foreach port {valid last replay streams tone d_i d_q y_i y_q credit} {
    set names [concat $names [ports dm${stream}_$port]]
  }
}
place_ports $names north [expr {$row_east + $margin}] [expr {$die_right - $margin}]

# Clocks, resets, scan and register port on the south edge, east of the south row
# The core clock stands nearest the middle of the block, where its tree starts.
set names [concat [ports core_clk] [ports core_rst_n] [ports scan_en]]
foreach scan_in [ports scan_in] scan_out [ports scan_out] {
  lappend names $scan_in $scan_out
}
foreach port {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata} {
  set names [concat $names [ports $port]]
}
place_ports $names south [expr {$row_east + $margin}] [expr {$die_right - $margin}]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports left unplaced"
}

write_db [file join $results pins.odb]
