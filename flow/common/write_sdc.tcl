# The mode's constraints as the routed tile reads them, with the port budgets fixed to their reference registers.
foreach lib $env(HANDOFF_LIBS) { read_liberty $lib }
read_db $env(HANDOFF_ODB)
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
write_sdc -no_timestamp $env(HANDOFF_OUT)
