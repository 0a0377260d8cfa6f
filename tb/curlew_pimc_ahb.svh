// AHB-Lite master

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_NCO_WORD = 12'h008;
localparam logic [11:0] REG_STEP = 12'h00C;
localparam logic [11:0] REG_WIN_START = 12'h010;
localparam logic [11:0] REG_WIN_PERIOD = 12'h014;
localparam logic [11:0] REG_TIMEOUT = 12'h018;
localparam logic [11:0] REG_DELAY = 12'h01C;
localparam logic [11:0] REG_RUN = 12'h020;
localparam logic [11:0] REG_STATUS = 12'h024;
localparam logic [11:0] REG_WIN_COUNT = 12'h028;
localparam logic [11:0] REG_RET_COUNT = 12'h02C;
localparam logic [11:0] REG_DISCARD_COUNT = 12'h030;
localparam logic [11:0] REG_COEF = 12'h100;

localparam logic [31:0] STATUS_CLIP = 32'h0000_0010;

// Bus ownership and the rst_n request from inside a transfer
bit ahb_lock = 0;
int reset_request_cycle = -1;
bit reset_trigger = 0;
bit reset_fired = 0;
int ahb_last_cycles = 0;

task automatic ahb_acquire();
  while (ahb_lock)
    @(negedge hclk);
  ahb_lock = 1;
endtask

task automatic ahb_release();
  ahb_lock = 0;
endtask

// Address phase in the current cycle, then the data phase
task automatic ahb_raw_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size, output logic [31:0] read_data, output bit error);
  int cycles;
  bit first_error;

  // Drive the address phase
  hsel = 1;
  htrans = 2'b10;
  haddr = address;
  hwrite = write;
  hsize = size;
  hburst = 3'b000;
  hprot = 4'b0011;
  clip_transfer_begin();

  // Raise rst_n in the requested cycle of the transfer
  if (reset_request_cycle == 0) begin
    reset_trigger = 1;
    reset_fired = 1;
  end

  // Hold the data phase until HREADYOUT
  @(negedge hclk);
  hsel = 0;
  htrans = 2'b00;
  hwdata = write ? data : 32'hDEAD_BEEF;
  cycles = 1;
  first_error = 0;
  while (!hreadyout) begin
    if (hresp)
      first_error = 1;
    if (cycles == reset_request_cycle) begin
      reset_trigger = 1;
      reset_fired = 1;
    end
    @(negedge hclk);
    cycles++;
    if (cycles > 4000) begin
      fail($sformatf("AHB transfer to 0x%03h never completed", address));
      break;
    end
  end

  // Check the two-cycle ERROR response
  read_data = hrdata;
  error = hresp;
  if (error && !first_error)
    fail($sformatf("AHB ERROR to 0x%03h took one cycle, two are required", address));
  if (!error && first_error)
    fail($sformatf("AHB response to 0x%03h raised HRESP and then ended OKAY", address));
  clip_transfer_end(write, address, data, size, read_data, error);
  @(posedge hclk);
  ahb_last_cycles = cycles;
endtask

// Wait for a free bus, then run one transfer
task automatic ahb_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                       input logic [2:0] size, output logic [31:0] read_data, output bit error);
  @(negedge hclk);
  while (!hreadyout)
    @(negedge hclk);
  ahb_raw_now(write, address, data, size, read_data, error);
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
  logic [31:0] unused;
  ahb_acquire();
  ahb_raw(1, address, data, 3'd2, unused, error);
  ahb_release();
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
  ahb_acquire();
  ahb_raw(0, address, 32'h0, 3'd2, data, error);
  ahb_release();
endtask

// Write that must complete OKAY
task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  bit error;
  ahb_write(address, data, error);
  if (error)
    fail($sformatf("write 0x%08h to 0x%03h ended with ERROR", data, address));
  else
    note_register_write(address, data);
endtask

// Read that must complete OKAY
task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit error;
  ahb_read(address, data, error);
  if (error)
    fail($sformatf("read of 0x%03h ended with ERROR", address));
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  reg_read(address, data);
  if (data !== expected)
    fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

// Access that must end with a two-cycle ERROR and no wait state
task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input string what);
  logic [31:0] read_data;
  bit error;
  ahb_acquire();
  ahb_raw(write, address, data, size, read_data, error);
  ahb_release();
  if (!error)
    fail($sformatf("%s: 0x%03h ended OKAY, expected ERROR", what, address));
  else if (ahb_last_cycles != 2)
    fail($sformatf("%s: ERROR took %0d cycles, expected 2", what, ahb_last_cycles));
  else
    note($sformatf("%s gives ERROR", what));
