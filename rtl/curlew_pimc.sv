// Curlew-PIMC top level

module curlew_pimc #(
  parameter int MEM_TAPS = 1
) (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         align_pulse,
  output logic [1:0]   clk_phase,

  input  logic [263:0] dl_in,
  output logic [263:0] dl_out,

  input  logic [63:0]  tx_tdata,
  input  logic         tx_tvalid,
  output logic         tx_tready,

  input  logic [63:0]  rx_in_data,
  input  logic         rx_in_valid,
  output logic [63:0]  rx_out_data,
  output logic         rx_out_valid,

  input  logic [63:0]  dec_data,
  input  logic         dec_valid,
  output logic         dec_ready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  input  logic         hresetn,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NCOEF = 2 * 2 * MEM_TAPS * 2;

  // Configuration signals
  logic        link_send;
  logic        link_write;
  logic [6:0]  link_index;
  logic [31:0] link_wdata;
  logic        link_idle;
  logic        link_done;
  logic [31:0] link_rdata;
  logic        related_reset;
  logic        adapt_en;
  logic [4:0]  step;
  logic [23:0] win_start;
  logic [23:0] win_period;
  logic [23:0] timeout;
  logic [31:0] nco_word;
  logic [5:0]  delay0;
  logic [5:0]  delay1;
  logic        run_we;
  logic        run_wdata;
  logic        coef_we;
  logic [4:0]  coef_index;
  logic [17:0] coef_wdata;

  // Clocks and resets
  logic clk_half;
  logic clk_quarter;
  logic hclk_tree;
  logic [15:0] phase_one;
  logic restart_mark;
  logic rst_core;
  logic rst_half;
  logic rst_quarter;
  logic rst_hclk;
  logic rst_core_hclk;
  logic aligned_half;
  logic aligned_quarter;

  pimc_clkgen u_clkgen (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .test_mode    (test_mode),
    .align_pulse  (align_pulse),
    .clk_half     (clk_half),
    .clk_quarter  (clk_quarter),
    .hclk_tree    (hclk_tree),
    .phase        (clk_phase),
    .phase_one    (phase_one),
    .restart_mark (restart_mark)
  );

  pimc_rstgen u_rstgen (
    .clk_core        (clk_core),
    .clk_half        (clk_half),
    .clk_quarter     (clk_quarter),
    .hclk            (hclk_tree),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .restart_mark    (restart_mark),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .rst_quarter     (rst_quarter),
    .rst_hclk        (rst_hclk),
    .rst_core_hclk   (rst_core_hclk),
    .aligned_half    (aligned_half),
    .aligned_quarter (aligned_quarter)
  );

  // Through-bus
  pimc_thru u_thru (
    .clk_core (clk_core),
    .dl_in    (dl_in),
    .dl_out   (dl_out)
  );

  // Basis path
  logic [63:0] tx_sample;
  logic [31:0] serial_sample;
  logic        serial_antenna;
  logic        serial_even;
  logic [31:0] rotated_sample;
  logic        rotated_antenna;
  logic        rotated_even;
  logic [63:0] basis_sample;
  logic        basis_antenna;
  logic        basis_even;
  logic [63:0] psi0;
  logic [63:0] psi1;

  pimc_tx_ingress u_tx_ingress (
    .clk_half     (clk_half),
    .rst_half     (rst_half),
    .aligned_half (aligned_half),
    .tx_tdata     (tx_tdata),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_sample    (tx_sample)
  );

  pimc_serial u_serial (
    .clk_core       (clk_core),
    .phase          (clk_phase),
    .tx_sample      (tx_sample),
    .serial_sample  (serial_sample),
    .serial_antenna (serial_antenna),
    .serial_even    (serial_even)
  );

  pimc_nco u_nco (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .restart_mark    (restart_mark),
    .nco_word        (nco_word),
    .serial_sample   (serial_sample),
    .serial_antenna  (serial_antenna),
    .serial_even     (serial_even),
    .rotated_sample  (rotated_sample),
    .rotated_antenna (rotated_antenna),
    .rotated_even    (rotated_even)
  );

  pimc_expand u_expand (
    .clk_core        (clk_core),
    .rotated_sample  (rotated_sample),
    .rotated_antenna (rotated_antenna),
    .rotated_even    (rotated_even),
    .basis_sample    (basis_sample),
    .basis_antenna   (basis_antenna),
    .basis_even      (basis_even)
  );

  pimc_halfband u_halfband (
    .clk_core      (clk_core),
    .basis_sample  (basis_sample),
    .basis_antenna (basis_antenna),
    .basis_even    (basis_even),
    .psi0          (psi0),
    .psi1          (psi1)
  );

  // Estimate and cancellation
  logic [MEM_TAPS*64-1:0] taps;
  logic [127:0]           basis;
  logic [63:0]            estimate;
  logic [NCOEF*18-1:0]    coef;
  logic                   coef_load;
  logic [127:0]           win_basis;
  logic [63:0]            win_out;
  logic                   clipped;

  pimc_delay #(
    .MEM_TAPS (MEM_TAPS)
  ) u_delay (
    .clk_half  (clk_half),
    .rst_half  (rst_half),
    .phase     (clk_phase),
    .phase_one (phase_one[7:0]),
    .delay0    (delay0),
    .delay1    (delay1),
    .psi0      (psi0),
    .psi1      (psi1),
    .taps      (taps),
    .basis     (basis)
  );

  pimc_fir #(
    .MEM_TAPS (MEM_TAPS)
  ) u_fir (
    .clk_half  (clk_half),
    .rst_half  (rst_half),
    .phase     (clk_phase),
    .phase_one (phase_one[15:8]),
    .coef      (coef),
    .coef_load (coef_load),
    .taps      (taps),
    .estimate  (estimate)
  );

  pimc_rx u_rx (
    .clk_quarter     (clk_quarter),
    .rst_quarter     (rst_quarter),
    .aligned_quarter (aligned_quarter),
    .rx_in_data      (rx_in_data),
    .rx_in_valid     (rx_in_valid),
    .estimate        (estimate),
    .basis           (basis),
    .rx_out_data     (rx_out_data),
    .rx_out_valid    (rx_out_valid),
    .win_basis       (win_basis),
    .win_out         (win_out),
    .clipped         (clipped)
  );

  // Windows and adaptation
  logic         pass_start;
  logic         pass_busy;
  logic         pass_done;
  logic         pass_read;
  logic [8:0]   pass_basis_index;
  logic [8:0]   pass_output_index;
  logic [127:0] pass_basis_word;
  logic [63:0]  pass_output_word;
  logic         run_state;
  logic         flush;
  logic         scheduled;
  logic         origin_start;
  logic         pair_error;
  logic         count_scheduled;
  logic         count_skipped;
  logic         count_returned;
  logic         count_discarded;
  logic [31:0]  status;
  logic [31:0]  win_count;
  logic [31:0]  ret_count;
  logic [31:0]  discard_count;

  pimc_window u_window (
    .clk_quarter       (clk_quarter),
    .rst_quarter       (rst_quarter),
    .aligned_quarter   (aligned_quarter),
    .restart_mark      (restart_mark),
    .run_we            (run_we),
    .run_wdata         (run_wdata),
    .adapt_en          (adapt_en),
    .win_start         (win_start),
    .win_period        (win_period),
    .timeout           (timeout),
    .win_basis         (win_basis),
    .win_out           (win_out),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .pass_start        (pass_start),
    .pass_busy         (pass_busy),
    .pass_done         (pass_done),
    .pass_read         (pass_read),
    .pass_basis_index  (pass_basis_index),
    .pass_output_index (pass_output_index),
    .pass_basis_word   (pass_basis_word),
    .pass_output_word  (pass_output_word),
    .run_state         (run_state),
    .flush             (flush),
    .scheduled         (scheduled),
    .origin_start      (origin_start),
    .pair_error        (pair_error),
    .count_scheduled   (count_scheduled),
    .count_skipped     (count_skipped),
    .count_returned    (count_returned),
    .count_discarded   (count_discarded)
  );

  pimc_adapt #(
    .MEM_TAPS (MEM_TAPS)
  ) u_adapt (
    .clk_quarter       (clk_quarter),
    .rst_quarter       (rst_quarter),
    .aligned_quarter   (aligned_quarter),
    .adapt_en          (adapt_en),
    .step              (step),
    .coef_we           (coef_we),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .flush             (flush),
    .scheduled         (scheduled),
    .origin_start      (origin_start),
    .pair_error        (pair_error),
    .count_scheduled   (count_scheduled),
    .count_skipped     (count_skipped),
    .count_returned    (count_returned),
    .count_discarded   (count_discarded),
    .pass_start        (pass_start),
    .pass_busy         (pass_busy),
    .pass_done         (pass_done),
    .pass_read         (pass_read),
    .pass_basis_index  (pass_basis_index),
    .pass_output_index (pass_output_index),
    .pass_basis_word   (pass_basis_word),
    .pass_output_word  (pass_output_word),
    .coef              (coef),
    .coef_load         (coef_load),
    .status            (status),
    .win_count         (win_count),
    .ret_count         (ret_count),
    .discard_count     (discard_count)
  );

  // Configuration
  pimc_ahb #(
    .MEM_TAPS (MEM_TAPS)
  ) u_ahb (
    .hclk          (hclk_tree),
    .rst_hclk      (rst_hclk),
    .rst_core_hclk (rst_core_hclk),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .link_send     (link_send),
    .link_write    (link_write),
    .link_index    (link_index),
    .link_wdata    (link_wdata),
    .link_idle     (link_idle),
    .link_done     (link_done),
    .link_rdata    (link_rdata),
    .related_reset (related_reset)
  );

  pimc_cfg_cdc #(
    .MEM_TAPS (MEM_TAPS)
  ) u_cfg_cdc (
    .hclk          (hclk_tree),
    .rst_hclk      (rst_hclk),
    .link_send     (link_send),
    .link_write    (link_write),
    .link_index    (link_index),
    .link_wdata    (link_wdata),
    .link_idle     (link_idle),
    .link_done     (link_done),
    .link_rdata    (link_rdata),
    .related_reset (related_reset),
    .clk_quarter   (clk_quarter),
    .rst_quarter   (rst_quarter),
    .adapt_en      (adapt_en),
    .step          (step),
    .win_start     (win_start),
    .win_period    (win_period),
    .timeout       (timeout),
    .nco_word      (nco_word),
    .delay0        (delay0),
    .delay1        (delay1),
    .run_we        (run_we),
    .run_wdata     (run_wdata),
    .coef_we       (coef_we),
    .coef_index    (coef_index),
    .coef_wdata    (coef_wdata),
    .status        (status),
    .clipped       (clipped),
    .win_count     (win_count),
    .ret_count     (ret_count),
    .discard_count (discard_count),
    .run_state     (run_state),
    .coef          (coef)
  );

  // Tie the scan outputs low until the flow stitches the chains
  assign scan_out = 16'd0;

endmodule
