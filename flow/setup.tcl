# Layout setup

set platform [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Corners
define_corners slow fast

# Read the Liberty of both corners
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    set flavor [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner [file join $platform lib NLDM asap7sc7p5t_[format $group $flavor $tag]]
    }
  }

  # The memory has a typical view only, so both corners take it and the constraints derate it.
  read_liberty -corner $corner [file join $platform lib NLDM fakeram7_256x256.lib]
}

# Read the saved design of the stage before, or the kit's LEF
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $platform lef fakeram7_256x256.lef]
}

# Wire parasitics
source [file join $platform setRC.tcl]

# Estimate clock wires on M5, which the tree uses, instead of the kit's mixed figure.
set_wire_rc -clock -layer M5

# Port budget reference
# The router does not count the memories as macros, so the helper that the constraints source
# would take their clock pins into the registers' mean arrival, and pick a memory pin as the
# reference. Sign-off leaves them out. Each time the helper is read, its sink list is filtered
# the same way before the constraints ask for an arrival.
proc ::port_reference_filter {args} {
  if {[info procs ::clock_arrival::sinks] eq "" || [string match "*registers only*" [info body ::clock_arrival::sinks]]} {
    return
  }
  catch {rename ::clock_arrival::all_sinks {}}
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    # registers only
    set kept {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
          dict set kept $corner $pin $time
        }
      }
    }
    return $kept
  }
}
trace add execution source leave ::port_reference_filter
