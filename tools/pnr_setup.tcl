# Router setup hook

# Estimate wires from the extraction rules
# Without them the router prices every estimated wire by the kit's signal figure (32 ohm/um), while
# it routes the long clock wires to the memories on M6 and M7 (about 14 ohm/um). That put the
# north row's macro clock pins 65 to 100 ps later than the extracted routes on release 1.1.
set_extraction_rules_file [file join $platform rcx_patterns.rules]
