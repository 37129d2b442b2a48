# ------------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of one level
# ------------------------------------------------------------------------------

# Settings come from the environment that tools.mk exports.
set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)

file mkdir $reports

# ==============================================================================
# Libraries
# ==============================================================================

# Slow corner only; the macros' views come last since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ==============================================================================
# Design rules
# ==============================================================================

# Registers keep their names and polarity so that layout and the equivalence
# check pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The count of cells per unit needs the units' boundaries
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all -across
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==============================================================================
# Build
# ==============================================================================

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
