# Clock tree on extraction-based wires

# The placement estimate priced the derivative top's trunk down the middle
# channel 0.3 ns slower than it routes, so the tree built for it sent the
# south strip 0.3 ns early. Estimates from the extraction rules match the
# routed trunk.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
