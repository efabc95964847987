# The project's SDC takes its port budgets from sign-off's mean clock
# arrival procedure, which integrators do not have. The hand-off SDC is written
# after that procedure has run on the final database, so that it holds plain
# commands only.
read_db $::env(HANDOFF_SDC_ODB)
foreach lib $::env(HANDOFF_SDC_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp $::env(HANDOFF_SDC_FILE)
