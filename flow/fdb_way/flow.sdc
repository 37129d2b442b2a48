# ------------------------------------------------------------------------------
# flow.sdc    Way partition constraints as layout sees them
# ------------------------------------------------------------------------------

source $::env(FDB_ROOT)/constraints/fdb_way.func.sdc
source $::env(FDB_ROOT)/constraints/outline-$::env(FDB_OUTLINE)/fdb_way.sdc

# Layout leaves the shift enable free, so that shift paths get hold repair
# and scan_en gets its buffer tree; sign-off's modes hold it.
unset_case_analysis [get_ports scan_en]
