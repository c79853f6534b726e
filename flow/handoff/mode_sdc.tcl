# Constraints of one mode, resolved against the routed level so that they stand alone

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival at the registers, which the constraints find
# on the built trees and write as a reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
