# ------------------------------------------------------------------
# mode_sdc.tcl      Signed-off constraints of one mode, self-contained
# ------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode SDC sources the helper that sets the port budgets against the
# mean clock arrival. Behind the tree it resolves each budget to a
# register's clock pin, which write_sdc then names, so the written file
# no longer needs the helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
