# ------------------------------------------------------------------------------
# flow.sdc    Top level constraints as layout sees them
# ------------------------------------------------------------------------------

source $::env(FDB_ROOT)/constraints/fdb.func.sdc

# Layout leaves the shift enable and the scan inputs free, so that shift
# paths get hold repair and these nets get buffers (repair leaves a net under
# case analysis unbuffered); sign-off's modes hold them.
unset_case_analysis [get_ports {scan_en scan_in*}]

# Shift mode times scan_en to the clock gates' test enables at 5 ns with the
# scan ports' 2,500 ps budget, which leaves about 2.4 ns from the port. Layout
# times func alone, where scan_en has no budget, so these paths are held to
# 2 ns here and repair buffers them as a timed net; left untimed, scan_en was
# buffered in a chain that missed shift setup by 17 ps (layout run 37).
set_max_delay 2000 -from [get_ports scan_en] \
  -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
