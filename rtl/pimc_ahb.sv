// AHB-Lite configuration slave

module pimc_ahb #(
  parameter int MEM_TAPS = 2
) (
  input  logic        hclk,
  input  logic        rst_hclk,
  input  logic        rst_core_hclk,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        link_send,
  output logic        link_write,
  output logic [6:0]  link_index,
  output logic [31:0] link_wdata,
  input  logic        link_idle,
  input  logic        link_done,
  input  logic [31:0] link_rdata,
  input  logic        related_reset
);

  localparam int NCOEF = 2 * 2 * MEM_TAPS * 2;
  localparam logic [31:0] BLOCK_ID = 32'h5049_4D43;

  // Register indices (byte offset / 4)
  localparam logic [6:0] INDEX_ID = 7'd0;
  localparam logic [6:0] INDEX_CTRL = 7'd1;
  localparam logic [6:0] INDEX_NCO_WORD = 7'd2;
  localparam logic [6:0] INDEX_STEP = 7'd3;
  localparam logic [6:0] INDEX_WIN_START = 7'd4;
  localparam logic [6:0] INDEX_WIN_PERIOD = 7'd5;
  localparam logic [6:0] INDEX_TIMEOUT = 7'd6;
  localparam logic [6:0] INDEX_DELAY = 7'd7;
  localparam logic [6:0] INDEX_RUN = 7'd8;
  localparam logic [6:0] INDEX_STATUS = 7'd9;
  localparam logic [6:0] INDEX_DISCARD_COUNT = 7'd12;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    BUSY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  logic        transfer_write;
  logic        transfer_link;
  logic        transfer_image;
  logic        transfer_coef;
  logic [6:0]  transfer_index;

  logic        image_adapt;
  logic [31:0] image_nco_word;
  logic [4:0]  image_step;
  logic [23:0] image_win_start;
  logic [23:0] image_win_period;
  logic [23:0] image_timeout;
  logic [5:0]  image_delay0;
  logic [5:0]  image_delay1;

  logic        resend_pending;
  logic        reload_pending;
  logic        sequence_busy;
  logic [6:0]  sequence_index;

  // Tell both resets from hresetn alone
  // The image keeps its values through hresetn alone, so that a configuration lives on the hclk side until the
  // datapath holds it again after rst_n, and on the datapath side while it is reloaded. Only an hresetn that meets
  // rst_n, as this side sees it through its own synchronizer, returns the image to its reset values.
  logic both_resets;

  assign both_resets = rst_hclk && rst_core_hclk;

  // Decode the address phase
  logic [6:0] index;
  logic       low_page;
  logic       is_id;
  logic       is_image;
  logic       is_run;
  logic       is_readout;
  logic       is_coef;
  logic       coef_write;
  logic       refused;
  logic       accept;

  assign index = haddr[8:2];
  assign low_page = haddr[11:8] == 4'h0;
  assign is_id = low_page && index == INDEX_ID;
  assign is_image = low_page && index >= INDEX_CTRL && index <= INDEX_DELAY;
  assign is_run = low_page && index == INDEX_RUN;
  assign is_readout = low_page && index >= INDEX_STATUS && index <= INDEX_DISCARD_COUNT;
  assign is_coef = haddr[11:8] == 4'h1 && 32'(haddr[7:2]) < NCOEF;

  // A COEF write while CTRL.ADAPT is set is refused. During a reload the image's ADAPT may not be restored yet, so
  // the write waits for the reload, and the refusal is decided then.
  assign coef_write = hwrite && is_coef;
  assign refused = hsize != 3'd2
                   || haddr[1:0] != 2'd0
                   || !(is_id || is_image || is_run || is_readout || is_coef)
                   || (hwrite && (is_id || is_readout))
                   || (coef_write && image_adapt && !reload_pending);

  assign accept = hsel && hready && htrans[1] && (state == IDLE || state == ERROR_LAST);

  // Read the image
  function automatic logic [31:0] image_word(input logic [6:0] at);
    case (at)
      INDEX_CTRL:       image_word = {31'd0, image_adapt};
      INDEX_NCO_WORD:   image_word = image_nco_word;
      INDEX_STEP:       image_word = {27'd0, image_step};
      INDEX_WIN_START:  image_word = {8'd0, image_win_start};
      INDEX_WIN_PERIOD: image_word = {8'd0, image_win_period};
      INDEX_TIMEOUT:    image_word = {8'd0, image_timeout};
      INDEX_DELAY:      image_word = {18'd0, image_delay1, 2'd0, image_delay0};
      default:          image_word = 32'd0;
    endcase
  endfunction

  // Share the link between the sequencer and the bus
  // Resend and reload run ahead of any waiting transfer, so the image and the datapath agree before it goes on.
  logic sequence_due;
  logic sequence_send;
  logic bus_send;

  assign sequence_due = (resend_pending || reload_pending) && !related_reset;
  assign sequence_send = sequence_due && !sequence_busy && link_idle;
  assign bus_send = state == HOLD && transfer_link && !sequence_due && link_idle && !related_reset;

  assign link_send = sequence_send || bus_send;
  assign link_write = sequence_send ? resend_pending : transfer_write;
  assign link_index = sequence_send ? sequence_index : transfer_index;
  assign link_wdata = sequence_send ? image_word(sequence_index) : hwdata;

  // Resend and reload the image
  // The side that has not been reset is the one copied from. After hresetn alone the image is reloaded from the
  // datapath, unless the datapath still waits for the image after rst_n: then the image, which hresetn alone keeps,
  // is sent again from its first register. A datapath reset abandons a reload, whose registers the image still
  // holds, and the image is sent again.
  always_ff @(posedge hclk) begin
    if (related_reset || both_resets) begin
      resend_pending <= 1'b1;
      reload_pending <= 1'b0;
      sequence_busy <= 1'b0;
      sequence_index <= INDEX_CTRL;
    end else if (rst_hclk) begin
      reload_pending <= !resend_pending;
      sequence_busy <= 1'b0;
      sequence_index <= INDEX_CTRL;
    end else if (sequence_send) begin
      sequence_busy <= 1'b1;
    end else if (sequence_busy && link_done) begin
      sequence_busy <= 1'b0;
      if (sequence_index == INDEX_DELAY) begin
        resend_pending <= 1'b0;
        reload_pending <= 1'b0;
        sequence_index <= INDEX_CTRL;
      end else begin
        sequence_index <= sequence_index + 7'd1;
      end
    end
  end

  // Load the image from a completed write or a reload
  // Nothing is loaded during hresetn, since the bus's write data need not hold then.
  logic        image_load;
  logic [6:0]  image_load_index;
  logic [31:0] image_load_data;

  assign image_load = !rst_hclk && (sequence_busy ? link_done && reload_pending && !related_reset
                                                  : state == BUSY && link_done && transfer_write && transfer_image);
  assign image_load_index = sequence_busy ? sequence_index : transfer_index;
  assign image_load_data = sequence_busy ? link_rdata : hwdata;

  always_ff @(posedge hclk) begin
    if (both_resets) begin
      image_adapt <= 1'b0;
      image_nco_word <= 32'd0;
      image_step <= 5'd16;
      image_win_start <= 24'd0;
      image_win_period <= 24'd32768;
      image_timeout <= 24'hFF_FFFF;
      image_delay0 <= 6'd0;
      image_delay1 <= 6'd0;
    end else if (image_load) begin
      case (image_load_index)
        INDEX_CTRL:       image_adapt <= image_load_data[0];
        INDEX_NCO_WORD:   image_nco_word <= image_load_data;
        INDEX_STEP:       image_step <= image_load_data[4:0];
        INDEX_WIN_START:  image_win_start <= image_load_data[23:0];
        INDEX_WIN_PERIOD: image_win_period <= image_load_data[23:0];
        INDEX_TIMEOUT:    image_timeout <= image_load_data[23:0];
        INDEX_DELAY: begin
          image_delay0 <= image_load_data[5:0];
          image_delay1 <= image_load_data[13:8];
        end
        default: ;
      endcase
    end
  end

  // Run the data phase
  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      state <= IDLE;
      transfer_write <= 1'b0;
      transfer_link <= 1'b0;
      transfer_image <= 1'b0;
      transfer_coef <= 1'b0;
      transfer_index <= 7'd0;
      hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          state <= IDLE;
          if (accept) begin
            transfer_write <= hwrite;
            transfer_link <= hwrite || !(is_id || is_image);
            transfer_image <= is_image;
            transfer_coef <= coef_write;
            transfer_index <= index;
            hrdata <= 32'd0;
            if (refused) begin
              state <= ERROR_FIRST;
            end else if (is_id) begin
              hrdata <= BLOCK_ID;
            end else if (is_image && !hwrite) begin
              if (reload_pending && !related_reset)
                state <= HOLD;
              else
                hrdata <= image_word(index);
            end else if (related_reset) begin
              state <= ERROR_FIRST;
            end else begin
              state <= HOLD;
            end
          end
        end

        HOLD: begin
          if (transfer_link && related_reset) begin
            state <= ERROR_FIRST;
          end else if (transfer_coef && image_adapt && !reload_pending) begin
            state <= ERROR_FIRST;
          end else if (!transfer_link && !reload_pending) begin
            hrdata <= image_word(transfer_index);
            state <= IDLE;
          end else if (bus_send) begin
            state <= BUSY;
          end
        end

        BUSY: begin
          if (link_done) begin
            if (!transfer_write)
              hrdata <= link_rdata;
            state <= IDLE;
          end else if (related_reset) begin
            state <= ERROR_FIRST;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the response
  assign hreadyout = state == IDLE || state == ERROR_LAST;
  assign hresp = state == ERROR_FIRST || state == ERROR_LAST;

endmodule
