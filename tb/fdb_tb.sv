// ----------------------------------------------------------------------------
// fdb_tb.sv    Self-checking top-level testbench of the table
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdb_tb;

  fdb_tb_if     ports ();
  fdb_tb_tests  env;

  logic [16:0]  sa_result;
  logic [16:0]  da_result;
  logic         learn_ready;
  logic [575:0] bm_wr_out;
  logic         rp_ack;
  logic         rp_err;
  logic [31:0]  rp_rdata;
  logic [8:0]   scan_out;

  fdb dut (
    .clk         (ports.clk),
    .reg_clk     (ports.reg_clk),
    .rst_n       (ports.rst_n),
    .reg_rst_n   (ports.reg_rst_n),
    .sa_valid    (ports.sa_valid),
    .sa_key      (ports.sa_key),
    .sa_result   (sa_result),
    .da_valid    (ports.da_valid),
    .da_key      (ports.da_key),
    .da_result   (da_result),
    .learn_valid (ports.learn_valid),
    .learn_key   (ports.learn_key),
    .learn_dest  (ports.learn_dest),
    .learn_attr  (ports.learn_attr),
    .learn_ready (learn_ready),
    .bm_wr_in    (ports.bm_wr_in),
    .bm_wr_out   (bm_wr_out),
    .rp_req      (ports.rp_req),
    .rp_we       (ports.rp_we),
    .rp_addr     (ports.rp_addr),
    .rp_wdata    (ports.rp_wdata),
    .rp_ack      (rp_ack),
    .rp_err      (rp_err),
    .rp_rdata    (rp_rdata),
    .scan_en     (ports.scan_en),
    .scan_in     (ports.scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.714;
  real reg_period_ns = 5.0;

  // Runs that use the register port only to set up and read back may halve
  // reg_clk (+reg_period_ns=2.5): every crossing of the port is a level
  // through a two-flop synchronizer, so only the port's latency changes. The
  // reset runs keep the datasheet's 5 ns.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    fork
      forever #(period_ns / 2.0) ports.clk = ~ports.clk;
      // An odd number of picoseconds between the clocks' rising edges keeps
      // them apart for good, so that a run does not hang on the order in
      // which the simulator takes two edges of one instant
      begin
        #(1.112);
        forever #(reg_period_ns / 2.0) ports.reg_clk = ~ports.reg_clk;
      end
    join_none
  end

  // ==========================================================================
  // Checkers and drivers
  // ==========================================================================

  // The outputs reach the bench through plain copies: Verilator loops on a
  // virtual interface member that a continuous assignment drives.
  always @(sa_result or da_result or learn_ready or bm_wr_out or rp_ack or rp_err or rp_rdata)
    if (env != null) copy_outputs();

  function automatic void copy_outputs();
    env.sa_result   = sa_result;
    env.da_result   = da_result;
    env.learn_ready = learn_ready;
    env.bm_wr_out   = bm_wr_out;
    env.rp_ack      = rp_ack;
    env.rp_err      = rp_err;
    env.rp_rdata    = rp_rdata;
  endfunction

  // Outputs are read before the edge updates them; inputs for the next edge
  // are applied after it
  always @(posedge ports.clk)
    if (env != null) begin
      env.on_clk();
      ports.sa_valid    <= env.nx_sa_valid;
      ports.sa_key      <= env.nx_sa_key;
      ports.da_valid    <= env.nx_da_valid;
      ports.da_key      <= env.nx_da_key;
      ports.learn_valid <= env.nx_learn_valid;
      ports.learn_key   <= env.nx_learn_key;
      ports.learn_dest  <= env.nx_learn_dest;
      ports.learn_attr  <= env.nx_learn_attr;
      ports.bm_wr_in    <= env.nx_bus;
      -> env.clk_tick;
    end

  always @(posedge learn_ready)
    if (env != null && env.on_ready_rise()) begin
      ports.sa_valid <= 1'b1;
      ports.da_valid <= 1'b1;
      ports.sa_key   <= env.nx_sa_key;
      ports.da_key   <= env.nx_da_key;
    end

  always @(negedge ports.rst_n)
    if (env != null) env.on_rst_fall();

  always @(posedge ports.reg_clk)
    if (env != null) begin
      env.on_reg_clk();
      -> env.reg_tick;
    end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    string name = "";
    if (!$value$plusargs("test=%s", name)) name = "";
    env = new(ports);
    copy_outputs();
    env.period_ns = period_ns;
    env.run(name);
  end

endmodule
