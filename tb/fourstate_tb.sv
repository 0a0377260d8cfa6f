// Four-state check of the control outputs

`timescale 1ns/1ps

module fourstate_tb;

  logic         clk_core = 0;
  logic         hclk = 0;
  logic         rst_n = 0;
  logic         align_pulse = 0;
  logic [1:0]   clk_phase;
  logic [263:0] dl_in = '0;
  logic [263:0] dl_out;
  logic [63:0]  tx_tdata = '0;
  logic         tx_tvalid = 0;
  logic         tx_tready;
  logic [63:0]  rx_in_data = '0;
  logic         rx_in_valid = 0;
  logic [63:0]  rx_out_data;
  logic         rx_out_valid;
  logic [63:0]  dec_data = '0;
  logic         dec_valid = 0;
  logic         dec_ready;
  logic         hsel = 0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hresetn = 0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  curlew_pimc dut (.*);

  always #0.4705 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #2.0 hclk = ~hclk;
  end

  integer errors = 0;
  integer checked = 0;
  logic   checking = 0;
  integer order = 0;

  // Check the control outputs on every clk_core edge
  always @(posedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if (^{tx_tready, dec_ready, rx_out_valid, hreadyout, hresp, clk_phase, scan_out} === 1'bx) begin
        if (errors < 10)
          $display("FAIL: %0.3f ns: unknown control output, flags tx_tready %0d dec_ready %0d rx_out_valid %0d hreadyout %0d hresp %0d clk_phase %0d scan_out %0d",
                   $realtime, ^tx_tready === 1'bx, ^dec_ready === 1'bx, ^rx_out_valid === 1'bx, ^hreadyout === 1'bx,
                   ^hresp === 1'bx, ^clk_phase === 1'bx, ^scan_out === 1'bx);
        errors = errors + 1;
      end
    end
  end

  task automatic pulse_align;
    @(negedge clk_core);
    align_pulse = 1;
    @(negedge clk_core);
    align_pulse = 0;
  endtask

  // Run one AHB read and report its response
  task automatic ahb_read(input logic [11:0] address);
    integer waits;
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    waits = 0;
    while (!hreadyout && waits < 1000) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    $display("fourstate: read 0x%03h = 0x%08h, hresp %b, %0d wait states", address, hrdata, hresp, waits);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    integer waits;
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    waits = 0;
    while (!hreadyout && waits < 1000) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    $display("fourstate: write 0x%03h = 0x%08h, hresp %b, %0d wait states", address, data, hresp, waits);
  endtask

  // Drive traffic on the stream ports
  always @(negedge clk_core) begin
    if (checking) begin
      tx_tvalid <= 1;
      tx_tdata <= {$random, $random};
      rx_in_valid <= 1;
      rx_in_data <= {$random, $random};
      dl_in <= {9{$random}};
    end
  end

  initial begin
    if (!$value$plusargs("order=%d", order))
      order = 0;
    $display("fourstate: order %0d", order);

    // Reset and align in the chosen order
    repeat (12) @(negedge clk_core);
    if (order == 0) begin
      pulse_align();
      repeat (70) @(negedge clk_core);
      @(negedge hclk);
      hresetn = 1;
      @(negedge clk_core);
      rst_n = 1;
    end else begin
      @(negedge hclk);
      hresetn = 1;
      repeat (70) @(negedge clk_core);
      rst_n = 1;
      repeat (20) @(negedge clk_core);
      pulse_align();
    end
    $display("fourstate: resets released, alignment pulse given");

    // Align once more, since a pulse inside rst_n leaves the ports closed
    repeat (20) @(negedge clk_core);
    pulse_align();

    // Let the resets act, then check
    repeat (40) @(negedge clk_core);
    checking = 1;
    $display("fourstate: checking control outputs");
    ahb_read(12'h000);
    ahb_read(12'h024);
    ahb_write(12'h008, 32'h0100_0000);
    ahb_write(12'h020, 32'h1);
    ahb_read(12'h024);
    repeat (3000) @(negedge clk_core);
    $display("fourstate: tx_tready=%b dec_ready=%b rx_out_valid=%b hreadyout=%b hresp=%b clk_phase=%b scan_out=%h",
             tx_tready, dec_ready, rx_out_valid, hreadyout, hresp, clk_phase, scan_out);
    if (tx_tready !== 1 || rx_out_valid !== 1) begin
      $display("FAIL: ports did not come up after alignment");
      errors = errors + 1;
    end
    if (checked < 3000) begin
      $display("FAIL: only %0d cycles checked", checked);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("fourstate: PASS (%0d clk_core cycles checked)", checked);
    else
      $display("fourstate: FAIL (%0d unknown cycles)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("fourstate: FAIL (watchdog)");
    $finish;
  end

endmodule
