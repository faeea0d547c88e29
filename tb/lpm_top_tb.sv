`timescale 1ns/1ps

module lpm_top_tb;

  localparam int LATENCY = 30;
  localparam int HOLD = 32;
  localparam int WINDOW = 32;
  localparam real PCLK_NS = 20.0;
  localparam int SCRUB_SETTLE = 64;

  // march c- test order, 10 accesses a word
  localparam int BIST_BANK_CYCLES = 10 * 4 * 512;
  localparam int BIST_ROOT_CYCLES = 10 * 256;
  localparam int BIST_NEXTHOP_CYCLES = 10 * 512;
  localparam int BIST_ENTRY_CYCLES = 64;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_RESULT = 12'h00C;
  localparam logic [11:0] REG_DEFAULT_NEXTHOP = 12'h010;
  localparam logic [11:0] REG_INJECT_LO = 12'h014;
  localparam logic [11:0] REG_INJECT_HI = 12'h018;
  localparam logic [11:0] REG_INJECT_COUNT = 12'h01C;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h020;
  localparam logic [11:0] REG_PARAM = 12'h034;
  localparam logic [11:0] REG_FENCE0 = 12'h100;
  localparam logic [11:0] REG_ROOT_ERROR0 = 12'h120;

  localparam int CNT_CORRECTED = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_MISMATCH = 2;
  localparam int CNT_FENCES = 3;
  localparam int CNT_HOST_ERRORS = 4;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic lkp_valid = 1'b0;
  logic lkp_ready;
  logic [31:0] lkp_dst = '0;
  logic [15:0] lkp_tag = '0;
  logic res_valid;
  logic [15:0] res_tag;
  logic [31:0] res_nexthop;
  logic host_valid = 1'b0;
  logic host_ready;
  logic [63:0] host_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  lpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_dst(lkp_dst),
    .lkp_tag(lkp_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_nexthop(res_nexthop),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_data(host_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 8.695;
  string test_name = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // reporting
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // sec-ded (64,57)
  logic [56:0] check_mask [6];
  logic [63:0] correction [64];

  function automatic void build_code();
    int j;
    j = 0;
    for (int i = 0; i < 6; i++)
      check_mask[i] = '0;
    correction[0] = 64'd1 << 63;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++)
          if (position[i])
            check_mask[i][j] = 1'b1;
        correction[position] = 64'd1 << j;
        j++;
      end
    end
    for (int i = 0; i < 6; i++)
      correction[1 << i] = 64'd1 << (57 + i);
  endfunction

  function automatic logic [5:0] check_bits(input logic [56:0] data);
    return {^(data & check_mask[5]), ^(data & check_mask[4]), ^(data & check_mask[3]),
            ^(data & check_mask[2]), ^(data & check_mask[1]), ^(data & check_mask[0])};
  endfunction

  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [62:0] word;
    word = {check_bits(data), data};
    return {^word, word};
  endfunction

  // outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [1:0] decode(input logic [63:0] word, output logic [63:0] fixed);
    logic [5:0] syndrome;
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    fixed = word;
    if (!(^word))
      return (syndrome == 0) ? 2'd0 : 2'd2;
    fixed = word ^ correction[syndrome];
    return 2'd1;
  endfunction

  // word formats
  function automatic logic [56:0] root_data(input bit child_valid, input int array, input int default_index,
                                            input int version);
    logic [56:0] data;
    data = '0;
    data[0] = child_valid;
    data[5:1] = 5'(array);
    data[14:6] = 9'(default_index);
    data[16:15] = 2'(version);
    return data;
  endfunction

  function automatic logic [56:0] node_data(input bit child_valid, input int array, input bit hop_valid,
                                            input int hop, input int version);
    logic [56:0] data;
    data = '0;
    data[0] = child_valid;
    data[5:1] = 5'(array);
    data[6] = hop_valid;
    data[15:7] = 9'(hop);
    data[17:16] = 2'(version);
    return data;
  endfunction

  function automatic logic [63:0] header(input int table_code, input int count, input int start);
    return {4'(table_code), 12'b0, 16'(count), 21'b0, 11'(start)};
  endfunction

  function automatic logic [31:0] destination(input int subtree, input int e2, input int e3, input int e4,
                                              input int e5);
    return {8'(subtree), 6'(e2), 6'(e3), 6'(e4), 6'(e5)};
  endfunction

  // shadow of the image and of the core registers
  logic [63:0] root_mem [256];
  logic [63:0] node_mem [2:5][2048];
  logic [31:0] nexthop_mem [512];
  bit root_known [256];
  bit node_known [2:5][2048];
  bit nexthop_known [512];
  bit root_doubt [256];
  bit node_doubt [2:5][2048];
  bit fence [256];
  logic [1:0] fence_version [256];
  bit root_error [256];
  bit commit_pending [256];
  logic [63:0] commit_word [256];
  bit switched [256];
  int fence_inflight [256];
  longint fence_earliest [256];
  longint count_expect [5];
  bit counts_exact = 1'b1;
  logic [8:0] default_index = '0;
  logic [63:0] inject_mask = '0;
  int inject_count = 0;
  bit enable_expect = 1'b0;

  // host stream parser
  int parse_table = 0;
  int parse_left = 0;
  logic [10:0] parse_address = '0;
  bit parse_discard = 1'b0;
  logic [13:0] recent_writes [$];

  typedef struct packed {
    logic [2:0]  stage;
    logic [10:0] address;
    logic [63:0] word;
    logic [63:0] fixed;
    logic [63:0] due;
  } scrub_t;

  scrub_t scrubs [$];

  function automatic void shadow_core_reset();
    for (int s = 0; s < 256; s++) begin
      fence[s] = 1'b0;
      fence_version[s] = '0;
      root_error[s] = 1'b0;
      fence_inflight[s] = 0;
      fence_earliest[s] = 64'h7fff_ffff_ffff;
      switched[s] = 1'b0;
      if (commit_pending[s])
        root_known[s] = 1'b0;
      commit_pending[s] = 1'b0;
    end
    for (int i = 0; i < 5; i++)
      count_expect[i] = 0;
    counts_exact = 1'b1;
    default_index = '0;
    inject_mask = '0;
    inject_count = 0;
    enable_expect = 1'b0;
    parse_left = 0;
    parse_table = 0;
    parse_discard = 1'b0;
    // writes still in a window or queue are lost with the reset
    foreach (recent_writes[i]) begin
      if (recent_writes[i][13:11] == 3'd6)
        nexthop_known[recent_writes[i][8:0]] = 1'b0;
      else if (recent_writes[i][13:11] != 3'd1)
        node_known[recent_writes[i][13:11]][recent_writes[i][10:0]] = 1'b0;
    end
    recent_writes.delete();
    foreach (scrubs[i]) begin
      if (scrubs[i].stage == 3'd1)
        root_doubt[scrubs[i].address[7:0]] = 1'b1;
      else
        node_doubt[scrubs[i].stage][scrubs[i].address] = 1'b1;
    end
    scrubs.delete();
  endfunction

  function automatic void shadow_power_up();
    for (int s = 0; s < 256; s++) begin
      root_known[s] = 1'b0;
      root_doubt[s] = 1'b0;
      commit_pending[s] = 1'b0;
    end
    for (int level = 2; level <= 5; level++)
      for (int a = 0; a < 2048; a++) begin
        node_known[level][a] = 1'b0;
        node_doubt[level][a] = 1'b0;
      end
    for (int i = 0; i < 512; i++)
      nexthop_known[i] = 1'b0;
    recent_writes.delete();
    scrubs.delete();
    shadow_core_reset();
  endfunction

  // march c- leaves zeros in every word, which is a clean codeword
  function automatic void shadow_bist();
    for (int s = 0; s < 256; s++) begin
      root_mem[s] = '0;
      root_known[s] = 1'b1;
      root_doubt[s] = 1'b0;
      fence[s] = 1'b0;
      fence_version[s] = '0;
      root_error[s] = 1'b0;
      commit_pending[s] = 1'b0;
    end
    for (int level = 2; level <= 5; level++)
      for (int a = 0; a < 2048; a++) begin
        node_mem[level][a] = '0;
        node_known[level][a] = 1'b1;
        node_doubt[level][a] = 1'b0;
      end
    for (int i = 0; i < 512; i++) begin
      nexthop_mem[i] = '0;
      nexthop_known[i] = 1'b1;
    end
    recent_writes.delete();
    scrubs.delete();
    enable_expect = 1'b0;
    parse_left = 0;
  endfunction

  function automatic void resolve_commits();
    logic [63:0] fixed;
    for (int s = 0; s < 256; s++) begin
      if (commit_pending[s]) begin
        void'(decode(commit_word[s], fixed));
        root_mem[s] = commit_word[s];
        root_known[s] = 1'b1;
        root_doubt[s] = 1'b0;
        fence_version[s] = fixed[16:15];
        fence[s] = 1'b0;
        root_error[s] = 1'b0;
        commit_pending[s] = 1'b0;
      end
    end
  endfunction

  function automatic logic [63:0] inject(input logic [63:0] word);
    if (inject_count > 0) begin
      inject_count--;
      return word ^ inject_mask;
    end
    return word;
  endfunction

  longint host_accepts = 0;
  longint last_host_accept = 0;
  longint last_root_accept = 0;
  longint headers_after = 64'h7fff_ffff_ffff;
  bit bist_requested = 1'b0;

  function automatic void host_accept(input logic [63:0] beat);
    logic [63:0] word;
    host_accepts++;
    last_host_accept = cycle;
    // a beat is taken only when no earlier commit waits
    resolve_commits();
    if (parse_left == 0) begin
      parse_table = int'(beat[63:60]);
      parse_left = int'(beat[47:32]);
      parse_address = beat[10:0];
      parse_discard = !(parse_table >= 1 && parse_table <= 6);
      if (parse_discard)
        count_expect[CNT_HOST_ERRORS]++;
      if (bist_requested && cycle > headers_after)
        fail("header beat taken after the BIST request");
      return;
    end
    if (!parse_discard) begin
      case (parse_table)
        1: begin
          word = inject(encode(beat[56:0]));
          commit_pending[parse_address[7:0]] = 1'b1;
          commit_word[parse_address[7:0]] = word;
          switched[parse_address[7:0]] = 1'b0;
          last_root_accept = cycle;
        end
        6: begin
          nexthop_mem[parse_address[8:0]] = beat[31:0];
          nexthop_known[parse_address[8:0]] = 1'b1;
          recent_writes.push_back({3'd6, 2'b0, parse_address[8:0]});
        end
        default: begin
          word = inject(encode(beat[56:0]));
          node_mem[parse_table][parse_address] = word;
          node_known[parse_table][parse_address] = 1'b1;
          node_doubt[parse_table][parse_address] = 1'b0;
          recent_writes.push_back({3'(parse_table), parse_address});
        end
      endcase
    end
    parse_address = parse_address + 11'd1;
    parse_left--;
  endfunction

  // walk of the lookup rules over the shadow
  typedef struct packed {
    logic [8:0]       index;
    logic [5:1]       corrected;
    logic [5:1]       uncorrectable;
    logic [5:1]       mismatch;
    logic             fence;
    logic [1:0]       version;
    logic [5:2][10:0] address;
    logic             known;
  } walk_t;

  function automatic walk_t walk(input logic [31:0] dst, input logic [63:0] root_word, input bit fenced);
    walk_t result;
    logic [63:0] fixed;
    logic [1:0] outcome;
    logic [4:0] array;
    logic [8:0] default_hop;
    logic [1:0] version;
    logic [10:0] address;
    result = '0;
    result.known = 1'b1;
    outcome = decode(root_word, fixed);
    if (outcome == 2'd2) begin
      result.uncorrectable[1] = 1'b1;
      result.index = default_index;
      result.known = nexthop_known[default_index];
      return result;
    end
    if (outcome == 2'd1)
      result.corrected[1] = 1'b1;
    array = fixed[5:1];
    default_hop = fixed[14:6];
    version = fixed[16:15];
    result.index = default_hop;
    result.version = version;
    if (!fenced && fixed[0]) begin
      for (int level = 2; level <= 5; level++) begin
        address = {array, dst[23 - 6 * (level - 2) -: 6]};
        result.address[level] = address;
        if (!node_known[level][address])
          result.known = 1'b0;
        outcome = decode(node_mem[level][address], fixed);
        if (outcome == 2'd2 || fixed[17:16] != version) begin
          if (outcome == 2'd2)
            result.uncorrectable[level] = 1'b1;
          else
            result.mismatch[level] = 1'b1;
          result.fence = 1'b1;
          result.index = default_hop;
          break;
        end
        if (outcome == 2'd1)
          result.corrected[level] = 1'b1;
        if (fixed[6])
          result.index = fixed[15:7];
        if (!fixed[0] || level == 5)
          break;
        array = fixed[5:1];
      end
    end
    if (!nexthop_known[result.index])
      result.known = 1'b0;
    return result;
  endfunction

  function automatic int fence_level(input walk_t result);
    for (int level = 2; level <= 5; level++)
      if (result.uncorrectable[level] || result.mismatch[level])
        return level;
    return 2;
  endfunction

  // scoreboard
  typedef struct packed {
    logic [15:0] tag;
    logic [63:0] accepted;
    logic [31:0] dst;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    walk_t       walk_a;
    walk_t       walk_b;
    logic        watch;
    logic        special;
  } expect_t;

  expect_t scoreboard [$];
  longint results = 0;
  longint lookups_accepted = 0;

  typedef struct packed {
    logic [31:0] dst;
    logic        checked;
    logic [8:0]  reference;
    logic [63:0] not_before;
  } item_t;

  item_t lookup_queue [$];
  logic [31:0] background [$];
  bit background_on = 1'b0;
  int background_next = 0;
  bit garble = 1'b0;
  int gap_percent = 0;
  bit special_armed = 1'b0;
  longint special_cycle = 0;
  logic [31:0] special_dst = '0;
  longint special_accepted = 0;
  bit special_done = 1'b0;
  logic [31:0] special_result = '0;
  int presented = 0;
  logic [15:0] next_tag = '0;

  // A directed case arms the fence boundary on one subtree. The first lookup accepted there
  // meets the error at the armed level, and two later ones are judged exactly: the one
  // accepted 5k cycles after it still walks, the next takes the default route.
  bit boundary_armed = 1'b0;
  logic [7:0] boundary_subtree = '0;
  int boundary_level = 0;
  longint boundary_origin = -1;
  int boundary_checked = 0;

  function automatic int boundary_offset(input logic [7:0] subtree);
    if (!boundary_armed || subtree != boundary_subtree || boundary_origin < 0)
      return -1;
    if (cycle == boundary_origin + 5 * boundary_level)
      return 0;
    if (cycle == boundary_origin + 5 * boundary_level + 1)
      return 1;
    return -1;
  endfunction

  function automatic void accept_lookup(input logic [31:0] dst, input bit checked, input logic [8:0] reference,
                                        input bit special);
    expect_t entry;
    logic [7:0] subtree;
    bit dual;
    int exact;
    longint reach;
    subtree = dst[31:24];
    entry = '0;
    entry.tag = lkp_tag;
    entry.accepted = 64'(cycle);
    entry.dst = dst;
    entry.special = special;
    if (!root_known[subtree])
      fail($sformatf("bench looks up %08h, whose root word it never wrote", dst));
    exact = boundary_offset(subtree);
    entry.walk_a = walk(dst, root_mem[subtree], fence[subtree] || exact == 1);
    entry.walk_b = entry.walk_a;
    dual = 1'b0;
    if (exact >= 0)
      boundary_checked++;
    if (boundary_armed && subtree == boundary_subtree && boundary_origin < 0) begin
      boundary_origin = cycle;
      if (!entry.walk_a.fence || fence_level(entry.walk_a) != boundary_level)
        fail($sformatf("bench: fence boundary lookup %08h does not meet an error at level %0d", dst, boundary_level));
    end
    if (commit_pending[subtree]) begin
      entry.walk_b = walk(dst, commit_word[subtree], 1'b0);
      entry.watch = 1'b1;
      dual = 1'b1;
    end else if (exact < 0 && fence_inflight[subtree] > 0 && cycle >= fence_earliest[subtree]) begin
      entry.walk_b = walk(dst, root_mem[subtree], 1'b1);
      dual = 1'b1;
    end
    if (!entry.walk_a.known || !entry.walk_b.known)
      fail($sformatf("bench walk of %08h reads a word it never wrote", dst));
    if (checked && entry.walk_a.index != reference && !(dual && entry.walk_b.index == reference))
      fail($sformatf("bench walk of %08h gives index %0d, the case file %0d", dst, entry.walk_a.index, reference));
    entry.expect_a = nexthop_mem[entry.walk_a.index];
    entry.expect_b = nexthop_mem[entry.walk_b.index];
    if (entry.walk_a.fence || entry.walk_b.fence) begin
      reach = cycle + 5 * fence_level(entry.walk_a.fence ? entry.walk_a : entry.walk_b) - 6;
      if (fence_inflight[subtree] == 0 || fence_earliest[subtree] > reach)
        fence_earliest[subtree] = reach;
      fence_inflight[subtree]++;
    end
    if (special) begin
      special_accepted = cycle;
      special_armed = 1'b0;
    end
    scoreboard.push_back(entry);
    lookups_accepted++;
  endfunction

  function automatic void note_correction(input int stage, input logic [10:0] address, input longint accepted);
    logic [63:0] word;
    logic [63:0] fixed;
    bit doubt;
    bit same;
    bit busy;
    scrub_t scrub;
    word = (stage == 1) ? root_mem[address[7:0]] : node_mem[stage][address];
    doubt = (stage == 1) ? root_doubt[address[7:0]] : node_doubt[stage][address];
    same = 1'b0;
    busy = 1'b0;
    foreach (scrubs[i]) begin
      if (scrubs[i].stage == 3'(stage)) begin
        busy = 1'b1;
        if (scrubs[i].address == address)
          same = 1'b1;
      end
    end
    if (doubt || same) begin
      counts_exact = 1'b0;
    end else if (busy) begin
      // the scrub entry may still be busy, so this scrub may be dropped
      if (stage == 1)
        root_doubt[address[7:0]] = 1'b1;
      else
        node_doubt[stage][address] = 1'b1;
    end else begin
      void'(decode(word, fixed));
      scrub.stage = 3'(stage);
      scrub.address = address;
      scrub.word = word;
      scrub.fixed = fixed;
      scrub.due = 64'(accepted + SCRUB_SETTLE);
      scrubs.push_back(scrub);
    end
  endfunction

  function automatic void count_walk(input walk_t result, input logic [7:0] subtree, input longint accepted);
    for (int stage = 1; stage <= 5; stage++) begin
      if (result.corrected[stage]) begin
        count_expect[CNT_CORRECTED]++;
        note_correction(stage, (stage == 1) ? {3'b0, subtree} : result.address[stage], accepted);
      end
      if (result.uncorrectable[stage])
        count_expect[CNT_UNCORRECTABLE]++;
      if (result.mismatch[stage])
        count_expect[CNT_MISMATCH]++;
    end
    if (result.uncorrectable[1])
      root_error[subtree] = 1'b1;
  endfunction

  function automatic void check_result(input expect_t entry);
    bit match_a;
    bit match_b;
    walk_t taken;
    logic [7:0] subtree;
    subtree = entry.dst[31:24];
    results++;
    if (entry.accepted + LATENCY != 64'(cycle))
      fail($sformatf("result of tag %04h (dst %08h) after %0d cycles", entry.tag, entry.dst,
                     cycle - longint'(entry.accepted)));
    if (res_tag !== entry.tag)
      fail($sformatf("result tag %04h, expected %04h (dst %08h accepted in cycle %0d)", res_tag, entry.tag,
                     entry.dst, entry.accepted));
    match_a = (res_nexthop === entry.expect_a);
    match_b = (res_nexthop === entry.expect_b);
    if (!match_a && !match_b)
      fail($sformatf("dst %08h tag %04h gave %08h, expected %08h (index %0d)%s", entry.dst, entry.tag,
                     res_nexthop, entry.expect_a, entry.walk_a.index,
                     (entry.expect_a != entry.expect_b) ?
                       $sformatf(" or %08h (index %0d)", entry.expect_b, entry.walk_b.index) : ""));
    if (entry.watch && entry.expect_a != entry.expect_b) begin
      if (match_b)
        switched[subtree] = 1'b1;
      else if (match_a && switched[subtree])
        fail($sformatf("dst %08h accepted in cycle %0d saw the old tree after a later-accepted lookup saw the new one",
                       entry.dst, entry.accepted));
    end
    taken = (match_b && !match_a) ? entry.walk_b : entry.walk_a;
    if (entry.walk_a != entry.walk_b && match_a == match_b &&
        (entry.walk_a.corrected != entry.walk_b.corrected || entry.walk_a.uncorrectable != entry.walk_b.uncorrectable ||
         entry.walk_a.mismatch != entry.walk_b.mismatch || entry.walk_a.fence != entry.walk_b.fence))
      counts_exact = 1'b0;
    count_walk(taken, subtree, longint'(entry.accepted));
    if (entry.walk_a.fence || entry.walk_b.fence) begin
      fence_inflight[subtree]--;
      if (fence_inflight[subtree] == 0)
        fence_earliest[subtree] = 64'h7fff_ffff_ffff;
    end
    if (taken.fence) begin
      if (commit_pending[subtree])
        counts_exact = 1'b0;
      else if (taken.version == fence_version[subtree] && !fence[subtree]) begin
        fence[subtree] = 1'b1;
        count_expect[CNT_FENCES]++;
      end
    end
    if (entry.special) begin
      special_done = 1'b1;
      special_result = res_nexthop;
    end
  endfunction

  function automatic void apply_scrubs();
    logic [7:0] subtree;
    while (scrubs.size() > 0 && scrubs[0].due <= 64'(cycle)) begin
      if (scrubs[0].stage == 3'd1) begin
        subtree = scrubs[0].address[7:0];
        if (root_mem[subtree] == scrubs[0].word && scrubs[0].fixed[16:15] == fence_version[subtree])
          root_mem[subtree] = scrubs[0].fixed;
      end else if (node_mem[scrubs[0].stage][scrubs[0].address] == scrubs[0].word) begin
        node_mem[scrubs[0].stage][scrubs[0].address] = scrubs[0].fixed;
      end
      void'(scrubs.pop_front());
    end
  endfunction

  // lookup and host drivers, on the falling edge
  logic [63:0] host_queue [$];
  longint host_not_before = 0;
  bit host_pause = 1'b0;
  item_t presented_item;

  always @(negedge clk) begin
    presented = 0;
    lkp_valid <= 1'b0;
    if (special_armed && cycle + 1 >= special_cycle) begin
      presented = 3;
    end else if (lookup_queue.size() > 0 && cycle + 1 >= longint'(lookup_queue[0].not_before)) begin
      if (random_below(100) >= gap_percent)
        presented = 1;
    end else if (background_on && background.size() > 0 &&
                 (lookup_queue.size() == 0 || lookup_queue[0].not_before != 0)) begin
      if (random_below(100) >= gap_percent)
        presented = 2;
    end
    if (presented != 0) begin
      lkp_valid <= 1'b1;
      lkp_tag <= next_tag;
      case (presented)
        1: lkp_dst <= lookup_queue[0].dst;
        2: lkp_dst <= background[background_next];
        default: lkp_dst <= special_dst;
      endcase
    end
    // the inputs may change freely while lkp_ready is low
    if (garble && lkp_ready === 1'b0) begin
      presented = 4;
      lkp_valid <= random32() [0];
      lkp_dst <= random32();
      lkp_tag <= 16'(random32());
    end
    if (!host_pause && host_queue.size() > 0 && cycle + 1 >= host_not_before) begin
      host_valid <= 1'b1;
      host_data <= host_queue[0];
    end else begin
      host_valid <= 1'b0;
      host_data <= {random32(), random32()};
    end
  end

  // monitor, on the rising edge
  bit started = 1'b0;
  int since_reset = 0;
  bit ready_rule = 1'b0;
  bit ready_always = 1'b0;
  bit ready_low_only = 1'b0;
  logic [7:0] ready_history = '0;
  int ready_samples = 0;
  longint ready_low [$];
  longint ready_low_count = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (started) begin
      if (rst_n === 1'b0)
        since_reset = 0;
      else if (since_reset < 1000)
        since_reset++;

      // results
      if (res_valid === 1'b1) begin
        if (scoreboard.size() == 0)
          fail($sformatf("result (tag %04h, %08h) with no lookup in flight", res_tag, res_nexthop));
        else
          check_result(scoreboard.pop_front());
      end else if (res_valid !== 1'b0 && rst_n === 1'b1) begin
        fail("res_valid is unknown");
      end else if (rst_n === 1'b1 && since_reset > 0 && (res_tag !== '0 || res_nexthop !== '0)) begin
        fail($sformatf("res_tag %04h and res_nexthop %08h not zero while res_valid is low", res_tag, res_nexthop));
      end
      while (scoreboard.size() > 0 && scoreboard[0].accepted + LATENCY < 64'(cycle)) begin
        fail($sformatf("no result for tag %04h (dst %08h) accepted in cycle %0d", scoreboard[0].tag,
                       scoreboard[0].dst, scoreboard[0].accepted));
        void'(scoreboard.pop_front());
      end
      apply_scrubs();

      // ready rules
      if (since_reset <= 3 && (lkp_ready === 1'b1 || host_ready === 1'b1))
        fail($sformatf("ready high %0d cycles after the core reset rose", since_reset));
      if (rst_n === 1'b1 && since_reset > 3 && (lkp_ready !== 1'b0 && lkp_ready !== 1'b1 ||
                                                host_ready !== 1'b0 && host_ready !== 1'b1))
        fail("lkp_ready or host_ready is unknown");
      if (ready_low_only && lkp_ready === 1'b1)
        fail("lkp_ready high while it must stay low");
      if (ready_always && lkp_ready !== 1'b1)
        fail("lkp_ready low with no write waiting");
      if (lkp_ready === 1'b0) begin
        ready_low_count++;
        ready_low.push_back(cycle);
        if (ready_low.size() > 256)
          void'(ready_low.pop_front());
      end
      if (ready_rule) begin
        ready_history = {ready_history[6:0], lkp_ready === 1'b1};
        if (ready_samples < 8)
          ready_samples++;
        else if ($countones(ready_history) < 7)
          fail($sformatf("lkp_ready high in only %0d of the last 8 cycles", $countones(ready_history)));
      end else begin
        ready_samples = 0;
      end

      // accepted beats and lookups
      if (host_valid && host_ready === 1'b1) begin
        host_accept(host_queue.pop_front());
      end
      if (lkp_valid && lkp_ready === 1'b1) begin
        case (presented)
          1: begin
            accept_lookup(lookup_queue[0].dst, lookup_queue[0].checked, lookup_queue[0].reference, 1'b0);
            void'(lookup_queue.pop_front());
          end
          2: begin
            accept_lookup(background[background_next], 1'b0, '0, 1'b0);
            background_next = (background_next + 1) % background.size();
          end
          3: accept_lookup(special_dst, 1'b0, '0, 1'b1);
          default: fail("bench lost track of a presented lookup");
        endcase
        next_tag = next_tag + 16'd1;
      end
    end
  end

  // the SRAM models judge changes of A_BIST_EN from the end of the power-on reset, and none in a core reset
  always @(negedge rst_n) begin
    sram_guard_pkg::core_reset = 1'b1;
  end

  always @(posedge rst_n) begin
    if (started)
      sram_guard_pkg::core_reset = 1'b0;
  end

  always @(negedge rst_n) begin
    core_reset_fall_ns = $realtime;
    core_reset_fall_cycle = cycle;
    if (started) begin
      scoreboard.delete();
      special_armed = 1'b0;
      shadow_core_reset();
    end
  end

  // apb master, on pclk
  bit apb_abort = 1'b0;
  longint apb_transfers = 0;

  // one process runs every transfer, so that the tasks below stay small where they are inlined
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_slverr = 1'b0;
  bit apb_response_completed = 1'b0;
  realtime apb_completed_ns = 0.0;
  realtime core_reset_fall_ns = 0.0;
  longint core_reset_fall_cycle = 0;
  event apb_go;
  event apb_done;

  always begin
    int waited;
    @(apb_go);
    apb_response_completed = 1'b0;
    apb_response_data = '0;
    apb_response_slverr = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && !apb_abort && waited <= 500) begin
      @(negedge pclk);
      waited++;
    end
    if (waited > 500)
      fail($sformatf("apb transfer to %03h never completes", apb_request_address));
    if (apb_pready === 1'b1 && !apb_abort) begin
      apb_response_data = apb_prdata;
      apb_response_slverr = apb_pslverr;
      apb_response_completed = 1'b1;
      apb_completed_ns = $realtime + PCLK_NS / 2.0;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_transfers++;
    ->apb_done;
  end

  // apb_pready only ends a transfer, so it must never be high outside an access phase. The check
  // samples late in the cycle, where the master's and the bridge's outputs have settled.
  always @(negedge pclk) begin
    #(PCLK_NS / 4.0);
    if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    ->apb_go;
    @(apb_done);
    rdata = apb_response_data;
    slverr = apb_response_slverr;
    completed = apb_response_completed;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, data, rdata, slverr, completed);
    if (slverr)
      fail($sformatf("apb write to %03h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, data, slverr, completed);
    if (slverr)
      fail($sformatf("apb read of %03h ended with pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", label, address, data, expected));
  endtask

  // common sequences
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint reset_length_ns();
    return longint'(((10.0 * period_ns > 4.0 * PCLK_NS) ? 10.0 * period_ns : 4.0 * PCLK_NS) + 0.999);
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    shadow_power_up();
    #(5.0 * PCLK_NS);
    presetn = 1'b1;
    #(12.0 * period_ns);
    @(negedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    wait_cycles(20);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(reset_length_ns());
    rst_n = 1'b1;
    settle_after_core_reset();
  endtask

  // an access that starts within 3 pclk cycles after the core reset rises may end with pslverr
  task automatic settle_after_core_reset();
    repeat (5) @(negedge pclk);
  endtask

  task automatic wait_host(input int limit);
    int waited;
    waited = 0;
    while (host_queue.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (host_queue.size() > 0)
      fail($sformatf("host stream stalled with %0d beats left", host_queue.size()));
  endtask

  task automatic wait_results();
    int waited;
    waited = 0;
    while ((lookup_queue.size() > 0 || scoreboard.size() > 0 || special_armed) && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_queue.size() > 0 || scoreboard.size() > 0)
      fail("lookups did not drain");
  endtask

  task automatic set_enable(input bit on);
    apb_write(REG_CTRL, {31'b0, on});
    enable_expect = on;
    if (on) begin
      wait_cycles(60);
      if (lkp_ready !== 1'b1 && host_queue.size() == 0)
        note("lkp_ready still low 60 cycles after ENABLE");
    end
  endtask

  function automatic void push_burst_header(input int table_code, input int start, input int count);
    host_queue.push_back(header(table_code, count, start));
  endfunction

  function automatic void push_root(input int subtree, input logic [56:0] data);
    host_queue.push_back(header(1, 1, subtree));
    host_queue.push_back({7'b0, data});
  endfunction

  function automatic void push_node(input int level, input int address, input logic [56:0] data);
    host_queue.push_back(header(level, 1, address));
    host_queue.push_back({7'b0, data});
  endfunction

  function automatic void push_nexthop(input int index, input logic [31:0] value);
    host_queue.push_back(header(6, 1, index));
    host_queue.push_back({32'b0, value});
  endfunction

  // loop bounds that are not constants keep the simulator from unrolling the test loops
  int loop_bound = 0;

  // a full array of level nodes, every entry leading on to the same array number
  function automatic void push_chain_array(input int level, input int array, input int version, input int hop_base);
    push_burst_header(level, array * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(level < 5, array, (e % 3) != 0, hop_base + (level - 2) * 16 + e % 16,
                                           version)});
  endfunction

  function automatic void push_chain(input int array, input int version, input int hop_base);
    for (int level = 5; level >= 2; level--)
      push_chain_array(level, array, version, hop_base);
  endfunction

  task automatic plant(input logic [63:0] mask, input int count);
    apb_write(REG_INJECT_LO, mask[31:0]);
    apb_write(REG_INJECT_HI, mask[63:32]);
    apb_write(REG_INJECT_COUNT, count);
    inject_mask = mask;
    inject_count = count;
  endtask

  task automatic plant_root(input int subtree, input logic [56:0] data, input logic [63:0] mask);
    wait_idle();
    plant(mask, 1);
    push_root(subtree, data);
    wait_idle();
    apb_check(REG_INJECT_COUNT, 0, "injection count after one root word");
  endtask

  task automatic plant_node(input int level, input int address, input logic [56:0] data, input logic [63:0] mask);
    wait_idle();
    plant(mask, 1);
    push_node(level, address, data);
    wait_idle();
    apb_check(REG_INJECT_COUNT, 0, "injection count after one node word");
  endtask

  // the longer checks run in one process, so that the tasks that request them stay small
  localparam int SERVICE_WAIT_IDLE = 0;
  localparam int SERVICE_READ_COUNTERS = 1;
  localparam int SERVICE_CHECK_COUNTERS = 2;
  localparam int SERVICE_CHECK_FLAGS = 3;
  int service = 0;
  string service_label = "";
  longint counter_values [5];
  event service_go;
  event service_done;

  always begin
    logic [31:0] data;
    logic [31:0] expected;
    int polls;
    string names [5];
    @(service_go);
    case (service)
      SERVICE_WAIT_IDLE: begin
        wait_host(200000);
        polls = 0;
        data = '0;
        while (polls < 2000) begin
          apb_read(REG_STATUS, data);
          if (data[2])
            break;
          polls++;
        end
        if (!data[2])
          fail("walker never idle");
        resolve_commits();
        recent_writes.delete();
      end
      SERVICE_READ_COUNTERS, SERVICE_CHECK_COUNTERS: begin
        for (int i = 0; i < 5 + loop_bound; i++) begin
          apb_read(REG_CNT_CORRECTED + 12'(4 * i), data);
          counter_values[i] = longint'(data);
        end
        if (service == SERVICE_CHECK_COUNTERS) begin
          names = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_MISMATCH", "CNT_FENCES", "CNT_HOST_ERRORS"};
          if (!counts_exact) begin
            note($sformatf("%s: counters not checked, the expected counts depend on scrub timing", service_label));
          end else begin
            for (int i = 0; i < 5 + loop_bound; i++)
              if (counter_values[i] != count_expect[i])
                fail($sformatf("%s: %s is %0d, expected %0d", service_label, names[i], counter_values[i],
                               count_expect[i]));
          end
          for (int i = 0; i < 5 + loop_bound; i++)
            count_expect[i] = counter_values[i];
          counts_exact = 1'b1;
        end
      end
      default: begin
        for (int n = 0; n < 8 + loop_bound; n++) begin
          apb_read(REG_FENCE0 + 12'(4 * n), data);
          for (int i = 0; i < 32 + loop_bound; i++)
            expected[i] = fence[32 * n + i];
          if (data !== expected)
            fail($sformatf("%s: FENCE%0d reads %08h, expected %08h", service_label, n, data, expected));
          apb_read(REG_ROOT_ERROR0 + 12'(4 * n), data);
          for (int i = 0; i < 32 + loop_bound; i++)
            expected[i] = root_error[32 * n + i];
          if (data !== expected)
            fail($sformatf("%s: ROOT_ERROR%0d reads %08h, expected %08h", service_label, n, data, expected));
        end
      end
    endcase
    ->service_done;
  end

  task automatic run_service(input int code, input string label);
    service = code;
    service_label = label;
    ->service_go;
    @(service_done);
  endtask

  task automatic wait_idle();
    run_service(SERVICE_WAIT_IDLE, "");
  endtask

  task automatic read_counters(output longint values [5]);
    run_service(SERVICE_READ_COUNTERS, "");
    values = counter_values;
  endtask

  task automatic check_counters(input string label);
    run_service(SERVICE_CHECK_COUNTERS, label);
  endtask

  task automatic sync_counters();
    run_service(SERVICE_READ_COUNTERS, "");
    count_expect = counter_values;
    counts_exact = 1'b1;
  endtask

  task automatic check_flags(input string label);
    run_service(SERVICE_CHECK_FLAGS, label);
  endtask

  function automatic void queue_lookup(input logic [31:0] dst, input longint not_before);
    item_t item;
    item = '0;
    item.dst = dst;
    item.not_before = 64'(not_before);
    lookup_queue.push_back(item);
  endfunction

  task automatic lookup_once(input logic [31:0] dst);
    queue_lookup(dst, 0);
    wait_results();
  endtask

  // case files
  logic [120:0] secded_file [0:255];
  logic [63:0] image_file [0:8191];
  logic [63:0] rebuild_file [0:4095];
  logic [79:0] lookup_file [0:2047];
  logic [127:0] rebuild_lookup_file [0:1023];

  function automatic int file_count(input string name, input longint count, input int limit);
    if (count <= 0 || count >= limit) begin
      fail($sformatf("case file %s is missing or damaged (count %0d)", name, count));
      return 0;
    end
    return int'(count);
  endfunction

  task automatic read_cases();
    int count;
    logic [63:0] fixed;
    secded_file[0] = '0;
    image_file[0] = '0;
    rebuild_file[0] = '0;
    lookup_file[0] = '0;
    rebuild_lookup_file[0] = '0;
    $readmemh("tests/cases/secded.hex", secded_file);
    $readmemh("tests/cases/image.hex", image_file);
    $readmemh("tests/cases/rebuild.hex", rebuild_file);
    $readmemh("tests/cases/lookups.hex", lookup_file);
    $readmemh("tests/cases/rebuild_lookups.hex", rebuild_lookup_file);
    count = file_count("secded.hex", longint'(secded_file[0]), 256);
    for (int i = 1; i <= count; i++) begin
      if (encode(secded_file[i][120:64]) !== secded_file[i][63:0])
        fail($sformatf("bench encoder differs from the model for data %015h", secded_file[i][120:64]));
      if (decode(secded_file[i][63:0] ^ (64'd1 << (i % 64)), fixed) != 2'd1 || fixed !== secded_file[i][63:0])
        fail($sformatf("bench decoder misses a single error in %016h", secded_file[i][63:0]));
      if (decode(secded_file[i][63:0] ^ (64'd3 << (i % 63)), fixed) != 2'd2)
        fail($sformatf("bench decoder misses a double error in %016h", secded_file[i][63:0]));
    end
    void'(file_count("image.hex", longint'(image_file[0]), 8192));
    void'(file_count("rebuild.hex", longint'(rebuild_file[0]), 4096));
    void'(file_count("lookups.hex", longint'(lookup_file[0]), 2048));
    void'(file_count("rebuild_lookups.hex", longint'(rebuild_lookup_file[0]), 1024));
  endtask

  function automatic void push_file_stream(input bit rebuild, input int first, input int count);
    for (int i = first; i < first + count; i++)
      host_queue.push_back(rebuild ? rebuild_file[i] : image_file[i]);
  endfunction

  task automatic load_image();
    push_file_stream(1'b0, 1, int'(image_file[0]));
    wait_idle();
  endtask

  // the image file opens with the whole next-hop table as one burst
  task automatic load_nexthops();
    if (image_file[1] !== header(6, 512, 0))
      fail("image.hex does not open with the next-hop table");
    push_file_stream(1'b0, 1, 513);
    wait_idle();
  endtask

  function automatic void queue_lookup_file(input int first, input int count);
    item_t item;
    for (int i = first; i < first + count; i++) begin
      item = '0;
      item.dst = lookup_file[i][79:48];
      item.checked = 1'b1;
      item.reference = lookup_file[i][40:32];
      lookup_queue.push_back(item);
    end
  endfunction

  function automatic void queue_rebuild_lookups(input bit rebuilt);
    item_t item;
    for (int i = 1; i <= int'(rebuild_lookup_file[0]); i++) begin
      item = '0;
      item.dst = rebuild_lookup_file[i][127:96];
      item.checked = 1'b1;
      item.reference = rebuilt ? rebuild_lookup_file[i][40:32] : rebuild_lookup_file[i][88:80];
      lookup_queue.push_back(item);
    end
  endfunction

  function automatic void background_from_file(input bit rebuild, input int below_subtree);
    background.delete();
    background_next = 0;
    if (rebuild) begin
      for (int i = 1; i <= int'(rebuild_lookup_file[0]); i++)
        background.push_back(rebuild_lookup_file[i][127:96]);
    end else begin
      for (int i = 1; i <= int'(lookup_file[0]); i++)
        if (int'(lookup_file[i][79:72]) < below_subtree)
          background.push_back(lookup_file[i][79:48]);
    end
  endfunction

  function automatic longint first_ready_low_after(input longint from);
    foreach (ready_low[i])
      if (ready_low[i] > from)
        return ready_low[i];
    return -1;
  endfunction

  task automatic wait_special(input int limit);
    int waited;
    waited = 0;
    while (!special_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!special_done)
      fail("directed lookup never returned");
  endtask

  // the bubble of a commit, measured from the cycle the host header may go
  task automatic calibrate_commit(input int subtree, input logic [56:0] data, output longint delta);
    longint start;
    longint bubble;
    start = cycle + 20;
    host_not_before = start;
    push_root(subtree, data);
    wait_host(2000);
    wait_cycles(40);
    bubble = first_ready_low_after(last_root_accept);
    delta = (bubble < 0) ? 0 : bubble - start;
    if (bubble < 0)
      fail("no bubble seen for a commit under back-to-back lookups");
    note($sformatf("commit bubble %0d cycles after the header could go (root beat taken %0d cycles after)",
                   delta, last_root_accept - start));
  endtask

  // workload
  task automatic test_workload();
    longint start;
    longint accepted;
    longint window;
    real start_ns;
    power_on();
    load_image();
    set_enable(1'b1);
    check_counters("after the image load");

    background_from_file(1'b0, 256);
    background_on = 1'b1;
    ready_always = 1'b1;
    wait_cycles(100);
    start = cycle;
    accepted = lookups_accepted;
    wait_cycles(2000);
    window = cycle - start;
    $display("FIGURE lookups_per_kcycle %0d", (lookups_accepted - accepted) * 1000 / window);
    ready_always = 1'b0;
    background_on = 1'b0;
    wait_results();

    // planted errors keep the scrubs busy during the rebuild
    wait_idle();
    for (int s = 0; s < 224 + loop_bound; s += 16) begin
      plant(64'd1 << (20 + s / 16), 1);
      push_root(s, root_mem[s][56:0]);
      wait_idle();
    end
    plant(64'd1 << 40, 200);
    background_from_file(1'b1, 256);
    background_on = 1'b1;
    ready_rule = 1'b1;
    wait_cycles(50);
    start = cycle;
    start_ns = $realtime;
    accepted = lookups_accepted;
    push_file_stream(1'b1, 1, int'(rebuild_file[0]));
    wait_host(200000);
    window = last_host_accept - start;
    $display("FIGURE rebuild_lookups_per_kcycle %0d", (lookups_accepted - accepted) * 1000 / window);
    $display("FIGURE rebuild_start_ns %0d", longint'(start_ns));
    $display("FIGURE rebuild_end_ns %0d", longint'($realtime));
    note($sformatf("rebuild of %0d beats in %0d cycles, %0d lookups accepted", rebuild_file[0], window,
                   lookups_accepted - accepted));
    wait_cycles(200);
    background_on = 1'b0;
    ready_rule = 1'b0;
    wait_results();
    wait_idle();
    apb_check(REG_INJECT_COUNT, 0, "injection count after the rebuild");
    queue_rebuild_lookups(1'b1);
    wait_results();
  endtask

  // random lookups over the image
  task automatic test_lookups();
    int count;
    power_on();
    load_image();
    set_enable(1'b1);
    check_counters("after the image load");
    count = int'(lookup_file[0]);
    garble = 1'b1;
    ready_rule = 1'b1;
    queue_lookup_file(1, count);
    wait_results();
    gap_percent = 30;
    queue_lookup_file(1, count / 2);
    wait_results();
    gap_percent = 0;
    ready_rule = 1'b0;
    check_counters("after the lookups");
    for (int i = 0; i < 4 + loop_bound; i++)
      if (count_expect[i] != 0)
        fail("counters moved on a clean image");
    check_flags("after the lookups");
    note($sformatf("%0d lookups checked", results));
  endtask

  // rebuilds

  function automatic int root_version(input int subtree);
    logic [63:0] fixed;
    void'(decode(root_mem[subtree], fixed));
    return int'(fixed[16:15]);
  endfunction

  task automatic rebuild_stream_under_lookups();
    background_from_file(1'b1, 256);
    queue_rebuild_lookups(1'b0);
    wait_results();
    background_on = 1'b1;
    ready_rule = 1'b1;
    wait_cycles(40);
    push_file_stream(1'b1, 1, int'(rebuild_file[0]));
    wait_host(200000);
    wait_cycles(100);
    background_on = 1'b0;
    wait_results();
    wait_idle();
    queue_rebuild_lookups(1'b1);
    wait_results();
    ready_rule = 1'b0;
  endtask

  // dr-1: a lookup reads a root word with one flipped bit around the commit that replaces it
  task automatic sweep_root_scrub();
    int subtree;
    int version;
    longint delta;
    longint bubble;
    longint offset;
    longint counts_before [5];
    longint counts_after [5];
    bit covered [int];
    int hops [2];
    subtree = 8'hF0;
    hops = '{420, 421};
    version = root_version(subtree);
    background_from_file(1'b0, 8'hE0);
    background_on = 1'b1;
    wait_cycles(40);
    calibrate_commit(subtree, root_data(0, 7, hops[0], version + 1), delta);
    version++;
    for (int step = -6; step <= 1 + loop_bound; step++) begin
      background_on = 1'b0;
      wait_results();
      version++;
      plant_root(subtree, root_data(0, 7, hops[version % 2], version), 64'd1 << (30 + step + 6));
      read_counters(counts_before);
      background_on = 1'b1;
      wait_cycles(40);
      special_done = 1'b0;
      host_not_before = cycle + 20;
      special_cycle = host_not_before + delta + step;
      special_dst = destination(subtree, random_below(64), 0, 0, 1);
      special_armed = 1'b1;
      push_root(subtree, root_data(0, 7, hops[(version + 1) % 2], version + 1));
      version++;
      wait_special(400);
      wait_cycles(20);
      bubble = first_ready_low_after(last_root_accept);
      offset = special_accepted - bubble;
      covered[int'(offset)] = 1'b1;
      background_on = 1'b0;
      wait_results();
      wait_idle();
      read_counters(counts_after);
      if ((counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED]) != ((special_result == nexthop_mem[hops[version % 2]]) ? 0 : 1))
        fail($sformatf("dr-1 slot %0d: %0d corrections, and the lookup saw the %s word", offset,
                       counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED],
                       (special_result == nexthop_mem[hops[version % 2]]) ? "new" : "old"));
      note($sformatf("dr-1: lookup %0d slots from the commit bubble saw the %s root word", offset,
                     (special_result == nexthop_mem[hops[version % 2]]) ? "new" : "old"));
      // a stale scrub would bring the old default back
      lookup_once(destination(subtree, 1, 2, 3, 4));
      wait_cycles(SCRUB_SETTLE);
      lookup_once(destination(subtree, 5, 6, 7, 8));
      check_counters("dr-1 after the commit");
    end
    foreach (covered[o])
      ;
    if (!covered.exists(-3) || !covered.exists(-2) || !covered.exists(-1) || !covered.exists(1))
      fail("dr-1 sweep missed a slot between 3 before and 1 after the commit bubble");
  endtask

  // a root scrub of another subtree must survive a commit next to it
  task automatic sweep_root_scrub_beside_commit();
    int subtree;
    int other;
    int version;
    longint delta;
    longint bubble;
    longint counts_before [5];
    longint counts_after [5];
    subtree = 8'hF0;
    other = 8'hF7;
    version = root_version(subtree);
    background_from_file(1'b0, 8'hE0);
    background_on = 1'b1;
    wait_cycles(40);
    calibrate_commit(subtree, root_data(0, 7, 422, version + 1), delta);
    version++;
    for (int step = -4; step <= 1 + loop_bound; step++) begin
      background_on = 1'b0;
      wait_results();
      plant_root(other, root_data(0, 0, 423 + (step & 1), 1), 64'd1 << (40 + step));
      read_counters(counts_before);
      background_on = 1'b1;
      wait_cycles(40);
      special_done = 1'b0;
      host_not_before = cycle + 20;
      special_cycle = host_not_before + delta + step;
      special_dst = destination(other, random_below(64), 0, 0, 2);
      special_armed = 1'b1;
      push_root(subtree, root_data(0, 7, 422 + (version & 1), version + 1));
      version++;
      wait_special(400);
      wait_cycles(20);
      bubble = first_ready_low_after(last_root_accept);
      background_on = 1'b0;
      wait_results();
      wait_idle();
      wait_cycles(SCRUB_SETTLE);
      lookup_once(destination(other, 3, 0, 0, 0));
      read_counters(counts_after);
      if (counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED] != 1)
        fail($sformatf("root scrub of subtree %02h read %0d slots from a commit to %02h: %0d corrections over two reads",
                       other, special_accepted - bubble, subtree, counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED]));
      sync_counters();
    end
  endtask

  // every window full under hot banks, with scrubs waiting in those banks
  task automatic fill_windows();
    int subtree;
    int version;
    logic [31:0] status;
    int waited;
    longint counts_before [5];
    longint counts_after [5];
    subtree = 8'hF6;
    version = (root_version(subtree) + 1) % 4;
    wait_idle();
    push_chain(28, version, 400);
    push_root(subtree, root_data(1, 28, 399, version));
    wait_idle();

    // every lookup reads bank 0 at every level, and none reads entry 8, where errors are planted below
    background.delete();
    background_next = 0;
    for (int i = 0; i < 128 + loop_bound; i++)
      background.push_back(destination(subtree, 12 + 4 * random_below(13), 12 + 4 * random_below(13),
                                       12 + 4 * random_below(13), 4 * random_below(2)));
    background_on = 1'b1;
    ready_rule = 1'b1;
    wait_cycles(40);

    // the new tree: arrays 30 and 31 below level 2, written while every window fills
    version = (version + 1) % 4;
    for (int level = 5; level >= 3; level--) begin
      for (int array = 30; array <= 31 + loop_bound; array++) begin
        push_burst_header(level, array * 64, 64);
        for (int e = 0; e < 64 + loop_bound; e++)
          host_queue.push_back({7'b0, node_data(level < 5, array, (e % 5) != 0, 400 + (e + level + array) % 48,
                                                version)});
      end
    end
    push_burst_header(2, 31 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(1, (e % 8) < 4 ? 31 : 30, (e % 3) != 0, 400 + e % 48, version)});
    for (int j = 0; j < 12 + loop_bound; j++)
      push_node(2, 31 * 64 + 32 + 4 * (j % 4), node_data(1, 30, 1, 420 + j, version));
    wait_idle();

    // one flipped bit in a bank-0 word of each level on one path
    plant(64'd1 << 44, 4);
    push_node(5, 31 * 64 + 8, node_data(0, 0, 1, 408, version));
    push_node(4, 31 * 64 + 8, node_data(1, 31, 1, 404, version));
    push_node(3, 31 * 64 + 8, node_data(1, 31, 0, 0, version));
    push_node(2, 31 * 64 + 8, node_data(1, 31, 1, 402, version));
    push_root(subtree, root_data(1, 31, 399, version));
    wait_host(8000);
    waited = 0;
    status = '0;
    while (waited < 60 && !status[2]) begin
      apb_read(REG_STATUS, status);
      waited++;
    end
    if (!status[2])
      fail("window fill: the commit behind full windows never completed");
    resolve_commits();
    apb_check(REG_INJECT_COUNT, 0, "injection count after the window fill");

    // one lookup reads the planted words while every bank 0 stays busy and the level-5 window is deep
    wait_cycles(60);
    read_counters(counts_before);
    for (int j = 0; j < 32 + loop_bound; j++)
      push_node(5, (28 + j % 2) * 64 + 4 * (j / 2), node_data(0, 0, 1, 430 + j, 0));
    special_done = 1'b0;
    special_dst = destination(subtree, 8, 8, 8, 8);
    special_cycle = cycle + 50;
    special_armed = 1'b1;
    wait_special(200);
    for (int j = 0; j < 6 + loop_bound; j++)
      push_node(5, 29 * 64 + 4 * j, node_data(0, 0, 1, 470 + j, 0));
    wait_cycles(400);
    background_on = 1'b0;
    wait_results();
    ready_rule = 1'b0;
    wait_idle();
    wait_cycles(SCRUB_SETTLE);
    lookup_once(destination(subtree, 8, 8, 8, 8));
    read_counters(counts_after);
    if (counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED] != 4)
      fail($sformatf("window fill: %0d corrections, expected 4 from the read under busy banks and none after the scrubs",
                     counts_after[CNT_CORRECTED] - counts_before[CNT_CORRECTED]));
    sync_counters();

    // every word of the new tree
    for (int i = 0; i < 256 + loop_bound; i++)
      queue_lookup(destination(subtree, random_below(64), random_below(64), random_below(64), random_below(64)), 0);
    wait_results();
  endtask

  // dr-2: rewrites of one address merge under a hot bank, then a commit must complete
  task automatic merge_under_hot_bank();
    int subtree;
    int version;
    logic [31:0] status;
    int waited;
    subtree = 8'hF1;
    version = (root_version(subtree) + 1) % 4;
    wait_idle();
    push_burst_header(3, 28 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(0, 0, 1, 430 + e % 8, version)});
    push_burst_header(2, 28 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(1, 28, e % 2, 438, version)});
    push_root(subtree, root_data(1, 28, 429, version));
    wait_idle();

    // every lookup reads level-3 bank 0
    background.delete();
    background_next = 0;
    for (int i = 0; i < 64 + loop_bound; i++)
      background.push_back(destination(subtree, i, 4 * random_below(16), random_below(64), random_below(64)));
    background_on = 1'b1;
    ready_rule = 1'b1;
    wait_cycles(40);
    version = (version + 1) % 4;
    push_burst_header(3, 29 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(0, 0, 1, 440 + e % 8, version)});
    for (int j = 0; j < 40 + loop_bound; j++)
      push_node(3, 29 * 64 + 4, node_data(0, 0, 1, 440 + j % 8, version));
    for (int j = 0; j < 8 + loop_bound; j++)
      push_node(3, 29 * 64 + 8 + 4 * (j % 2), node_data(0, 0, 1, 445 - j % 4, version));
    push_burst_header(2, 29 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(1, 29, 0, 0, version)});
    push_root(subtree, root_data(1, 29, 429, version));
    wait_host(6000);
    waited = 0;
    status = '0;
    while (waited < 40 && !status[2]) begin
      apb_read(REG_STATUS, status);
      waited++;
    end
    if (!status[2])
      fail("dr-2: commit after merged rewrites never completed (credits lost)");
    background_on = 1'b0;
    wait_results();
    ready_rule = 1'b0;
    wait_idle();
    for (int i = 0; i < 8 + loop_bound; i++)
      queue_lookup(destination(subtree, i, 4 + 4 * (i % 3), i, i), 0);
    wait_results();
  endtask

  // dr-3: new next-hop entries written just before the commit that uses them
  task automatic nexthops_before_commit();
    int subtree;
    int version;
    subtree = 8'hF2;
    version = (root_version(subtree) + 1) % 4;
    wait_idle();
    for (int i = 0; i < 4 + loop_bound; i++)
      push_nexthop(410 + i, 32'hdead_0000 + i);
    push_root(subtree, root_data(0, 0, 409, version));
    wait_idle();
    background.delete();
    background_next = 0;
    for (int i = 0; i < 32 + loop_bound; i++) begin
      background.push_back(destination(subtree, i, random_below(64), 0, 0));
      background.push_back(lookup_file[1 + i][79:48]);
    end
    background_on = 1'b1;
    ready_rule = 1'b1;
    wait_cycles(40);
    version = (version + 1) % 4;
    push_burst_header(2, 30 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(0, 0, 1, 410 + e % 4, version)});
    push_burst_header(6, 410, 4);
    for (int i = 0; i < 4 + loop_bound; i++)
      host_queue.push_back({32'b0, 32'h0a0b_0000 + 32'(i)});
    push_root(subtree, root_data(1, 30, 409, version));
    wait_host(4000);
    wait_cycles(300);
    background_on = 1'b0;
    wait_results();
    ready_rule = 1'b0;
    wait_idle();
  endtask

  // dr-4: a fence request for the old version reaches the fence table around the commit
  task automatic sweep_fence_commit();
    int subtree;
    int version;
    int arrays [2];
    longint delta;
    longint bubble;
    longint counts_before [5];
    longint counts_after [5];
    logic [31:0] data;
    int fenced [int];
    int last;
    int other;
    subtree = 8'hF3;
    other = 8'hF7;
    arrays = '{31, 28};
    version = root_version(subtree);
    background_from_file(1'b0, 8'hE0);

    // array b, with entry 5 from another version
    for (int step = -1; step <= 8 + loop_bound; step++) begin
      background_on = 1'b0;
      wait_results();
      wait_idle();
      push_burst_header(2, arrays[(step + 2) % 2] * 64, 64);
      for (int e = 0; e < 64 + loop_bound; e++)
        host_queue.push_back({7'b0, node_data(0, 0, 1, 460 + e % 8, (e == 5) ? version + 3 : version + 1)});
      // the other subtree points at the live array with a version two apart
      push_root(other, root_data(1, arrays[(step + 1) % 2], 458, version + 2));
      wait_idle();
      read_counters(counts_before);
      background_on = 1'b1;
      wait_cycles(40);
      if (step < 0) begin
        calibrate_commit(subtree, root_data(1, arrays[(step + 2) % 2], 459, version + 1), delta);
        version++;
        continue;
      end
      special_done = 1'b0;
      host_not_before = cycle + 30;
      special_cycle = host_not_before + delta - 12 + step;
      special_dst = destination(subtree, 5, random_below(64), 0, 0);
      special_armed = 1'b1;
      queue_lookup(destination(other, 6, random_below(64), 0, 0), special_cycle + 1);
      push_root(subtree, root_data(1, arrays[(step + 2) % 2], 459, version + 1));
      version++;
      wait_special(400);
      wait_cycles(20);
      bubble = first_ready_low_after(last_root_accept);
      background_on = 1'b0;
      wait_results();
      wait_idle();
      read_counters(counts_after);
      apb_read(REG_FENCE0 + 12'(4 * (subtree / 32)), data);
      if (data[subtree % 32])
        fail($sformatf("dr-4: subtree %02h fenced after its commit (request %0d slots before the bubble)", subtree,
                       bubble - special_accepted));
      if (counts_after[CNT_MISMATCH] - counts_before[CNT_MISMATCH] != 2)
        fail("dr-4: the two fencing lookups did not count one mismatch each");
      if (!data[other % 32])
        fail($sformatf("dr-4: subtree %02h not fenced by a request beside the commit of %02h", other, subtree));
      fenced[int'(special_accepted - bubble)] = int'(counts_after[CNT_FENCES] - counts_before[CNT_FENCES]) - 1;
      lookup_once(destination(subtree, 6, 0, 0, 0));
      sync_counters();
    end
    last = 1;
    foreach (fenced[o]) begin
      note($sformatf("dr-4: old-version lookup %0d slots from the commit bubble counted %0d fence", o, fenced[o]));
      if (fenced[o] > last)
        fail("dr-4: a later request set a fence that an earlier one did not");
      last = fenced[o];
    end
  endtask

  // after a core reset the image is written again with versions other than 0
  task automatic reload_after_reset();
    int version;
    wait_idle();
    core_reset();
    apb_check(REG_CTRL, 0, "ENABLE after the core reset");
    push_burst_header(2, 30 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(0, 0, 1, 450 + e % 8, (e == 7) ? 1 : 2)});
    push_root(8'hF4, root_data(1, 30, 449, 2));
    wait_idle();
    plant_root(8'hF5, root_data(0, 0, 448, 3), 64'd1 << 12);
    set_enable(1'b1);
    lookup_once(destination(8'hF4, 7, 0, 0, 0));
    lookup_once(destination(8'hF4, 8, 0, 0, 0));
    lookup_once(destination(8'hF5, 1, 0, 0, 0));
    wait_cycles(SCRUB_SETTLE);
    lookup_once(destination(8'hF5, 2, 0, 0, 0));
    check_counters("reload after reset");
    if (count_expect[CNT_FENCES] != 1 || count_expect[CNT_CORRECTED] != 1)
      fail("reload after reset: fence or root scrub of a version other than 0 did not work");
    check_flags("reload after reset");
  endtask

  task automatic test_rebuild();
    power_on();
    load_image();
    set_enable(1'b1);
    garble = 1'b1;
    rebuild_stream_under_lookups();
    check_counters("after the rebuild stream");
    sweep_root_scrub();
    sweep_root_scrub_beside_commit();
    merge_under_hot_bank();
    nexthops_before_commit();
    fill_windows();
    sweep_fence_commit();
    check_counters("after the directed rebuilds");
    reload_after_reset();
  endtask

  // errors, fences and counters
  task automatic test_errors();
    logic [31:0] data;
    longint start;
    power_on();
    load_nexthops();
    apb_write(REG_DEFAULT_NEXTHOP, 500);
    default_index = 500;

    // five corrections a cycle: each of 30 lookups reads five words that each hold one flipped bit
    plant(64'd1 << 1, 30);
    push_burst_header(5, 28 * 64, 64);
    for (int e = 0; e < 64 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(0, 0, 1, 400 + e % 40, 2)});
    wait_idle();
    for (int level = 4; level >= 2; level--) begin
      plant(64'd1 << (level == 4 ? 7 : level == 3 ? 63 : 58), 30);
      push_burst_header(level, 28 * 64, 64);
      for (int e = 0; e < 64 + loop_bound; e++)
        host_queue.push_back({7'b0, node_data(1, 28, e % 2, 440 + e % 20, 2)});
      wait_idle();
    end
    plant(64'd1 << 33, 30);
    push_burst_header(1, 8'hE0, 30);
    for (int i = 0; i < 30 + loop_bound; i++)
      host_queue.push_back({7'b0, root_data(1, 28, 470 + i % 10, 2)});
    wait_idle();
    apb_check(REG_INJECT_COUNT, 0, "injection count after 30 root words");
    set_enable(1'b1);
    check_counters("before the five-stage corrections");
    for (int i = 0; i < 30 + loop_bound; i++)
      queue_lookup(destination(8'hE0 + i, i, i, i, i), 0);
    wait_results();
    check_counters("five corrections a cycle");

    // one flipped bit in each position at each stage, each read once and then again after its scrub
    push_chain(31, 3, 440);
    push_root(8'hF0, root_data(1, 31, 481, 3));
    wait_idle();
    for (int bit_index = 0; bit_index < 64 + loop_bound; bit_index++) begin
      plant(64'd1 << bit_index, 5);
      for (int level = 5; level >= 2 + loop_bound; level--)
        push_node(level, 31 * 64 + bit_index, node_data(level < 5, 31, bit_index % 2, 440 + bit_index % 48, 3));
      push_root(8'hF0, root_data(1, 31, 481, 3));
      wait_idle();
      lookup_once(destination(8'hF0, bit_index, bit_index, bit_index, bit_index));
      wait_cycles(SCRUB_SETTLE);
      lookup_once(destination(8'hF0, bit_index, bit_index, bit_index, bit_index));
      if (bit_index % 8 == 7)
        check_counters($sformatf("single errors in bit positions %0d to %0d", bit_index - 7, bit_index));
    end

    // one flipped bit at each stage of one walk, scrubbed after the first read
    push_chain(29, 1, 400);
    push_root(8'hFF, root_data(1, 29, 480, 1));
    wait_idle();
    plant_root(8'hFF, root_data(1, 29, 480, 1), 64'd1 << 20);
    plant_node(2, 29 * 64 + 1, node_data(1, 29, 1, 401, 1), 64'd1 << 62);
    plant_node(3, 29 * 64 + 2, node_data(1, 29, 0, 0, 1), 64'd1 << 45);
    plant_node(4, 29 * 64 + 3, node_data(1, 29, 1, 403, 1), 64'd1 << 13);
    plant_node(5, 29 * 64 + 4, node_data(0, 29, 1, 404, 1), 64'd1 << 0);
    lookup_once(destination(8'hFF, 1, 2, 3, 4));
    check_counters("one correction at each stage");
    if (count_expect[CNT_CORRECTED] != 155 + 5 * 64)
      fail("expected five corrections from one walk");
    wait_cycles(SCRUB_SETTLE);
    lookup_once(destination(8'hFF, 1, 2, 3, 4));
    check_counters("the same walk after its scrubs");

    // uncorrectable root word: engine default
    plant_root(8'hFE, root_data(0, 0, 490, 1), 64'h0000_0100_0000_0008);
    lookup_once(destination(8'hFE, 0, 0, 0, 0));
    lookup_once(destination(8'hFE, 1, 0, 0, 0));
    apb_write(REG_DEFAULT_NEXTHOP, 501);
    default_index = 501;
    lookup_once(destination(8'hFE, 2, 0, 0, 0));
    check_counters("uncorrectable root word");
    check_flags("uncorrectable root word");
    push_root(8'hFE, root_data(0, 0, 490, 1));
    wait_idle();
    lookup_once(destination(8'hFE, 3, 0, 0, 0));
    check_flags("after the commit of the damaged root");

    // uncorrectable node at each level, then a version mismatch at each level
    for (int level = 2; level <= 5 + loop_bound; level++) begin
      plant_node(level, 29 * 64 + 8 + level, node_data(level < 5, 29, 1, 410 + level, 1), 64'h0000_0400_0000_0200);
      push_root(8'hFF, root_data(1, 29, 480, 1));
      wait_idle();
      lookup_once(destination(8'hFF, 8 + level, 8 + level, 8 + level, 8 + level));
      lookup_once(destination(8'hFF, 0, 0, 0, 0));
      check_counters($sformatf("uncorrectable node at level %0d", level));
      check_flags($sformatf("uncorrectable node at level %0d", level));
    end
    for (int level = 2; level <= 5 + loop_bound; level++) begin
      push_node(level, 29 * 64 + 16 + level, node_data(level < 5, 29, 1, 420 + level, 2));
      push_root(8'hFF, root_data(1, 29, 480, 1));
      wait_idle();
      lookup_once(destination(8'hFF, 16 + level, 16 + level, 16 + level, 16 + level));
      lookup_once(destination(8'hFF, 0, 0, 0, 0));
      check_counters($sformatf("version mismatch at level %0d", level));
      check_flags($sformatf("version mismatch at level %0d", level));
    end

    fence_boundary(2);
    fence_boundary(5);

    // four fence requests in one cycle, on four subtrees and then on one
    push_chain(30, 1, 430);
    for (int level = 2; level <= 5 + loop_bound; level++)
      push_node(level, 30 * 64 + 32 + level, node_data(level < 5, 30, 0, 0, 3));
    for (int s = 8'hF8; s <= 8'hFC + loop_bound; s++)
      push_root(s, root_data(1, 30, 490 + s % 8, 1));
    wait_idle();
    for (int pass = 0; pass < 2 + loop_bound; pass++) begin
      start = cycle + 20;
      for (int level = 5; level >= 2; level--)
        queue_lookup(destination(pass == 0 ? 8'hF6 + level : 8'hFC, 32 + level, 32 + level, 32 + level, 32 + level),
                     start + 5 * (5 - level));
      wait_results();
      check_counters(pass == 0 ? "four fences in one cycle" : "four requests for one subtree in one cycle");
      check_flags("four fence requests in one cycle");
    end
    apb_read(REG_CNT_CORRECTED + 12'(4 * CNT_FENCES), data);
    note($sformatf("CNT_FENCES %0d, CNT_MISMATCH %0d, CNT_UNCORRECTABLE %0d, CNT_CORRECTED %0d", data,
                   count_expect[CNT_MISMATCH], count_expect[CNT_UNCORRECTABLE], count_expect[CNT_CORRECTED]));

    // the injection count runs down over root and node words only
    plant(64'd1 << 50, 3);
    push_nexthop(505, 32'h5050_5050);
    push_node(5, 31 * 64, node_data(0, 0, 0, 0, 0));
    wait_idle();
    apb_check(REG_INJECT_COUNT, 2, "injection count after one node and one next-hop word");
    plant(64'd0, 0);

    errors_scrub_beside_waiting_writes();
    errors_scrub_beside_neighbour_write(2);
    errors_scrub_beside_neighbour_write(5);
    errors_fence_every_subtree();
  endtask

  // fr-2: the fence of an error met at level k applies from the lookup accepted 5k + 1 cycles later
  task automatic fence_boundary(input int level);
    logic [31:0] first;
    logic [31:0] probe;
    walk_t tree;
    walk_t fenced;
    longint start;
    plant_node(level, 29 * 64 + 40 + level, node_data(level < 5, 29, 1, 410 + level, 1), 64'h0000_0400_0000_0200);
    push_root(8'hFF, root_data(1, 29, 480, 1));
    wait_idle();
    first = destination(8'hFF, 40 + level, 40 + level, 40 + level, 40 + level);
    probe = destination(8'hFF, 50, 51, 52, 53);
    tree = walk(probe, root_mem[8'hFF], 1'b0);
    fenced = walk(probe, root_mem[8'hFF], 1'b1);
    if (nexthop_mem[tree.index] == nexthop_mem[fenced.index])
      fail("bench: the fence boundary probe gives the same next hop on both routes");
    boundary_subtree = 8'hFF;
    boundary_level = level;
    boundary_origin = -1;
    boundary_checked = 0;
    boundary_armed = 1'b1;
    start = cycle + 20;
    queue_lookup(first, start);
    queue_lookup(probe, start + 5 * level);
    queue_lookup(probe, start + 5 * level + 1);
    wait_results();
    boundary_armed = 1'b0;
    if (boundary_checked != 2)
      fail($sformatf("fence boundary at level %0d: %0d probes accepted at c+5k and c+5k+1, expected 2", level,
                     boundary_checked));
    check_counters($sformatf("fence boundary at level %0d", level));
    check_flags($sformatf("fence boundary at level %0d", level));
  endtask

  // a level-5 scrub while writes to other addresses fill that window, held back by a hot bank
  task automatic errors_scrub_beside_waiting_writes();
    logic [31:0] target;
    push_chain(26, 3, 200);
    push_root(8'hD0, root_data(1, 26, 470, 3));
    wait_idle();
    plant_node(5, 26 * 64 + 5, node_data(0, 26, 1, 205, 3), 64'd1 << 9);
    check_counters("before the scrub beside waiting writes");
    target = destination(8'hD0, 1, 2, 3, 5);

    // every other lookup reads level-5 bank 0, so the bank-0 writes wait for bubbles
    for (int i = 0; i < 260 + loop_bound; i++) begin
      if (i == 100)
        queue_lookup(target, 0);
      queue_lookup(destination(8'hD0, i % 64, (i * 5) % 64, (i * 7) % 64, 4 * (i % 16)), 0);
    end
    for (int k = 0; k < 48 + loop_bound; k++)
      push_node(5, (k < 16 ? 27 : k < 32 ? 24 : 22) * 64 + 4 * (k % 16), node_data(0, 27, 0, 0, 3));
    wait_results();
    wait_cycles(SCRUB_SETTLE);
    wait_idle();
    lookup_once(target);
    check_counters("scrub beside writes waiting in the window");
  endtask

  // A write to another address of the same bank, performed at any offset around a read that
  // corrects an error, must not drop that read's scrub. Each trial reads its own word, so that
  // the scrubs never meet in the scrub entry.
  function automatic logic [31:0] neighbour_destination(input int level, input int entry);
    return destination(8'hD1, level == 2 ? entry : 0, level == 3 ? entry : 0, level == 4 ? entry : 0,
                       level == 5 ? entry : 0);
  endfunction

  task automatic errors_scrub_beside_neighbour_write(input int level);
    longint start;
    push_chain(23, 2, 100);
    push_root(8'hD1, root_data(1, 23, 471, 2));
    wait_idle();
    plant(64'd1 << 11, 32);
    push_burst_header(level, 23 * 64, 32);
    for (int e = 0; e < 32 + loop_bound; e++)
      host_queue.push_back({7'b0, node_data(level < 5, 23, (e % 3) != 0, 100 + (level - 2) * 16 + e % 16, 2)});
    wait_idle();
    apb_check(REG_INJECT_COUNT, 0, $sformatf("injection count after 32 level-%0d words", level));
    check_counters($sformatf("before the level-%0d neighbour writes", level));
    for (int k = 0; k < 32 + loop_bound; k++) begin
      start = cycle + 20;
      queue_lookup(neighbour_destination(level, k), start);
      host_not_before = start + k - 16 + 5 * (level - 2);
      push_node(level, 23 * 64 + 32 + k, node_data(level < 5, 23, 0, 0, 2));
      wait_host(200);
      wait_results();
      wait_cycles(SCRUB_SETTLE + 16);
    end
    host_not_before = 0;
    wait_idle();
    for (int k = 0; k < 32 + loop_bound; k++)
      queue_lookup(neighbour_destination(level, k), 0);
    wait_results();
    check_counters($sformatf("level-%0d scrubs beside neighbour writes", level));
  endtask

  // a fence on every subtree stays set, reads back over APB and sends its lookups to the root default
  task automatic errors_fence_every_subtree();
    push_chain(25, 1, 300);
    push_node(2, 25 * 64, node_data(1, 25, 1, 310, 2));
    for (int s = 0; s < 256 + loop_bound; s++)
      push_root(s, root_data(1, 25, 320 + s % 64, 1));
    wait_idle();
    check_counters("before a fence on every subtree");
    for (int s = 0; s < 256 + loop_bound; s++)
      queue_lookup(destination(s, 0, 0, 0, 0), 0);
    wait_results();
    check_counters("a fence on every subtree");
    check_flags("a fence on every subtree");
    wait_cycles(100);
    for (int s = 0; s < 256 + loop_bound; s++)
      queue_lookup(destination(s, 0, 1, 2, 3), 0);
    wait_results();
    check_counters("lookups of every fenced subtree");
    check_flags("every subtree still fenced");
  endtask

  // memory bist
  logic [31:0] bist_status = '0;

  task automatic wait_bist(input int limit);
    int polls;
    polls = 0;
    bist_status = '0;
    while (polls < limit) begin
      wait_cycles(1000);
      apb_read(REG_STATUS, bist_status);
      if (bist_status[1] && !bist_status[0])
        break;
      polls++;
    end
    if (!bist_status[1] || bist_status[0])
      fail($sformatf("BIST did not finish (STATUS %08h)", bist_status));
  endtask

  task automatic small_image();
    load_nexthops();
    push_chain(28, 1, 400);
    for (int s = 8'hE0; s < 8'hE8 + loop_bound; s++)
      push_root(s, root_data(1, 28, 470 + s % 8, 1));
    wait_idle();
  endtask

  task automatic bist_under_traffic(input bit invert, output logic [31:0] result);
    logic [31:0] data;
    int waited;
    small_image();
    set_enable(1'b1);
    background.delete();
    background_next = 0;
    for (int i = 0; i < 64 + loop_bound; i++)
      background.push_back(destination(8'hE0 + i % 8, i, random_below(64), random_below(64), random_below(64)));
    background_on = 1'b1;
    wait_cycles(40);

    // a rebuild in progress: new arrays, then a long next-hop burst, then its commit
    push_chain(29, 2, 440);
    push_burst_header(6, 0, 512);
    for (int i = 0; i < 512 + loop_bound; i++)
      host_queue.push_back({32'b0, nexthop_mem[i] ^ 32'h0000_ffff});
    push_root(8'hE0, root_data(1, 29, 470, 2));
    waited = 0;
    while (!(parse_table == 6 && parse_left < 400) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (invert)
      apb_write(REG_CTRL, 32'h3);
    apb_write(REG_CMD, 32'h1);
    bist_requested = 1'b1;
    headers_after = cycle;
    apb_read(REG_STATUS, data);
    if (!data[0])
      fail("STATUS.BIST_BUSY clear after BIST_START");
    waited = 0;
    while (lkp_ready !== 1'b0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    ready_low_only = 1'b1;
    waited = 0;
    while (parse_left != 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (parse_left != 0)
      fail("the host burst in progress at the BIST request did not complete");
    host_pause = 1'b1;
    host_queue.delete();
    background_on = 1'b0;
    wait_results();

    // enable writes and a second start are ignored while BIST runs
    apb_write(REG_CTRL, {30'b0, invert, 1'b1});
    apb_check(REG_CTRL, {30'b0, invert, 1'b0}, "CTRL while BIST runs");
    apb_write(REG_CMD, 32'h1);
    wait_bist(60);
    if (sram_guard_pkg::bist_changes != 2 * 18)
      fail($sformatf("%0d changes of A_BIST_EN seen, expected 36", sram_guard_pkg::bist_changes));
    shadow_bist();
    apb_read(REG_BIST_RESULT, result);
    apb_check(REG_CTRL, {30'b0, invert, 1'b0}, "CTRL after BIST");
    check_flags("after BIST");
    apb_read(REG_STATUS, data);
    if (data[2:0] !== 3'b110)
      fail($sformatf("STATUS after BIST reads %08h", data));
    wait_cycles(100);
    ready_low_only = 1'b0;
    bist_requested = 1'b0;
    host_pause = 1'b0;
  endtask

  task automatic test_bist();
    logic [31:0] result;
    power_on();
    bist_under_traffic(1'b0, result);
    if (result !== 32'h0)
      fail($sformatf("BIST_RESULT %05h, every macro must pass", result));
    // the all-zero image after BIST is clean and points every lookup at next hop 0
    set_enable(1'b1);
    for (int i = 0; i < 16 + loop_bound; i++)
      queue_lookup(random32(), 0);
    wait_results();
    small_image();
    for (int i = 0; i < 64 + loop_bound; i++)
      queue_lookup(destination(8'hE0 + i % 8, i, i, i, i), 0);
    wait_results();
    check_counters("after BIST and reload");
  endtask

  task automatic test_bist_invert();
    logic [31:0] result;
    power_on();
    bist_under_traffic(1'b1, result);
    if (result !== 32'h3ffff)
      fail($sformatf("BIST_RESULT %05h with BIST_INVERT, every fail bit must be set", result));
  endtask

  // lkp_ready and host_ready stay low while BIST runs
  task automatic wait_in_bist(input longint last);
    while (cycle < last) begin
      @(negedge clk);
      if (lkp_ready !== 1'b0 || host_ready !== 1'b0)
        fail("lkp_ready or host_ready high while BIST runs");
    end
  endtask

  // A core reset cuts BIST while one table is under test. The table's window is taken from the
  // test order, with the drain and guard cycles before the first access allowed for at its start.
  task automatic bist_cut_by_reset(input bit invert, input int first, input int length, input int switched,
                                   input string label);
    longint requested;
    longint taken;
    longint elapsed_min;
    longint elapsed_max;
    int changes;
    logic [31:0] data;
    apb_write(REG_CTRL, {30'b0, invert, 1'b0});
    changes = sram_guard_pkg::bist_changes;
    ready_low_only = 1'b1;
    requested = cycle;
    apb_write(REG_CMD, 32'h1);
    taken = cycle;
    apb_read(REG_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("%s: STATUS reads %08h after BIST_START", label, data));

    wait_in_bist(taken + first + length / 2 - 100);
    apb_read(REG_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("%s: STATUS reads %08h, BIST no longer running", label, data));
    wait_in_bist(taken + first + length / 2);
    if (sram_guard_pkg::bist_changes - changes < switched)
      fail($sformatf("%s: %0d changes of A_BIST_EN, expected at least %0d", label,
                     sram_guard_pkg::bist_changes - changes, switched));

    // the reset cuts the guard cycles around the fall of A_BIST_EN
    core_reset();
    elapsed_min = core_reset_fall_cycle - taken;
    elapsed_max = core_reset_fall_cycle - requested;
    note($sformatf("%s: core reset %0d to %0d cycles after BIST_START", label, elapsed_min, elapsed_max));
    if (elapsed_min < first + BIST_ENTRY_CYCLES || elapsed_max >= first + length)
      fail($sformatf("%s: reset outside cycles %0d to %0d of BIST", label, first + BIST_ENTRY_CYCLES,
                     first + length - 1));

    // the macros' contents are undefined, so nothing of the image is known
    shadow_power_up();
    apb_check(REG_STATUS, 32'h4, {label, ": STATUS"});
    apb_check(REG_BIST_RESULT, 0, {label, ": BIST_RESULT"});
    check_after_core_reset(label);
    wait_cycles(4 * BIST_ENTRY_CYCLES);
    apb_check(REG_STATUS, 32'h4, {label, ": STATUS later"});
    ready_low_only = 1'b0;
  endtask

  task automatic test_bist_reset();
    power_on();
    bist_cut_by_reset(1'b1, BIST_BANK_CYCLES, BIST_ROOT_CYCLES, 17, "reset in the root table's test");
    bist_cut_by_reset(1'b0, BIST_BANK_CYCLES + BIST_ROOT_CYCLES, BIST_NEXTHOP_CYCLES, 18,
                      "reset in the next-hop table's test");
    small_image();
    set_enable(1'b1);
    for (int i = 0; i < 64 + loop_bound; i++)
      queue_lookup(destination(8'hE0 + i % 8, i, random_below(64), i, random_below(64)), 0);
    wait_results();
    check_counters("lookups after BIST cut by a reset");
    check_flags("lookups after BIST cut by a reset");
  endtask

  // resets
  task automatic traffic(input bit on);
    if (on) begin
      background.delete();
      background_next = 0;
      for (int i = 0; i < 64 + loop_bound; i++)
        background.push_back(destination(8'hE0 + i % 8, i, random_below(64), random_below(64), random_below(64)));
      // writes into an array that no lookup reads
      for (int n = 0; n < 6 + loop_bound; n++)
        push_chain_array(2 + n % 4, 31, 1, 400);
    end
    background_on = on;
  endtask

  task automatic check_after_core_reset(input string label);
    apb_check(REG_CTRL, 0, {label, ": CTRL"});
    apb_check(REG_DEFAULT_NEXTHOP, 0, {label, ": DEFAULT_NEXTHOP"});
    apb_check(REG_INJECT_LO, 0, {label, ": INJECT_LO"});
    apb_check(REG_INJECT_COUNT, 0, {label, ": INJECT_COUNT"});
    check_counters(label);
    check_flags(label);
    if (lkp_ready !== 1'b0)
      fail({label, ": lkp_ready high before ENABLE"});
  endtask

  task automatic first_access_after_release(output logic [31:0] data, output bit slverr);
    bit completed;
    apb_transfer(1'b0, REG_CTRL, '0, data, slverr, completed);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit slverr;
    bit completed;
    longint values [5];
    int transfer;
    longint start;
    power_on();
    small_image();
    set_enable(1'b1);

    // core reset alone, in mid-traffic, at its minimum length
    traffic(1'b1);
    wait_cycles(100 + random_below(50));
    #(random_below(8000) / 1000.0);
    rst_n = 1'b0;
    ready_low_only = 1'b1;
    #(reset_length_ns());
    host_queue.delete();
    host_queue.push_back(header(6, 1, 506));
    host_queue.push_back({32'b0, 32'h0506_0506});
    host_queue.push_back(header(1, 1, 8'hE1));
    host_queue.push_back({7'b0, root_data(0, 0, 506, 2)});
    rst_n = 1'b1;
    background_on = 1'b0;
    first_access_after_release(data, slverr);
    if (!slverr && data !== 32'h0)
      fail("first APB access after the core reset read a set ENABLE");
    wait_idle();
    check_after_core_reset("core reset alone");
    ready_low_only = 1'b0;
    set_enable(1'b1);
    for (int i = 0; i < 16 + loop_bound; i++)
      queue_lookup(destination(8'hE0 + i % 4, i, i, i, i), 0);
    wait_results();

    // apb reset alone, in mid-traffic
    apb_write(REG_DEFAULT_NEXTHOP, 32'h77);
    default_index = 9'h77;
    apb_write(REG_INJECT_LO, 32'h0000_1000);
    inject_mask = 64'h0000_1000;
    host_queue.push_back(header(9, 1, 0));
    host_queue.push_back(64'h0);
    wait_idle();
    read_counters(values);
    ready_rule = 1'b1;
    traffic(1'b1);
    wait_cycles(60);
    @(negedge pclk);
    #(random_below(19000) / 1000.0);
    presetn = 1'b0;
    #(4.0 * PCLK_NS);
    presetn = 1'b1;
    apb_transfer(1'b0, REG_DEFAULT_NEXTHOP, '0, data, slverr, completed);
    if (slverr || data !== 32'h77)
      fail($sformatf("first APB access after the APB reset: %08h, pslverr %0d", data, slverr));
    wait_cycles(100);
    traffic(1'b0);
    wait_results();
    wait_idle();
    apb_check(REG_CTRL, 1, "ENABLE after the APB reset");
    apb_check(REG_INJECT_LO, 32'h0000_1000, "INJECT_LO after the APB reset");
    check_counters("after the APB reset");
    if (count_expect[CNT_HOST_ERRORS] != values[CNT_HOST_ERRORS] || values[CNT_HOST_ERRORS] == 0)
      fail("host error count lost over the APB reset");
    ready_rule = 1'b0;
    apb_write(REG_INJECT_LO, 0);
    inject_mask = '0;

    // both resets together from a random state
    for (int round = 0; round < 3 + loop_bound; round++) begin
      traffic(1'b1);
      wait_cycles(20 + random_below(200));
      fork
        begin
          #(random_below(30000) / 1000.0);
          rst_n = 1'b0;
          ready_low_only = 1'b1;
          #(reset_length_ns() + random_below(40));
          rst_n = 1'b1;
        end
        begin
          #(random_below(30000) / 1000.0);
          presetn = 1'b0;
          #(4.0 * PCLK_NS + random_below(40));
          presetn = 1'b1;
        end
      join
      host_queue.delete();
      background_on = 1'b0;
      settle_after_core_reset();
      wait_idle();
      check_after_core_reset($sformatf("both resets, round %0d", round));
      ready_low_only = 1'b0;
      set_enable(1'b1);
      for (int i = 0; i < 8 + loop_bound; i++)
        queue_lookup(destination(8'hE0 + i % 8, i, 1, 2, 3), 0);
      wait_results();
    end

    // each reset in each cycle of one APB write across the crossing
    start = cycle;
    apb_write(REG_DEFAULT_NEXTHOP, 32'h0aa);
    transfer = int'(cycle - start) + 4;
    note($sformatf("one APB write takes %0d core cycles", transfer - 4));
    for (int which = 0; which < 2 + loop_bound; which++) begin
      for (int offset = 0; offset <= transfer; offset++) begin
        apb_write(REG_DEFAULT_NEXTHOP, 32'h0aa);
        @(negedge pclk);
        fork
          begin
            apb_transfer(1'b1, REG_DEFAULT_NEXTHOP, 32'h100 + 32'(offset), data, slverr, completed);
          end
          begin
            repeat (offset) @(posedge clk);
            #1.3;
            if (which == 0) begin
              presetn = 1'b0;
              apb_abort = 1'b1;
              #(4.0 * PCLK_NS);
              if (apb_pready === 1'b1)
                fail("pready high during the APB reset");
              presetn = 1'b1;
            end else begin
              rst_n = 1'b0;
              #(reset_length_ns());
              rst_n = 1'b1;
            end
          end
        join
        apb_abort = 1'b0;
        // only a transfer that the core had already answered may end normally
        if (which == 1 && completed && !slverr && apb_completed_ns > core_reset_fall_ns + 3.0 * PCLK_NS)
          fail($sformatf("APB write cut by the core reset %0d cycles in ended without pslverr", offset));
        settle_after_core_reset();
        apb_read(REG_DEFAULT_NEXTHOP, data);
        if (which == 0 && data !== 32'h0aa && data !== 32'h100 + 32'(offset))
          fail($sformatf("APB reset %0d cycles into a write left DEFAULT_NEXTHOP at %08h", offset, data));
        if (which == 1 && data !== 32'h0)
          fail($sformatf("core reset %0d cycles into a write left DEFAULT_NEXTHOP at %08h", offset, data));
      end
    end
    wait_idle();
    check_after_core_reset("after the resets across APB transfers");
  endtask

  // registers
  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    bit completed;
    logic [11:0] unmapped [8];
    power_on();

    apb_check(REG_CTRL, 0, "reset value");
    apb_check(REG_CMD, 0, "reset value");
    apb_check(REG_STATUS, 32'h4, "reset value");
    apb_check(REG_BIST_RESULT, 0, "reset value");
    apb_check(REG_DEFAULT_NEXTHOP, 0, "reset value");
    apb_check(REG_INJECT_LO, 0, "reset value");
    apb_check(REG_INJECT_HI, 0, "reset value");
    apb_check(REG_INJECT_COUNT, 0, "reset value");
    check_counters("reset value");
    apb_check(REG_PARAM, {8'b0, 8'(HOLD), 8'(LATENCY), 8'(WINDOW)}, "PARAM");
    check_flags("reset value");

    // read and write, with the unlisted bits reading 0
    apb_write(REG_CTRL, 32'hffff_fffe);
    apb_check(REG_CTRL, 32'h2, "CTRL");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_DEFAULT_NEXTHOP, 32'hffff_ffff);
    apb_check(REG_DEFAULT_NEXTHOP, 32'h1ff, "DEFAULT_NEXTHOP");
    apb_write(REG_DEFAULT_NEXTHOP + 12'h3, 32'h0a5);
    apb_check(REG_DEFAULT_NEXTHOP, 32'h0a5, "address bits 1:0 ignored");
    apb_write(REG_INJECT_LO, 32'h5a5a_c3c3);
    apb_write(REG_INJECT_HI, 32'h0f0f_1234);
    apb_write(REG_INJECT_COUNT, 32'hffff_ffff);
    apb_check(REG_INJECT_LO, 32'h5a5a_c3c3, "INJECT_LO");
    apb_check(REG_INJECT_HI, 32'h0f0f_1234, "INJECT_HI");
    apb_check(REG_INJECT_COUNT, 32'hff, "INJECT_COUNT");
    apb_write(REG_INJECT_COUNT, 0);
    apb_write(REG_INJECT_LO, 0);
    apb_write(REG_INJECT_HI, 0);
    apb_write(REG_CMD, 32'h2);
    apb_check(REG_CMD, 0, "CMD reads 0");

    // read-only registers ignore writes without an error
    for (int offset = 12'h008; offset <= 12'h034; offset += 4) begin
      if (offset >= 12'h010 && offset <= 12'h01C)
        continue;
      apb_read(12'(offset), data);
      apb_write(12'(offset), ~data);
      apb_check(12'(offset), data, "read-only register");
    end
    apb_write(REG_FENCE0, 32'hffff_ffff);
    apb_write(REG_ROOT_ERROR0 + 12'h1C, 32'hffff_ffff);
    check_flags("writes to read-only flags");

    // unmapped addresses
    unmapped = '{12'h038, 12'h03C, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFFC, 12'h0F8};
    foreach (unmapped[i]) begin
      apb_transfer(1'b1, unmapped[i], 32'hffff_ffff, data, slverr, completed);
      if (!slverr)
        fail($sformatf("write to unmapped %03h without pslverr", unmapped[i]));
      apb_transfer(1'b0, unmapped[i], '0, data, slverr, completed);
      if (!slverr)
        fail($sformatf("read of unmapped %03h without pslverr", unmapped[i]));
    end
    apb_check(REG_CTRL, 0, "CTRL after unmapped writes");
    apb_check(REG_DEFAULT_NEXTHOP, 32'h0a5, "DEFAULT_NEXTHOP after unmapped writes");

    // reserved table codes are counted and their data beats discarded
    load_nexthops();
    host_queue.push_back(header(0, 2, 0));
    host_queue.push_back(header(1, 1, 0));
    host_queue.push_back(header(6, 1, 0));
    host_queue.push_back(header(7, 0, 0));
    host_queue.push_back(header(15, 1, 0));
    host_queue.push_back(header(1, 1, 3));
    push_burst_header(6, 12, 0);
    push_root(3, root_data(0, 0, 12, 0));
    wait_idle();
    plant_root(4, root_data(0, 0, 13, 0), 64'd1 << 56);
    set_enable(1'b1);
    lookup_once(32'h0300_0000);
    lookup_once(32'h0400_0000);
    check_counters("host errors and one correction");
    if (count_expect[CNT_HOST_ERRORS] != 3 || count_expect[CNT_CORRECTED] != 1)
      fail("reserved table codes or the correction not counted");
    apb_write(REG_CMD, 32'h2);
    for (int i = 0; i < 5 + loop_bound; i++)
      count_expect[i] = 0;
    check_counters("COUNTERS_CLEAR");

    // an access while the core is in reset fails and changes nothing
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        #(reset_length_ns() * 4);
      end
      begin
        #(2.0 * PCLK_NS);
        apb_transfer(1'b1, REG_DEFAULT_NEXTHOP, 32'h1, data, slverr, completed);
        if (!slverr)
          fail("APB write during the core reset without pslverr");
        apb_transfer(1'b0, REG_CTRL, '0, data, slverr, completed);
        if (!slverr)
          fail("APB read during the core reset without pslverr");
      end
    join
    rst_n = 1'b1;
    settle_after_core_reset();
    apb_check(REG_DEFAULT_NEXTHOP, 0, "DEFAULT_NEXTHOP after a write during the core reset");
    apb_check(REG_CTRL, 0, "ENABLE after the core reset");
  endtask

  // run selection
  initial begin
    longint limit_ns;
    build_code();
    void'($value$plusargs("test=%s", test_name));
    read_cases();
    case (test_name)
      "workload": test_workload();
      "lookups": test_lookups();
      "rebuild": test_rebuild();
      "errors": test_errors();
      "bist": test_bist();
      "bist_invert": test_bist_invert();
      "bist_reset": test_bist_reset();
      "resets": test_resets();
      "apb": test_apb();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_results();
    if (scoreboard.size() != 0)
      fail("results missing at the end");
    note($sformatf("%s: %0d results checked, %0d APB transfers, %0d cycles", test_name, results, apb_transfers, cycle));
    note($sformatf("sram guard: %0d macros, %0d changes of A_BIST_EN, %0d accesses beside them", sram_guard_pkg::macros,
                   sram_guard_pkg::bist_changes, sram_guard_pkg::breaches));
    if (sram_guard_pkg::macros != 18)
      fail($sformatf("%0d SRAM models in the design, expected 18", sram_guard_pkg::macros));
    if (sram_guard_pkg::breaches != 0)
      fail("SRAM access beside a change of A_BIST_EN");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
