# ------------------------------------------------------------------------------
# flow.sdc    Top level constraints as layout sees them
# ------------------------------------------------------------------------------

source $::env(FDB_ROOT)/constraints/fdb.func.sdc

# Layout leaves the shift enable and the scan inputs free, so that shift
# paths get hold repair and these nets get buffers (repair leaves a net under
# case analysis unbuffered); sign-off's modes hold them.
unset_case_analysis [get_ports {scan_en scan_in*}]
