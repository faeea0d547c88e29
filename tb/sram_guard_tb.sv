// The macros' mode-change rule as the RTL checks it: no access in the cycle before, of or after
// a change of A_BIST_EN, with a core reset as the one exemption ("Sancerre-LPM specification",
// Memory BIST). One copy of each module that checks the rule (sram_256x64, sram_512x32,
// level_bank) is driven alone, chosen by +dut=root, nexthop or bank:
//   +case=mission  BIST accesses, then A_BIST_EN falls in the next cycle with rst_n high: the
//                  module's assertion must stop the run.
//   +case=entry    A_BIST_EN rises and the first BIST access reaches the macro in the next
//                  cycle with rst_n high: the module's second assertion must stop the run.
//   +case=reset    BIST accesses, then rst_n falls in mid-cycle and A_BIST_EN with it, as the
//                  select registers do; after the release a mode change with its quiet cycles:
//                  the run must end with GUARD PASS.
module sram_guard_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  string dut;
  string test_case;

  // one set of stimulus; only the chosen module gets it, the others stay idle
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic root_en = 1'b0;
  logic nexthop_en = 1'b0;
  logic bank_en = 1'b0;

  logic [63:0] root_dout;
  logic [31:0] nexthop_dout;
  logic [63:0] bank_data;
  logic bank_fail;

  sram_256x64 u_root (
    .clk (clk), .rst_n (rst_n),
    .men (1'b0), .wen (1'b0), .ren (1'b0), .addr ('0), .din ('0), .dout (root_dout),
    .bist_en (bist_en && root_en), .bist_men (bist_men && root_en), .bist_wen (bist_wen && root_en),
    .bist_ren (bist_ren && root_en), .bist_addr (bist_addr[7:0]), .bist_din ('0)
  );

  sram_512x32 u_nexthop (
    .clk (clk), .rst_n (rst_n),
    .men (1'b0), .wen (1'b0), .ren (1'b0), .addr ('0), .din ('0), .dout (nexthop_dout),
    .bist_en (bist_en && nexthop_en), .bist_men (bist_men && nexthop_en), .bist_wen (bist_wen && nexthop_en),
    .bist_ren (bist_ren && nexthop_en), .bist_addr (bist_addr), .bist_din ('0)
  );

  level_bank u_bank (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .read (1'b0), .read_row ('0), .write (1'b0), .write_row ('0), .write_data ('0),
    .bist_en (bist_en && bank_en), .bist_men (bist_men && bank_en), .bist_wen (bist_wen && bank_en),
    .bist_ren (bist_ren && bank_en), .bist_addr (bist_addr), .bist_data (1'b0), .bist_expect (1'b0),
    .bist_clear (1'b0), .read_data (bank_data), .bist_fail (bank_fail)
  );

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // writes then reads of a few words, driven at the falling edge
  task automatic accesses();
    for (int i = 0; i < 4; i++) begin
      bist_men = 1'b1;
      bist_wen = i < 2;
      bist_ren = i >= 2;
      bist_addr = 9'(i % 2);
      cycles(1);
    end
  endtask

  task automatic idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("dut=%s", dut) || !$value$plusargs("case=%s", test_case)) begin
      $display("GUARD ERROR: give +dut= and +case=");
      $fatal(1);
    end
    case (dut)
      "root": root_en = 1'b1;
      "nexthop": nexthop_en = 1'b1;
      "bank": bank_en = 1'b1;
      default: begin
        $display("GUARD ERROR: unknown +dut=%s", dut);
        $fatal(1);
      end
    endcase
    if (test_case != "mission" && test_case != "entry" && test_case != "reset") begin
      $display("GUARD ERROR: unknown +case=%s", test_case);
      $fatal(1);
    end

    cycles(3);
    rst_n = 1'b1;
    cycles(3);
    if (test_case == "entry") begin
      // level_bank registers its accesses before the macro, so it takes them a cycle earlier
      bist_en = 1'b1;
      if (dut != "bank")
        cycles(1);
      accesses();
      idle();
      cycles(4);
      $display("GUARD FAIL: %s took an access in the cycle after a mode change with rst_n high", dut);
      $finish;
    end
    // entry with a quiet cycle before, of and after the change
    bist_en = 1'b1;
    cycles(2);
    accesses();
    if (test_case == "mission") begin
      // the last access was in the cycle before: A_BIST_EN falls without its quiet cycle
      idle();
      bist_en = 1'b0;
      cycles(4);
      $display("GUARD FAIL: %s took a mode change after an access with rst_n high", dut);
      $finish;
    end
    // a core reset in the middle of the cycle after an access drops A_BIST_EN at once
    #2;
    rst_n = 1'b0;
    bist_en = 1'b0;
    idle();
    cycles(4);
    rst_n = 1'b1;
    cycles(3);
    // a legal change in mission after the release
    bist_en = 1'b1;
    cycles(2);
    accesses();
    // two idle cycles, since level_bank registers its accesses before the macro
    idle();
    cycles(2);
    bist_en = 1'b0;
    cycles(4);
    $display("GUARD PASS: %s", dut);
    $finish;
  end
endmodule
