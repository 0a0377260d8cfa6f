// Divided clocks and alignment

module pimc_clkgen #(
  parameter int COPIES = 16
) (
  input  logic              clk_core,
  input  logic              hclk,
  input  logic              test_mode,
  input  logic              align_pulse,
  output logic              clk_half,
  output logic              clk_quarter,
  output logic              hclk_tree,
  output logic [1:0]        phase,
  output logic [COPIES-1:0] phase_one,
  output logic              restart_mark
);

  logic align_sample;
  logic align_last;
  logic restart;
  logic restart_fresh;

  // Register the alignment pulse
  always_ff @(posedge clk_core) begin
    align_sample <= align_pulse;
    align_last <= align_sample;
  end

  assign restart = align_sample & ~align_last;

  // Count the phase
  // The counter has no reset, so the divided clocks keep their period through rst_n.
  always_ff @(posedge clk_core) begin
    if (restart)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // Copy phase == 1 for the FIR operand selects
  // The clk_half side samples these one clk_core period after they change, so
  // each copy drives the selects of one operand only. keep stops synthesis
  // from merging the copies back into one flop.
  for (genvar c = 0; c < COPIES; c++) begin : g_phase_one
    (* keep *)
    always_ff @(posedge clk_core) begin
      phase_one[c] <= !restart && (phase == 2'd0);
    end
  end

  // Mark the first common edge after a restart
  always_ff @(posedge clk_core) begin
    if (restart) begin
      restart_fresh <= 1'b1;
      restart_mark <= 1'b0;
    end else begin
      restart_mark <= restart_fresh & (phase == 2'd2);
      if (phase == 2'd2)
        restart_fresh <= 1'b0;
    end
  end

  // Gate the divided clocks
  // The enables are never forced in reset, because that would run the divided trees at full rate.
  pimc_icg u_half_gate (
    .clk         (clk_core),
    .enable      (phase[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  pimc_icg u_quarter_gate (
    .clk         (clk_core),
    .enable      (&phase),
    .test_enable (test_mode),
    .gated_clk   (clk_quarter)
  );

  // Put the hclk tree on clk_core in test mode
  pimc_clkmux u_hclk_mux (
    .select  (test_mode),
    .clk0    (hclk),
    .clk1    (clk_core),
    .clk_out (hclk_tree)
  );

endmodule
