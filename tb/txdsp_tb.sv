// ============================================================================
// txdsp_tb.sv  Self-checking top-level testbench of txdsp
// ============================================================================

`timescale 1ns/1ps

`include "txdsp_tb_pkg.sv"

module txdsp_tb;

  import txdsp_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         tx_clk         = 1'b0;
  logic         link_clk       = 1'b0;
  logic         tx_rst_n       = 1'b0;
  logic         link_rst_n     = 1'b0;
  logic [95:0]  pcs_sym        = '0;
  logic         pcs_valid      = 1'b0;
  logic [383:0] dac_code;
  logic [31:0]  link_in_data   = '0;
  logic         link_in_valid  = 1'b0;
  logic         link_in_ready;
  logic [31:0]  link_out_data;
  logic         link_out_valid;
  logic         link_out_ready = 1'b1;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_out;

  txdsp dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .pcs_sym        (pcs_sym),
    .pcs_valid      (pcs_valid),
    .dac_code       (dac_code),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The transmit half period is rounded to even picoseconds and the link
  // clock runs on odd ones, so edges of the two clocks never coincide.
  real tx_period_ns = 0.9033;
  real tx_half_ns   = 0.452;

  initial begin
    if (!$value$plusargs("period_ns=%f", tx_period_ns))
      tx_period_ns = 0.9033;
    tx_half_ns = 2.0 * $rtoi(tx_period_ns * 1000.0 / 4.0 + 0.5) / 1000.0;
    bench::tx_period_ns = tx_period_ns;
    bench::tx_clock_ns  = 2.0 * tx_half_ns;
    forever begin
      #(tx_half_ns);
      tx_clk = ~tx_clk;
      if (tx_clk) begin
        bench::tx_cycle++;
        bench::tx_rise_ns = $realtime;
      end
    end
  end

  initial begin
    #(LINK_PHASE_NS);
    forever begin
      link_clk = ~link_clk;
      #(LINK_HALF_NS);
    end
  end

  // ==========================================================================
  // Stimulus and sampling away from the rising edges
  // ==========================================================================

  always @(negedge tx_clk) begin
    bench::tx_step(dac_code);
    pcs_sym    = bench::pcs_symbols_pin;
    pcs_valid  = bench::pcs_valid_pin;
    tx_rst_n   = bench::tx_reset_pin;
    link_rst_n = bench::link_reset_pin;
    scan_mode  = bench::scan_mode_pin;
    -> bench::tx_tick;
  end

  // Reset falls placed between clock edges by the phase sweeps
  always @(bench::reset_drive) begin
    tx_rst_n   = bench::tx_reset_pin;
    link_rst_n = bench::link_reset_pin;
  end

  always @(negedge link_clk) begin
    bench::link_step(link_in_ready, link_out_valid, link_out_data);
    link_in_valid  = bench::in_valid_pin;
    link_in_data   = bench::in_data_pin;
    link_out_ready = bench::out_ready_pin;
    -> bench::link_tick;
  end

  // Read ahead of the design's flops, at the edge itself
  always @(posedge link_clk) begin
    bench::reset_pin_monitor(link_rst_n, link_in_ready, link_out_valid, link_out_ready, link_out_data);
    bench::link_cycle++;
    bench::link_rise_ns = $realtime;
    bench::link_edge();
  end

  // ==========================================================================
  // Run and watchdog
  // ==========================================================================

  initial begin
    string name;
    bench::init();
    if (!$value$plusargs("test=%s", name))
      name = "";
    fork
      bench::traffic_loop();
    join_none
    bench::run(name);
  end

  // Each test of a run has its own limit, counted from its start
  initial begin
    real remaining;
    remaining = WATCHDOG_NS;
    while (remaining >= 1.0) begin
      #(remaining);
      remaining = bench::test_start_ns + WATCHDOG_NS - $realtime;
    end
    bench::abort($sformatf("watchdog: test %s did not finish", bench::test_name));
  end

endmodule
