# Constraints of a routed level for hand-off

foreach lib $::env(CONSTRAINTS_LIBS) {
    read_liberty $lib
}
read_db $::env(CONSTRAINTS_DB)
read_spef $::env(CONSTRAINTS_SPEF)

# Read the mode's constraints on the built tree and write them out resolved,
# so that the hand-off copy needs none of the project's helper procedures
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp $::env(CONSTRAINTS_OUT)
puts "constraints: [file tail $::env(CONSTRAINTS_OUT)] written"
