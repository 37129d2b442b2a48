# ------------------------------------------------------------------------------
# fdb.shift.sdc    Top level, scan shift mode constraints
# ------------------------------------------------------------------------------

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

set period     5000
set reg_period 5000

create_clock -name clk     -period $period     [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

set_max_transition -clock_path 80 [get_clocks {clk reg_clk}]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Mode
# ==============================================================================

# Shift enable is held at the scan flops' SE pins, not at the port. With the
# kit's Liberty, OpenSTA passes no clock edge through a gate whose SE is held
# at 1, so the gates' SE pins stay free and the gated flops keep their clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# A partition's scan_en reaches its own scan flops' SE, held here like the
# top's, and its SRAM gates, which its own shift mode times from that port.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name == fdb_way"] -filter "name == scan_en"]

# Both resets held inactive while shifting.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ==============================================================================
# Boundary
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside      [at_mean_arrival clk]
set host_outside [at_mean_arrival reg_clk]

# ==============================================================================
# Lookup lanes and learn port (clk)
# ==============================================================================

set ingress_inputs  [get_ports {sa_valid sa_key* da_valid da_key* learn_valid learn_key* learn_dest* learn_attr*}]
set ingress_outputs [get_ports {sa_result* da_result* learn_ready}]

set_input_delay  {*}$outside -max 290 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 320 $ingress_outputs
set_output_delay {*}$outside -min 0   $ingress_outputs

# ==============================================================================
# Through-bus (clk)
# ==============================================================================

set_input_delay  {*}$outside -max 250 [get_ports bm_wr_in*]
set_input_delay  {*}$outside -min 0   [get_ports bm_wr_in*]
set_output_delay {*}$outside -max 250 [get_ports bm_wr_out*]
set_output_delay {*}$outside -min 0   [get_ports bm_wr_out*]

# ==============================================================================
# Scan ports (clk, chain 8 on reg_clk)
# ==============================================================================

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$outside -max 2500 $core_scan_in
set_input_delay  {*}$outside -min 0    $core_scan_in
set_input_delay  {*}$outside -max 2500 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_output_delay {*}$outside -max 2500 $core_scan_out
set_output_delay {*}$outside -min 0    $core_scan_out

set_input_delay  {*}$host_outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay  {*}$host_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$host_outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$host_outside -min 0    [get_ports {scan_out[8]}]

# ==============================================================================
# Register port (reg_clk)
# ==============================================================================

set host_inputs  [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set host_outputs [get_ports {rp_ack rp_err rp_rdata*}]

set_input_delay  {*}$host_outside -max 2500 $host_inputs
set_input_delay  {*}$host_outside -min 0    $host_inputs
set_output_delay {*}$host_outside -max 2500 $host_outputs
set_output_delay {*}$host_outside -min 0    $host_outputs

# ==============================================================================
# Crossings between clk and reg_clk
# ==============================================================================

# The request level enters the core through a two-flop synchronizer. Its wire
# is bounded to one core cycle and has no hold check, because the clocks are
# asynchronous.
set_max_delay $period -ignore_clock_latency -to [get_pins {u_regport.u_req_sync.stage*/D}]
set_false_path -hold -to [get_pins {u_regport.u_req_sync.stage*/D}]

# The acknowledge, busy and ready levels enter the host side through two-flop
# synchronizers, bounded and without hold as above.
set host_syncs [get_pins {u_regport.u_ack_sync.stage*/D u_regport.u_busy_sync.stage*/D u_regport.u_ready_sync.stage*/D}]
set_max_delay $period -ignore_clock_latency -to $host_syncs
set_false_path -hold -to $host_syncs

# The held request (write, address, data) is stable from before the request
# level rises until the acknowledge is seen, and the core samples it only
# after the request has passed its synchronizer. Its wires are bounded to one
# core cycle, less than the synchronizer's two, and have no hold check.
set held_request [get_cells {u_regport.hold_we* u_regport.hold_addr* u_regport.hold_wdata*}]
set_max_delay $period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The read data and error are stable from before the acknowledge level rises
# until the request falls, and the host samples them only after the
# acknowledge has passed its synchronizer. Bounded and without hold as above.
set held_response [get_cells {u_regport.core_rdata* u_regport.core_err*}]
set_max_delay $period -ignore_clock_latency -from $held_response -to [get_clocks reg_clk]
set_false_path -hold -from $held_response -to [get_clocks reg_clk]
