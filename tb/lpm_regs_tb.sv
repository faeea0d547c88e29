`timescale 1ns/1ps

// Counter saturation on the register file alone. No event stream reaches 2^32 in a simulation,
// so the bench deposits each counter close to the limit and then sends events. It forces the
// counters inside its own instance, which the benches of the whole design must not do.
module lpm_regs_tb;

  localparam logic [9:0] ADDR_CMD = 10'h001;
  localparam logic [9:0] ADDR_COUNTERS = 10'h008;
  localparam logic [31:0] LIMIT = 32'hffff_ffff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [11:2] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic enable;
  logic bist_invert;
  logic bist_start;
  logic [8:0] default_nexthop;
  logic [63:0] inject_mask;
  logic [7:0] inject_count;
  logic root_corrected = 1'b0;
  logic root_uncorrectable = 1'b0;
  logic [3:0] level_corrected = '0;
  logic [3:0] level_uncorrectable = '0;
  logic [3:0] level_mismatch = '0;
  logic [2:0] fences_set = '0;
  logic host_error = 1'b0;
  logic [2:0] fence_index;

  lpm_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .enable              (enable),
    .bist_invert         (bist_invert),
    .bist_start          (bist_start),
    .bist_busy           (1'b0),
    .bist_done           (1'b0),
    .bist_result         (18'd0),
    .default_nexthop     (default_nexthop),
    .inject_mask         (inject_mask),
    .inject_count        (inject_count),
    .inject_used         (1'b0),
    .walker_idle         (1'b1),
    .root_corrected      (root_corrected),
    .root_uncorrectable  (root_uncorrectable),
    .level_corrected     (level_corrected),
    .level_uncorrectable (level_uncorrectable),
    .level_mismatch      (level_mismatch),
    .fences_set          (fences_set),
    .host_error          (host_error),
    .fence_index         (fence_index),
    .fence_word          (32'd0),
    .root_error_word     (32'd0)
  );

  real period_ns = 8.695;
  int errors = 0;
  int checks = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // counter order: corrected, uncorrectable, mismatch, fences, host errors
  function automatic string counter_name(input int index);
    case (index)
      0: return "CNT_CORRECTED";
      1: return "CNT_UNCORRECTABLE";
      2: return "CNT_MISMATCH";
      3: return "CNT_FENCES";
      default: return "CNT_HOST_ERRORS";
    endcase
  endfunction

  // largest number of events a counter takes in one cycle
  function automatic int most_events(input int index);
    case (index)
      0, 1: return 5;
      2, 3: return 4;
      default: return 1;
    endcase
  endfunction

  // inputs change on the falling edge
  task automatic quiet();
    root_corrected = 1'b0;
    root_uncorrectable = 1'b0;
    level_corrected = '0;
    level_uncorrectable = '0;
    level_mismatch = '0;
    fences_set = '0;
    host_error = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic events(input int index, input int count);
    logic [4:0] ones;
    ones = 5'((1 << count) - 1);
    case (index)
      0: {root_corrected, level_corrected} = ones;
      1: {root_uncorrectable, level_uncorrectable} = ones;
      2: level_mismatch = ones[3:0];
      3: fences_set = 3'(count);
      default: host_error = ones[0];
    endcase
  endtask

  task automatic send(input int index, input int total);
    int left;
    int step;
    left = total;
    while (left > 0) begin
      step = (left < most_events(index)) ? left : most_events(index);
      events(index, step);
      left -= step;
      @(negedge clk);
      quiet();
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic deposit(input int index, input logic [31:0] value);
    @(negedge clk);
    case (index)
      0: force dut.counter[0] = value;
      1: force dut.counter[1] = value;
      2: force dut.counter[2] = value;
      3: force dut.counter[3] = value;
      default: force dut.counter[4] = value;
    endcase
    @(posedge clk);
    #(period_ns / 4.0);
    case (index)
      0: release dut.counter[0];
      1: release dut.counter[1];
      2: release dut.counter[2];
      3: release dut.counter[3];
      default: release dut.counter[4];
    endcase
    @(negedge clk);
  endtask

  task automatic expect_count(input int index, input logic [31:0] expected, input string label);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_COUNTERS + 10'(index);
    #(period_ns / 4.0);
    checks++;
    if (reg_rdata !== expected || reg_error !== 1'b0) begin
      errors++;
      $display("ERROR %s: %s reads %08h, expected %08h", label, counter_name(index), reg_rdata, expected);
    end
    @(negedge clk);
    quiet();
  endtask

  task automatic clear_counters();
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CMD;
    reg_wdata = 32'h2;
    @(negedge clk);
    quiet();
    @(negedge clk);
  endtask

  initial begin
    quiet();
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < 5; index++) begin
      // ordinary counting just below the limit
      deposit(index, LIMIT - 32'd20);
      expect_count(index, LIMIT - 32'd20, "deposit");
      send(index, 3);
      expect_count(index, LIMIT - 32'd17, "counting below the limit");

      // the largest step of one cycle lands exactly on all ones
      deposit(index, LIMIT - 32'(most_events(index)));
      send(index, most_events(index));
      expect_count(index, LIMIT, "step onto all ones");

      // a step across the limit stops at all ones, and more events leave it there
      deposit(index, LIMIT - 32'd1);
      send(index, most_events(index));
      expect_count(index, LIMIT, "step across all ones");
      send(index, 12);
      expect_count(index, LIMIT, "events at all ones");

      // the other counters kept their values
      for (int other = 0; other < 5; other++)
        if (other != index)
          expect_count(other, (other < index) ? LIMIT : 32'd0, "another counter's events");
    end

    clear_counters();
    for (int index = 0; index < 5; index++) begin
      expect_count(index, 32'd0, "COUNTERS_CLEAR from all ones");
      send(index, 2);
      expect_count(index, 32'd2, "counting after the clear");
    end

    $display("lpm_regs_tb: %0d counter reads checked", checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
