// Configuration handshake to clk_quarter

module pimc_cfg_cdc #(
  parameter int MEM_TAPS = 2
) (
  input  logic                         hclk,
  input  logic                         rst_hclk,
  input  logic                         link_send,
  input  logic                         link_write,
  input  logic [6:0]                   link_index,
  input  logic [31:0]                  link_wdata,
  output logic                         link_idle,
  output logic                         link_done,
  output logic [31:0]                  link_rdata,
  output logic                         related_reset,

  input  logic                         clk_quarter,
  input  logic                         rst_quarter,
  output logic                         adapt_en,
  output logic [4:0]                   step,
  output logic [23:0]                  win_start,
  output logic [23:0]                  win_period,
  output logic [23:0]                  timeout,
  output logic [31:0]                  nco_word,
  output logic [5:0]                   delay0,
  output logic [5:0]                   delay1,
  output logic                         run_we,
  output logic                         run_wdata,
  output logic                         coef_we,
  output logic [4:0]                   coef_index,
  output logic [17:0]                  coef_wdata,
  input  logic [31:0]                  status,
  input  logic                         clipped,
  input  logic [31:0]                  win_count,
  input  logic [31:0]                  ret_count,
  input  logic [31:0]                  discard_count,
  input  logic                         run_state,
  input  logic [2*2*MEM_TAPS*2*18-1:0] coef
);

  localparam int NCOEF = 2 * 2 * MEM_TAPS * 2;

  // Register indices (byte offset / 4)
  localparam logic [6:0] INDEX_CTRL = 7'd1;
  localparam logic [6:0] INDEX_NCO_WORD = 7'd2;
  localparam logic [6:0] INDEX_STEP = 7'd3;
  localparam logic [6:0] INDEX_WIN_START = 7'd4;
  localparam logic [6:0] INDEX_WIN_PERIOD = 7'd5;
  localparam logic [6:0] INDEX_TIMEOUT = 7'd6;
  localparam logic [6:0] INDEX_DELAY = 7'd7;
  localparam logic [6:0] INDEX_RUN = 7'd8;
  localparam logic [6:0] INDEX_STATUS = 7'd9;
  localparam logic [6:0] INDEX_WIN_COUNT = 7'd10;
  localparam logic [6:0] INDEX_RET_COUNT = 7'd11;
  localparam logic [6:0] INDEX_DISCARD_COUNT = 7'd12;

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        serve;
  logic [31:0] response;

  // Hold the request payload
  // The held fields have no reset, so a request cut short by hresetn still carries what was written.
  logic        held_write;
  logic [6:0]  held_index;
  logic [31:0] held_wdata;

  always_ff @(posedge hclk) begin
    if (link_send) begin
      held_write <= link_write;
      held_index <= link_index;
      held_wdata <= link_wdata;
    end
  end

  // Raise and drop the request
  always_ff @(posedge hclk) begin
    if (rst_hclk)
      request <= 1'b0;
    else if (link_send)
      request <= 1'b1;
    else if (acknowledge_seen || related_reset)
      request <= 1'b0;
  end

  assign link_idle = !request && !acknowledge_seen;
  assign link_done = request && acknowledge_seen;
  assign link_rdata = response;

  // Synchronize both directions
  pimc_sync2 u_request_sync (
    .clk (clk_quarter),
    .d   (request),
    .q   (request_seen)
  );

  pimc_sync2 u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  pimc_sync2 u_reset_sync (
    .clk (hclk),
    .d   (rst_quarter),
    .q   (related_reset)
  );

  // Hold the clip flag until STATUS is read
  // A clip at the reading edge keeps the flag set, so no clip is lost. The
  // reset and the RUN = 0 write take priority over a clip.
  logic clip_flag;
  logic status_read;

  assign status_read = serve && !held_write && held_index == INDEX_STATUS;

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || (run_we && !run_wdata))
      clip_flag <= 1'b0;
    else if (clipped)
      clip_flag <= 1'b1;
    else if (status_read)
      clip_flag <= 1'b0;
  end

  // Select the read word
  logic [31:0] read_word;
  logic [4:0]  coef_slot;
  logic        coef_read;
  logic [31:0] coef_word;

  assign coef_slot = held_index[4:0];
  assign coef_read = held_index[6] && 32'(coef_slot) < NCOEF;
  assign coef_word = 32'(signed'(coef[18 * coef_slot +: 18]));

  always_comb begin
    case (held_index)
      INDEX_CTRL:          read_word = {31'd0, adapt_en};
      INDEX_NCO_WORD:      read_word = nco_word;
      INDEX_STEP:          read_word = {27'd0, step};
      INDEX_WIN_START:     read_word = {8'd0, win_start};
      INDEX_WIN_PERIOD:    read_word = {8'd0, win_period};
      INDEX_TIMEOUT:       read_word = {8'd0, timeout};
      INDEX_DELAY:         read_word = {18'd0, delay1, 2'd0, delay0};
      INDEX_RUN:           read_word = {31'd0, run_state};
      INDEX_STATUS:        read_word = status | {27'd0, clip_flag, 4'd0};
      INDEX_WIN_COUNT:     read_word = win_count;
      INDEX_RET_COUNT:     read_word = ret_count;
      INDEX_DISCARD_COUNT: read_word = discard_count;
      default:             read_word = 32'd0;
    endcase
    if (coef_read)
      read_word = coef_word;
  end

  // Serve the request on clk_quarter
  // The quarter side never refuses, so an acknowledge always means done.
  assign serve = request_seen && !acknowledge;

  // Hold the read word from its serving edge to the next read
  // The word has no reset: an acknowledge that rst_n cuts short can still reach hclk, which then takes the word
  // that was served, never a cleared one.
  always_ff @(posedge clk_quarter) begin
    if (serve && !held_write && !rst_quarter)
      response <= read_word;
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      acknowledge <= 1'b0;
      adapt_en <= 1'b0;
      nco_word <= 32'd0;
      step <= 5'd16;
      win_start <= 24'd0;
      win_period <= 24'd32768;
      timeout <= 24'hFF_FFFF;
      delay0 <= 6'd0;
      delay1 <= 6'd0;
      run_we <= 1'b0;
      run_wdata <= 1'b0;
      coef_we <= 1'b0;
      coef_index <= 5'd0;
      coef_wdata <= 18'd0;
    end else begin
      acknowledge <= request_seen;
      run_we <= 1'b0;
      coef_we <= 1'b0;

      if (serve && held_write) begin
        case (held_index)
          INDEX_CTRL:       adapt_en <= held_wdata[0];
          INDEX_NCO_WORD:   nco_word <= held_wdata;
          INDEX_STEP:       step <= held_wdata[4:0];
          INDEX_WIN_START:  win_start <= held_wdata[23:0];
          INDEX_WIN_PERIOD: win_period <= held_wdata[23:0];
          INDEX_TIMEOUT:    timeout <= held_wdata[23:0];
          INDEX_DELAY: begin
            delay0 <= held_wdata[5:0];
            delay1 <= held_wdata[13:8];
          end
          INDEX_RUN: begin
            run_we <= 1'b1;
            run_wdata <= held_wdata[0];
          end
          default: ;
        endcase
        if (held_index[6]) begin
          coef_we <= 1'b1;
          coef_index <= coef_slot;
          coef_wdata <= held_wdata[17:0];
        end
      end
    end
  end

endmodule
