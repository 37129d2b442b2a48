# ------------------------------------------------------------------------------
# fdb_way.shift.sdc    Way partition, scan shift mode constraints
# ------------------------------------------------------------------------------

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clock clk
# ==============================================================================

set period 5000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's clock slew limit holds inside the partition too, the SRAM clock
# gates' outputs included.
set_max_transition -clock_path 80 [get_clocks clk]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ==============================================================================
# Boundary
# ==============================================================================

if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ==============================================================================
# Scan ports (clk)
# ==============================================================================

# Shift enable is held at the scan flops' SE pins, not at the port. With the
# kit's Liberty, OpenSTA passes no clock edge through a gate whose SE is held
# at 1, so the gates' SE pins stay free and the SRAMs keep their clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -max 2500 $scan_inputs
set_input_delay  {*}$outside -min 25   $scan_inputs
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]

# ==============================================================================
# Functional ports at their functional budgets (clk)
# ==============================================================================

set request_ports [get_ports {cmd_* csr_req csr_we csr_addr* csr_wdata* way_id*}]
set_input_delay {*}$outside -max 330 $request_ports
set_input_delay {*}$outside -min 25  $request_ports

set response_ports [get_ports {rsp_* csr_ack csr_rdata* init_done}]
set_output_delay {*}$outside -max 350 $response_ports
set_output_delay {*}$outside -min 0   $response_ports

set_input_delay  {*}$outside -max 250 [get_ports ft_in*]
set_input_delay  {*}$outside -min 25  [get_ports ft_in*]
set_output_delay {*}$outside -max 243 [get_ports ft_out*]
set_output_delay {*}$outside -min 0   [get_ports ft_out*]

# ==============================================================================
# Reset
# ==============================================================================

# rst_n only asserts the reset synchronizer, which releases its own reset on
# clk, so the port is bounded to one cycle and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
