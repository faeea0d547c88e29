`timescale 1ns/10ps
module bist_netlist_tb;

  localparam real CLOCK_NS = 8.695;
  localparam real APB_CLOCK_NS = 20.0;
  localparam integer POLL_CYCLES = 256;
  localparam integer WATCHDOG_CYCLES = 40000;

  localparam [11:0] REG_CTRL = 12'h000;
  localparam [11:0] REG_CMD = 12'h004;
  localparam [11:0] REG_STATUS = 12'h008;
  localparam [11:0] REG_BIST_RESULT = 12'h00C;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #(CLOCK_NS / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_CLOCK_NS / 2) pclk = ~pclk;
  end

  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        lkp_ready;
  wire        res_valid;
  wire [15:0] res_tag;
  wire [31:0] res_nexthop;
  wire        host_ready;
  wire [8:0]  scan_out;

  // no lookups and no image, mission mode
  lpm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .lkp_valid   (1'b0),
    .lkp_ready   (lkp_ready),
    .lkp_dst     (32'd0),
    .lkp_tag     (16'd0),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_nexthop (res_nexthop),
    .host_valid  (1'b0),
    .host_ready  (host_ready),
    .host_data   (64'd0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // apb transfer
  task apb(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata);
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 200) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      rdata = apb_prdata;
      if (apb_pready !== 1'b1)
        fail("apb transfer never completes");
      else if (apb_pslverr !== 1'b0)
        fail("apb transfer ends with pslverr");
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_write(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    apb(1'b1, address, data, ignored);
  endtask

  task apb_read(input [11:0] address, output [31:0] data);
    apb(1'b0, address, 32'd0, data);
  endtask

  // fault injection, from the file that the script writes for this netlist
  integer fault = -1;
  `include "bist_faults.vh"

  reg [31:0] data;
  reg [31:0] status;
  reg [31:0] result;
  reg invert = 1'b0;
  integer started;
  integer finished;

  initial begin
    if ($test$plusargs("invert"))
      invert = 1'b1;
    if ($value$plusargs("fault=%d", fault))
      inject_fault(fault);

    // both resets held beyond their minimum lengths
    #(5 * APB_CLOCK_NS);
    presetn = 1'b1;
    #(12 * CLOCK_NS);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    apb_read(REG_BIST_RESULT, data);
    if (data !== 32'd0)
      fail("BIST_RESULT is not zero after reset");
    apb_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00)
      fail("STATUS shows BIST busy or done after reset");
    if (invert)
      apb_write(REG_CTRL, 32'h2);

    apb_write(REG_CMD, 32'h1);
    started = cycle;
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS.BIST_BUSY clear after BIST_START");

    // poll until done, with a watchdog
    while (!(status[1] === 1'b1 && status[0] === 1'b0) && cycle - started < WATCHDOG_CYCLES) begin
      repeat (POLL_CYCLES) @(negedge clk);
      apb_read(REG_STATUS, status);
      $display("poll cycle %0d status %b", cycle, status[2:0]);
      $fflush;
    end
    finished = cycle;
    if (!(status[1] === 1'b1 && status[0] === 1'b0))
      fail("BIST did not finish");

    apb_read(REG_BIST_RESULT, result);
    if (result[31:18] !== 14'd0)
      fail("BIST_RESULT bits 31:18 are not zero");
    apb_read(REG_CTRL, data);
    if (data !== {30'd0, invert, 1'b0})
      fail("CTRL after BIST does not read BIST_INVERT alone");
    apb_read(REG_STATUS, data);
    if (data[2:0] !== 3'b110)
      fail("STATUS after BIST is not WALKER_IDLE and BIST_DONE");

    $display("bist cycles %0d to %0d polls of %0d", started, finished, POLL_CYCLES);
    $display("bist result %b errors %0d", result[17:0], errors);
    $finish;
  end

endmodule
