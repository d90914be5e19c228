# Constraints of one level and mode with every budget resolved, for chip integration

foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

# The extraction is read before the constraints, so that the clock arrivals that place the port
# budgets are those of the routed wires, as sign-off sees them.
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the mean clock arrival of the built tree, so each written delay names
# the register clock pin nearest that mean as its reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc $::env(HANDOFF_OUT)
