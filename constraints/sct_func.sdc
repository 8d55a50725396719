# Matapedia-SCT function mode

# Clocks
# The core_clk period in ps is the variable CORE_PERIOD_PS, a Tcl global or an environment variable:
# 714 for the 1.40 GHz grade and 666 for the 1.50 GHz grade. One layout is judged at both.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "sct_func.sdc: CORE_PERIOD_PS is not set; give the core_clk period in ps (714 or 666)"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "sct_func.sdc: CORE_PERIOD_PS is '$core_period', not a period in ps"
}
set cfg_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# Hold scan_en low, because in function mode every scan flop takes its data input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Replay buffer macros
# Derate the SRAM macros by 10%, because their Liberty view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
# Derate the SRAM macros by 10% late as well, for the same reason.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ADC streams, west edge
set adc_inputs [get_ports {adc0_* adc1_*}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $adc_inputs
set_input_delay {*}$core_outside -min 0 $adc_inputs

# FFT output, east edge
set fft_inputs [get_ports {fft0_ready fft1_ready}]
set fft_outputs [get_ports {fft0_* fft1_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $fft_inputs
set_input_delay {*}$core_outside -min 0 $fft_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $fft_outputs
set_output_delay {*}$core_outside -min 0 $fft_outputs

# Demapper decisions and credits, north edge
# The demapper's budget is top-level wire across the baseband, which a faster clock does not shorten:
# 464 ps each way at either grade (65% of 714 ps, 69.7% of 666 ps).
set dm_budget [expr {max(464.0, 0.65 * $core_period)}]
set dm_inputs [get_ports {dm0_* dm1_*} -filter "direction == input"]
set dm_outputs [get_ports {dm0_credit dm1_credit}]
set_input_delay {*}$core_outside -max $dm_budget $dm_inputs
set_input_delay {*}$core_outside -min 0 $dm_inputs
set_output_delay {*}$core_outside -max $dm_budget $dm_outputs
set_output_delay {*}$core_outside -min 0 $dm_outputs

# Register port, south edge
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan, south edge
# Chains 0 to 14 run on core_clk and chain 15 on cfg_clk
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Reset ports
# Bound core_rst_n to one core_clk period, because it is asserted asynchronously and only its reset synchronizer reads it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Drop the hold check of core_rst_n, because it has no clock outside the block.
set_false_path -hold -from [get_ports core_rst_n]
# Bound cfg_rst_n to one cfg_clk period, because it is asserted asynchronously and only its reset synchronizer reads it.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# Drop the hold check of cfg_rst_n, because it has no clock outside the block.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between cfg_clk and core_clk
# Bound the register port's request, address and write data to one core_clk period, because a two-flop synchronizer or the synchronized request qualifies each of them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Drop the hold checks into core_clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Bound the acknowledge, read data and core reset status to one core_clk period, because a two-flop synchronizer or the synchronized acknowledge qualifies each of them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Drop the hold checks into cfg_clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
