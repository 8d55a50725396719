# Matapedia-SCT synthesis

# Arguments from make
lassign $argv threads result_dir report_dir
set rtl_files [lrange $argv 3 end]
set_thread_count $threads

# Slow-corner libraries
# Read LVT and RVT only, so that every SLVT cell comes from the router's repair and the share stays well under its cap.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macro last, because the first library sets the units.
read_liberty $lib_dir/fakeram7_256x256.lib

# Bar DFFHQx4, which has no scan twin, and the scan flops, which the layout swaps in.
set_dont_use {*x1p* *xp* DFFHQx4* SDF*}

# Layout estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Sources
read_rtl -top sct {*}$rtl_files

# Write the reference before the build, because it reads the sources again.
write_reference -findings $result_dir/synth_reference.found $result_dir/synth_reference.v

# Registers as written
# Keep constant and equal registers and their polarity, so that the layout and the RTL pair register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff constraints/sct_func.sdc

# Port budgets count from the mean clock arrival at the registers, so give the clocks no tree depth of their own.
# Without this the estimate moves every input earlier and every output later by the whole tree.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort high -stages $result_dir/synth_stages

# Netlist
write_netlist $result_dir/synth.v

# Reports
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_check_types > $report_dir/electrical.txt
report_memories > $report_dir/memories.txt
report_self_check > $report_dir/self_check.txt
