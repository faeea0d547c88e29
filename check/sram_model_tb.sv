`timescale 1ns/1ps

// A_DLY and A_BIST_CLK are tied as in the RTL wrappers.
`define SRAM(name, instance, dout) \
  name instance ( \
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), \
    .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), \
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), \
    .A_BIST_BM(bist_bm));

// the kit's model, the project's and its three planted copies
`define SRAMS(size) \
  `SRAM(RM_IHPSG13_1P_``size``_c2_bm_bist, u_kit, kit_dout) \
  `SRAM(project_RM_IHPSG13_1P_``size``_c2_bm_bist, u_project, model_dout[0]) \
  `SRAM(planted_1_RM_IHPSG13_1P_``size``_c2_bm_bist, u_planted_1, model_dout[1]) \
  `SRAM(planted_2_RM_IHPSG13_1P_``size``_c2_bm_bist, u_planted_2, model_dout[2]) \
  `SRAM(planted_3_RM_IHPSG13_1P_``size``_c2_bm_bist, u_planted_3, model_dout[3])

module sram_model_bench #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input logic clk
);

  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int MODELS = 4;
  localparam int POOL = 8;

  // inputs of every macro
  logic                 men = 1'b0;
  logic                 wen = 1'b0;
  logic                 ren = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [BITS-1:0]      din = '0;
  logic [BITS-1:0]      bm = '0;
  logic                 bist_en = 1'b0;
  logic                 bist_men = 1'b0;
  logic                 bist_wen = 1'b0;
  logic                 bist_ren = 1'b0;
  logic [ADDR_BITS-1:0] bist_addr = '0;
  logic [BITS-1:0]      bist_din = '0;
  logic [BITS-1:0]      bist_bm = '0;
  wire  [BITS-1:0]      kit_dout;
  wire  [BITS-1:0]      model_dout [MODELS];

  if (WORDS == 512 && BITS == 64) begin : g_512x64
    `SRAMS(512x64)
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    `SRAMS(256x64)
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    `SRAMS(512x32)
  end else begin : g_none
    initial $fatal(1, "no kit SRAM of %0d x %0d", WORDS, BITS);
  end

  // expected contents, with the bits written at least once
  logic [BITS-1:0] expected [WORDS];
  logic [BITS-1:0] known [WORDS];
  logic [BITS-1:0] expected_dout = '0;
  logic [BITS-1:0] known_dout = '0;

  logic [ADDR_BITS-1:0] pool [POOL];
  int quiet_phase = 0;
  int quiet_extra = 0;
  int limit = 0;
  bit done = 1'b0;

  int cycles = 0;
  int reads [2];
  int writes [2];
  int masked_writes [2];
  int write_throughs [2];
  int bist_changes = 0;
  int compared = 0;
  int full_compared = 0;
  int unwritten_differ = 0;
  int expected_mismatches = 0;
  int mismatches [MODELS];
  int last_port = 0;
  int last_kind = 0;
  int last_addr = 0;

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  // A quarter of the masks are all ones, as the wrappers tie them, and the rest cover the table.
  function automatic logic [BITS-1:0] random_mask();
    int choice = $urandom_range(7);
    if (choice < 2)
      return '1;
    if (choice == 2)
      return '0;
    return random_word();
  endfunction

  // half the accesses go to a few addresses, so that reads find written words
  function automatic logic [ADDR_BITS-1:0] random_address();
    if ($urandom_range(1) == 1)
      return pool[$urandom_range(POOL - 1)];
    return ADDR_BITS'($urandom);
  endfunction

  initial begin
    pool[0] = '0;
    pool[1] = ADDR_BITS'(WORDS - 1);
    for (int i = 2; i < POOL; i++)
      pool[i] = ADDR_BITS'($urandom);
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = '0;
      known[i] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      reads[port] = 0;
      writes[port] = 0;
      masked_writes[port] = 0;
      write_throughs[port] = 0;
    end
    for (int model = 0; model < MODELS; model++)
      mismatches[model] = 0;
  end

  // Read data is compared in the middle of each cycle, and the next inputs are set up there.
  always @(negedge clk) begin
    if (!done) begin
      if (cycles > 0)
        compare();
      if (cycles < limit)
        drive();
      else
        done = 1'b1;
      cycles++;
    end
  end

  task automatic compare();
    if (known_dout != '0)
      compared++;
    if (known_dout == '1)
      full_compared++;
    if ((kit_dout | known_dout) != (model_dout[0] | known_dout))
      unwritten_differ++;
    if ((kit_dout & known_dout) != (expected_dout & known_dout)) begin
      expected_mismatches++;
      if (expected_mismatches <= 5)
        report("kit", "the bench's operation table", expected_dout);
    end
    for (int model = 0; model < MODELS; model++)
      if ((kit_dout & known_dout) != (model_dout[model] & known_dout)) begin
        mismatches[model]++;
        if (mismatches[model] <= 5)
          report(model == 0 ? "project" : $sformatf("planted_%0d", model), "kit", model_dout[model]);
      end
  endtask

  task automatic report(input string model, input string reference, input logic [BITS-1:0] value);
    string operation = "no operation";
    string port = "normal";
    string other = model == "kit" ? "expected" : model;
    if (last_kind == 1)
      operation = "read";
    else if (last_kind == 2)
      operation = "write";
    else if (last_kind == 3)
      operation = "write-through";
    if (last_port == 1)
      port = "BIST";
    $display("MISMATCH %0dx%0d %s cycle %0d: %s differs from %s after a %s on the %s port at %0d: kit %h %s %h written bits %h",
             WORDS, BITS, model, cycles, model, reference, operation, port, last_addr, kit_dout, other, value, known_dout);
  endtask

  task automatic drive();
    int choice;
    bit port_men;
    bit port_wen;
    bit port_ren;
    logic [ADDR_BITS-1:0] port_addr;
    logic [BITS-1:0] port_din;
    logic [BITS-1:0] port_bm;

    // Both enables are low in the cycle before, of and after a change of A_BIST_EN, as the
    // datasheet requires, and sometimes for up to three cycles more.
    if (quiet_phase == 0 && $urandom_range(63) == 0) begin
      quiet_phase = 1;
      quiet_extra = $urandom_range(3);
    end else if (quiet_phase == 1) begin
      quiet_phase = 2;
      bist_en = !bist_en;
      bist_changes++;
    end else if (quiet_phase == 2) begin
      quiet_phase = 3;
    end else if (quiet_phase == 3) begin
      if (quiet_extra == 0)
        quiet_phase = 0;
      else
        quiet_extra--;
    end

    // the port not selected by A_BIST_EN gets random inputs
    men = 1'($urandom);
    wen = 1'($urandom);
    ren = 1'($urandom);
    addr = ADDR_BITS'($urandom);
    din = random_word();
    bm = random_word();
    bist_men = 1'($urandom);
    bist_wen = 1'($urandom);
    bist_ren = 1'($urandom);
    bist_addr = ADDR_BITS'($urandom);
    bist_din = random_word();
    bist_bm = random_word();

    // read, write, write-through, enabled without an operation, or disabled
    choice = $urandom_range(99);
    port_men = choice < 80 && quiet_phase == 0;
    port_wen = (choice >= 30 && choice < 70) || (choice >= 80 && $urandom_range(1) == 1);
    port_ren = choice < 30 || (choice >= 55 && choice < 70) || (choice >= 80 && $urandom_range(1) == 1);
    port_addr = random_address();
    port_din = random_word();
    port_bm = random_mask();

    if (quiet_phase != 0) begin
      men = 1'b0;
      bist_men = 1'b0;
    end else if (bist_en) begin
      bist_men = port_men;
      bist_wen = port_wen;
      bist_ren = port_ren;
      bist_addr = port_addr;
      bist_din = port_din;
      bist_bm = port_bm;
    end else begin
      men = port_men;
      wen = port_wen;
      ren = port_ren;
      addr = port_addr;
      din = port_din;
      bm = port_bm;
    end

    // expected result of the access at the next rising edge
    if (port_men && (port_wen || port_ren)) begin
      last_port = bist_en;
      last_addr = port_addr;
    end
    if (port_men && port_wen) begin
      writes[bist_en]++;
      if (port_bm != '1)
        masked_writes[bist_en]++;
      expected[port_addr] = (expected[port_addr] & ~port_bm) | (port_din & port_bm);
      known[port_addr] = known[port_addr] | port_bm;
      last_kind = 2;
      if (port_ren) begin
        write_throughs[bist_en]++;
        expected_dout = expected[port_addr];
        known_dout = known[port_addr];
        last_kind = 3;
      end
    end else if (port_men && port_ren) begin
      reads[bist_en]++;
      expected_dout = expected[port_addr];
      known_dout = known[port_addr];
      last_kind = 1;
    end
  endtask

  task automatic summary();
    $display("sram %0dx%0d cycles %0d reads %0d/%0d writes %0d/%0d masked %0d/%0d write-throughs %0d/%0d bist_en changes %0d compared %0d full %0d unwritten %0d expected %0d",
             WORDS, BITS, limit, reads[0], reads[1], writes[0], writes[1], masked_writes[0], masked_writes[1],
             write_throughs[0], write_throughs[1], bist_changes, compared, full_compared, unwritten_differ,
             expected_mismatches);
    $display("sram %0dx%0d model project mismatches %0d", WORDS, BITS, mismatches[0]);
    for (int model = 1; model < MODELS; model++)
      $display("sram %0dx%0d model planted_%0d mismatches %0d", WORDS, BITS, model, mismatches[model]);
  endtask

endmodule

module sram_model_tb;

  logic clk = 1'b0;
  int cycles = 5000;

  always #5 clk = !clk;

  sram_model_bench #(.WORDS(512), .BITS(64)) u_512x64 (.clk(clk));
  sram_model_bench #(.WORDS(256), .BITS(64)) u_256x64 (.clk(clk));
  sram_model_bench #(.WORDS(512), .BITS(32)) u_512x32 (.clk(clk));

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // The bench model counts accesses beside a change of A_BIST_EN only outside a core reset.
    sram_guard_pkg::core_reset = 1'b0;

    u_512x64.limit = cycles;
    u_256x64.limit = cycles;
    u_512x32.limit = cycles;
    wait (u_512x64.done && u_256x64.done && u_512x32.done);
    u_512x64.summary();
    u_256x64.summary();
    u_512x32.summary();
    $display("bench model guard macros %0d changes %0d of %0d breaches %0d", sram_guard_pkg::macros,
             sram_guard_pkg::bist_changes, u_512x64.bist_changes + u_256x64.bist_changes + u_512x32.bist_changes,
             sram_guard_pkg::breaches);
    $finish;
  end

endmodule
