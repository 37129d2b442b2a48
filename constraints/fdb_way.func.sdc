# ------------------------------------------------------------------------------
# fdb_way.func.sdc    Way partition, functional mode constraints
# ------------------------------------------------------------------------------

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clock clk
# ==============================================================================

set period 714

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

# The partition's views are written without the driver, because the timing
# model would count its delay into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ==============================================================================
# Lane, write, CSR and scan ports (clk)
# ==============================================================================

# Inputs come from the top's broadcast register (or the CSR register) of the
# partition's column: clock to output 55, about 100 um of buffered spine wire
# to the pin 150, tree offset between the two levels 50, margin 75.
set request_ports [get_ports {cmd_* csr_req csr_we csr_addr* csr_wdata* way_id* scan_in}]
set_input_delay {*}$outside -max 330 $request_ports
set_input_delay {*}$outside -min 25  $request_ports

# Outputs go straight to the top's return register: about 100 um of spine
# wire 150, its setup 30, tree offset 50, margin 120.
set response_ports [get_ports {rsp_* csr_ack csr_rdata* init_done scan_out}]
set_output_delay {*}$outside -max 350 $response_ports
set_output_delay {*}$outside -min 0   $response_ports

# Held low in functional mode (the shift mode holds it high).
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max 330 [get_ports scan_en]
set_input_delay {*}$outside -min 25  [get_ports scan_en]

# ==============================================================================
# Through-bus feedthrough (clk)
# ==============================================================================

# The through-bus runs from one station register to the next across the
# partition. Each end segment is 250 and 243 of the cycle, which leaves the
# feedthrough 714 - 21 - 250 - 243 = 200 from ft_in to ft_out.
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
