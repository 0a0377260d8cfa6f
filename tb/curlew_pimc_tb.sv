// Curlew-PIMC testbench

`timescale 1ns / 1ps

module curlew_pimc_tb;

  `include "tests/cases/cases.svh"

  localparam int MEM_TAPS = 1;

  // Design latency from the Tx tap to the subtractor, in clk_core cycles. The
  // Rx beat sampled at a clk_quarter edge is cancelled with the half-band output
  // centred on the Tx sample taken LATENCY cycles earlier.
  localparam int LATENCY = 30;

  logic clk_core;
  logic hclk;
  logic rst_n = 0;
  logic hresetn = 0;
  logic align_pulse = 0;
  logic [1:0] clk_phase;
  logic [263:0] dl_in = '0;
  logic [263:0] dl_out;
  logic [63:0] tx_tdata = '0;
  logic tx_tvalid = 0;
  logic tx_tready;
  logic [63:0] rx_in_data = '0;
  logic rx_in_valid = 0;
  logic [63:0] rx_out_data;
  logic rx_out_valid;
  logic [63:0] dec_data = '0;
  logic dec_valid = 0;
  logic dec_ready;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  curlew_pimc dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_n(rst_n),
    .align_pulse(align_pulse),
    .clk_phase(clk_phase),
    .dl_in(dl_in),
    .dl_out(dl_out),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .rx_in_data(rx_in_data),
    .rx_in_valid(rx_in_valid),
    .rx_out_data(rx_out_data),
    .rx_out_valid(rx_out_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hresetn(hresetn),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "tb/curlew_pimc_arith.svh"
  `include "tb/curlew_pimc_ahb.svh"
  `include "tb/curlew_pimc_env.svh"
  `include "tb/curlew_pimc_clip.svh"
  `include "tb/curlew_pimc_steps.svh"
  `include "tb/curlew_pimc_tests.svh"

  // Watchdog in simulated time, about twice the longest test
  real limit_us = 800.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    test_random_state = ~random_state;
    build_quarter_wave();
    for (int i = 0; i < COEF_COUNT; i++) begin
      coef_reg[i] = 0;
      coef_sets[SET_SHADOW][i] = 0;
      coef_sets[SET_CHANNEL][i] = 0;
    end
    for (int i = 0; i < TIME_RING; i++)
      half_at_core[i] = -1;
    for (int i = 0; i < HALF_RING; i++)
      half_tag[i] = -1;
    for (int i = 0; i < BEAT_RING; i++)
      beat_tag[i] = -1;
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    if (CASE_MEM_TAPS != MEM_TAPS)
      fail($sformatf("bench: the case files are made for MEM_TAPS = %0d, the bench for %0d", CASE_MEM_TAPS, MEM_TAPS));
    if (LATENCY % 2 != 0)
      fail($sformatf("bench: a latency of %0d clk_core cycles cannot join a clk_half edge to a clk_quarter edge",
                     LATENCY));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        $display("BENCH FAIL");
        $finish;
      end
      begin
        case (test_name)
          "workload": test_workload();
          "latency": test_latency();
          "datapath": test_datapath();
          "adapt": test_adapt();
          "timeout": test_timeout();
          "stale": test_stale();
          "ahb": test_ahb();
          "resets": test_resets();
          "align": test_align();
          "decode": test_decode();
          "clip": test_clip();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_core(8);
        note($sformatf("%0d clipping output beats seen, %0d more at full scale where the reference could not tell",
                       clips_sure, clips_maybe));
        $display("FIGURE cycles %0d", core_cycle);
        note($sformatf("test %s done, %0d errors", test_name, error_count));
        if (error_count == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

endmodule
