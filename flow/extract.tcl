# Extraction of a routed DEF
# Run by the open OpenROAD build, not the router, because the router's extractor splits each
# wire into pieces of at most 50 ohms with its load spread along it, while sign-off's keeps a
# straight wire as one resistor with its load at the ends. On long wires that read one memory
# output net at 135 ps where sign-off reads 250 ps (see tools/README.rst).

set platform [file join $::env(FLOW_HOME) platforms asap7]

# Read the kit's LEF and the layout
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_256x256.lef]
read_def $::env(EXTRACT_DEF)

# Set the cut resistances of the kit's RC settings, which its LEF lacks
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 extract
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DEF)] extracted to $::env(EXTRACT_SPEF)"