endtask

// Pipelined incrementing burst of writes
task automatic ahb_burst_write(input logic [11:0] address, input logic [31:0] data [], output int errors);
  int count;
  int current;
  int next;
  int done;
  ahb_acquire();
  count = data.size();
  current = -1;
  next = 0;
  done = 0;
  errors = 0;
  @(negedge hclk);
  while (done < count) begin
    if (current >= 0)
      hwdata = data[current];
    if (next < count) begin
      hsel = 1;
      htrans = (next == 0) ? 2'b10 : 2'b11;
      hburst = 3'b001;
      haddr = address + 12'(4 * next);
      hwrite = 1;
      hsize = 3'd2;
    end else begin
      hsel = 0;
      htrans = 2'b00;
    end
    if (hreadyout) begin
      if (current >= 0) begin
        if (hresp)
          errors++;
        done++;
      end
      current = (next < count) ? next : -1;
      if (next < count)
        next++;
    end
    @(negedge hclk);
  end
  hsel = 0;
  htrans = 2'b00;
  ahb_release();
endtask

// Datapath read during rst_n ends with ERROR and zero data
task automatic expect_read_zero(logic [11:0] address, string what);
  logic [31:0] data;
  bit error;
  ahb_acquire();
  ahb_raw(0, address, 32'h0, 3'd2, data, error);
  ahb_release();
  if (!error)
    fail($sformatf("%s ended OKAY, expected ERROR", what));
  else if (ahb_last_cycles != 2)
    fail($sformatf("%s: ERROR took %0d cycles, expected 2", what, ahb_last_cycles));
  else if (data !== 32'h0)
    fail($sformatf("%s: HRDATA 0x%08h with ERROR, expected 0", what, data));
  else
    note($sformatf("%s gives ERROR with zero data", what));
endtask

// Release hresetn with an address phase on the bus in the same cycle
task automatic reset_ahb_then(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                              output int errors);
  bit error;
  ahb_acquire();
  @(negedge hclk);
  hresetn = 0;
  repeat (8)
    @(negedge hclk);
  hresetn = 1;
  ahb_raw_now(write, address, value, 3'd2, data, error);
  ahb_release();
  errors = error;
  note($sformatf("%s in the first hclk cycle after hresetn took %0d cycles", write ? "write" : "read",
                 ahb_last_cycles));
endtask

// Configuration write abandoned by hresetn a number of cycles after its address phase
task automatic ahb_write_cut_by_hresetn(logic [11:0] address, logic [31:0] value, int cycle, output bit completed);
  ahb_acquire();
  @(negedge hclk);
  hsel = 1;
  htrans = 2'b10;
  haddr = address;
  hwrite = 1;
  hsize = 3'd2;
  @(negedge hclk);
  hsel = 0;
  htrans = 2'b00;
  hwdata = value;
  completed = 0;
  for (int c = 0; c < cycle; c++) begin
    if (hreadyout)
      completed = 1;
    @(negedge hclk);
  end
  hresetn = 0;
  repeat (8)
    @(negedge hclk);
  hresetn = 1;
  ahb_release();
  wait_core(40);
endtask
