# Matapedia-SCT function mode for timing views

# Function mode without driving cells
# Drop set_driving_cell, because write_timing_model would add the driver's delay to every arc of the view.
set views_handle [open [file join [file dirname [info script]] sct_func.sdc]]
set views_lines [split [read $views_handle] \n]
close $views_handle
set views_kept [lsearch -all -inline -not -regexp $views_lines {^\s*set_driving_cell\s}]
if {[llength $views_kept] == [llength $views_lines]} {
  error "sct_views.sdc: sct_func.sdc has no set_driving_cell line to drop"
}
eval [join $views_kept \n]
