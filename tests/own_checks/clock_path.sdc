# Clock-path slew limit for the own checks' test figures

set_max_transition -clock_path 60 [all_clocks]
