`timescale 1ns/1ps

module lpm_level_tb;

  localparam int CREDITS = lpm_pkg::WINDOW_DEPTH;
  localparam int LATENCY = 5;
  localparam int NODES = 2048;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam longint CYCLE_LIMIT = 120000;
  localparam int MAX_ERRORS = 20;

  // a write sent together with a lookup reaches the banks in the same cycle, where the lookup reads first,
  // so a lookup can see only writes sent at least one cycle before it
  localparam int WRITE_VISIBLE_AFTER = 1;

  localparam int STATUS_CLEAN = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;

  localparam int FORM_WRITTEN = 0;
  localparam int FORM_SCRUBBED = 1;

  typedef struct packed {
    logic valid;
    logic active;
    logic [23:0] key;
    logic [4:0] array;
    logic [8:0] best;
    logic [8:0] default_index;
    logic [7:0] subtree;
    logic [1:0] version;
    logic [15:0] tag;
    logic blind;
    longint cycle;
  } lookup_t;

  typedef struct packed {
    logic active;
    logic [4:0] array;
    logic [8:0] best;
    logic corrected;
    logic uncorrectable;
    logic mismatch;
    logic fence;
  } outcome_t;

  typedef struct packed {
    logic [63:0] word;
    longint sent;
    longint performed;
    logic may_scrub;
    logic scrubbed;
  } entry_t;

  // clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(period_ns * (CYCLE_LIMIT + 1000));
        /* verilator lint_on ZERODLY */
        $display("ERROR watchdog: simulation time limit reached");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // dut
  logic rst_n;
  logic [2:0] level_id;
  logic in_valid;
  logic in_active;
  logic [23:0] in_key;
  logic [4:0] in_array;
  logic [8:0] in_best;
  logic [8:0] in_default;
  logic [7:0] in_subtree;
  logic [1:0] in_version;
  logic [15:0] in_tag;
  logic out_valid;
  logic out_active;
  logic [23:0] out_key;
  logic [4:0] out_array;
  logic [8:0] out_best;
  logic [8:0] out_default;
  logic [7:0] out_subtree;
  logic [1:0] out_version;
  logic [15:0] out_tag;
  logic wr_valid;
  logic [2:0] wr_level;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic [1:0] wr_credit;
  logic wr_idle;
  logic fence_valid;
  logic [7:0] fence_subtree;
  logic [1:0] fence_version;
  logic stat_corrected;
  logic stat_uncorrectable;
  logic stat_mismatch;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [1:0] bist_bank;
  logic [8:0] bist_addr;
  logic bist_data;
  logic bist_expect;
  logic bist_clear;
  logic [3:0] bist_fail;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lpm_level dut (
    .clk(clk),
    .rst_n(rst_n),
    .level_id(level_id),
    .in_valid(in_valid),
    .in_active(in_active),
    .in_key(in_key),
    .in_array(in_array),
    .in_best(in_best),
    .in_default(in_default),
    .in_subtree(in_subtree),
    .in_version(in_version),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_active(out_active),
    .out_key(out_key),
    .out_array(out_array),
    .out_best(out_best),
    .out_default(out_default),
    .out_subtree(out_subtree),
    .out_version(out_version),
    .out_tag(out_tag),
    .wr_valid(wr_valid),
    .wr_level(wr_level),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_credit(wr_credit),
    .wr_idle(wr_idle),
    .fence_valid(fence_valid),
    .fence_subtree(fence_subtree),
    .fence_version(fence_version),
    .stat_corrected(stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .stat_mismatch(stat_mismatch),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_bank(bist_bank),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  longint cycle;
  int error_count;
  string test_name;
  logic checking;
  logic noisy_inputs;
  logic blind_lookups;
  int region_first;
  int region_count;

  lookup_t ring [8];

  entry_t history [NODES][$];
  logic pending_flag [NODES];
  int pending_addresses [$];
  logic [1:0] array_version [32];

  longint writes_sent;
  longint credits_returned;
  longint last_credit_cycle;
  longint sent_by_cycle [16];
  longint idle_deadline [$];
  longint idle_needed [$];
  longint last_input_cycle;
  logic idle_seen;
  logic single_credit_only;

  longint fail_issued [4];
  longint fail_settle_until;

  longint lookups_checked;
  longint blind_results;
  longint events_corrected;
  longint events_uncorrectable;
  longint events_mismatch;

  // sec-ded code
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  int position_of [57];
  int index_at [64];
  logic [56:0] check_mask [6];

  function automatic void build_code_tables();
    for (int i = 0; i < 64; i++) index_at[i] = -1;
    for (int i = 0; i < 6; i++) check_mask[i] = '0;
    for (int j = 0; j < 57; j++) begin
      position_of[j] = data_position(j);
      index_at[position_of[j]] = j;
      for (int i = 0; i < 6; i++) check_mask[i][j] = position_of[j][i];
    end
  endfunction

  function automatic logic [5:0] check_bits(input logic [56:0] data);
    return {^(data & check_mask[5]), ^(data & check_mask[4]), ^(data & check_mask[3]),
            ^(data & check_mask[2]), ^(data & check_mask[1]), ^(data & check_mask[0])};
  endfunction

  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [63:0] word;
    word[56:0] = data;
    word[62:57] = check_bits(data);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic int decode(input logic [63:0] word, output logic [63:0] fixed);
    logic [5:0] syndrome;
    logic parity;
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    parity = ^word;
    fixed = word;
    if (syndrome == 6'd0 && !parity) return STATUS_CLEAN;
    if (!parity) return STATUS_UNCORRECTABLE;
    if (syndrome == 6'd0) begin
      fixed[63] = ~fixed[63];
    end else if ((syndrome & (syndrome - 6'd1)) == 6'd0) begin
      for (int i = 0; i < 6; i++) begin
        if (syndrome == 6'(1 << i)) fixed[57 + i] = ~fixed[57 + i];
      end
    end else begin
      fixed[index_at[syndrome]] = ~fixed[index_at[syndrome]];
    end
    return STATUS_CORRECTED;
  endfunction

  // node words
  function automatic logic [56:0] node_data(input logic child_valid, input logic [4:0] child_array,
                                            input logic nexthop_valid, input logic [8:0] nexthop,
                                            input logic [1:0] version);
    logic [56:0] data;
    data = '0;
    data[0] = child_valid;
    data[5:1] = child_array;
    data[6] = nexthop_valid;
    data[15:7] = nexthop;
    data[17:16] = version;
    return data;
  endfunction

  function automatic logic [56:0] random_node(input logic [1:0] version);
    return node_data(1'($urandom), 5'($urandom), 1'($urandom), 9'($urandom), version);
  endfunction

  function automatic logic [63:0] flip_bits(input logic [63:0] word, input int count);
    logic [63:0] mask;
    int bit_index;
    mask = '0;
    while ($countones(mask) < count) begin
      bit_index = $urandom_range(63, 0);
      mask[bit_index] = 1'b1;
    end
    return word ^ mask;
  endfunction

  function automatic logic [63:0] random_word(input logic [10:0] address, input int single_in_16,
                                              input int double_in_64, input int mismatch_in_32);
    logic [1:0] version;
    logic [63:0] word;
    version = array_version[address[10:6]];
    if ($urandom_range(31, 0) < mismatch_in_32) version = version + 2'($urandom_range(3, 1));
    word = encode(random_node(version));
    if ($urandom_range(63, 0) < double_in_64) return flip_bits(word, 2);
    if ($urandom_range(15, 0) < single_in_16) return flip_bits(word, 1);
    return word;
  endfunction

  // reporting
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string outcome_text(input outcome_t outcome);
    return $sformatf("active %0d array %0d best %0d corrected %0d uncorrectable %0d mismatch %0d fence %0d",
                     outcome.active, outcome.array, outcome.best, outcome.corrected,
                     outcome.uncorrectable, outcome.mismatch, outcome.fence);
  endfunction

  // node model
  function automatic void model_write(input logic [10:0] address, input logic [63:0] word);
    entry_t entry;
    entry.word = word;
    entry.sent = cycle;
    entry.performed = NEVER;
    entry.may_scrub = 1'b0;
    entry.scrubbed = 1'b0;
    history[address].push_back(entry);
    if (!pending_flag[address]) begin
      pending_flag[address] = 1'b1;
      pending_addresses.push_back(int'(address));
    end
  endfunction

  function automatic void model_all_performed();
    int address;
    foreach (pending_addresses[i]) begin
      address = pending_addresses[i];
      for (int j = 0; j < history[address].size(); j++) begin
        if (history[address][j].performed == NEVER) history[address][j].performed = cycle;
      end
      pending_flag[address] = 1'b0;
    end
    pending_addresses.delete();
  endfunction

  function automatic void model_set(input logic [10:0] address, input logic [63:0] word);
    entry_t entry;
    entry.word = word;
    entry.sent = cycle;
    entry.performed = cycle;
    entry.may_scrub = 1'b0;
    entry.scrubbed = 1'b0;
    history[address].delete();
    history[address].push_back(entry);
  endfunction

  function automatic logic [63:0] latest_word(input logic [10:0] address);
    if (history[address].size() == 0) return '0;
    return history[address][history[address].size() - 1].word;
  endfunction

  function automatic logic [1:0] latest_version(input logic [10:0] address);
    logic [63:0] fixed;
    void'(decode(latest_word(address), fixed));
    return fixed[17:16];
  endfunction

  // pending writes that a hot bank kept from their bank were merged away and are never performed
  function automatic void model_keep_last_pending(input logic [10:0] address);
    int size;
    size = history[address].size();
    if (size < 2) return;
    for (int j = size - 2; j >= 0; j--) begin
      if (history[address][j].performed == NEVER) history[address].delete(j);
    end
  endfunction

  // directed cases know whether the scrub of a settled single error was performed
  function automatic void model_scrub_state(input logic [10:0] address, input logic scrubbed);
    int last;
    last = history[address].size() - 1;
    if (last < 0) return;
    if (history[address][last].performed == NEVER) begin
      fail($sformatf("bench: scrub state set on address %0d with a write pending", address));
      return;
    end
    history[address][last].may_scrub = scrubbed;
    history[address][last].scrubbed = scrubbed;
  endfunction

  function automatic outcome_t predict(input logic [63:0] word, input lookup_t slot);
    outcome_t outcome;
    logic [63:0] fixed;
    int status;
    status = decode(word, fixed);
    outcome = '0;
    outcome.best = slot.default_index;
    outcome.corrected = status == STATUS_CORRECTED;
    outcome.uncorrectable = status == STATUS_UNCORRECTABLE;
    if (outcome.uncorrectable) begin
      outcome.fence = 1'b1;
    end else if (fixed[17:16] != slot.version) begin
      outcome.mismatch = 1'b1;
      outcome.fence = 1'b1;
    end else begin
      outcome.best = fixed[6] ? fixed[15:7] : slot.best;
      outcome.active = fixed[0] && level_id < 3'd5;
      outcome.array = fixed[5:1];
    end
    return outcome;
  endfunction

  function automatic logic same_outcome(input outcome_t expected, input outcome_t seen);
    if (expected.active != seen.active) return 1'b0;
    if (expected.active && expected.array != seen.array) return 1'b0;
    return expected.best == seen.best && expected.corrected == seen.corrected &&
           expected.uncorrectable == seen.uncorrectable && expected.mismatch == seen.mismatch &&
           expected.fence == seen.fence;
  endfunction

  function automatic void check_read(input lookup_t slot, input outcome_t seen);
    logic [10:0] address;
    int base;
    int status;
    int size;
    int match;
    int match_form;
    logic [63:0] fixed;
    outcome_t expected;
    string report;

    address = {slot.array, slot.key[23:18]};
    size = history[address].size();
    base = -1;
    for (int i = 0; i < size; i++) begin
      if (history[address][i].performed <= slot.cycle) base = i;
    end
    if (base < 0) begin
      fail($sformatf("bench: lookup of address %0d, whose content is unknown", address));
      return;
    end

    match = -1;
    match_form = FORM_WRITTEN;
    report = "";
    for (int i = base; i < size && match < 0; i++) begin
      if (i > base && history[address][i].sent > slot.cycle - WRITE_VISIBLE_AFTER) break;
      status = decode(history[address][i].word, fixed);
      if (status != STATUS_CORRECTED || !history[address][i].scrubbed) begin
        expected = predict(history[address][i].word, slot);
        report = {report, $sformatf("\n    candidate %0d word %016h: %s", i, history[address][i].word,
                                    outcome_text(expected))};
        if (same_outcome(expected, seen)) match = i;
      end
      if (match < 0 && status == STATUS_CORRECTED &&
          (history[address][i].may_scrub || history[address][i].scrubbed)) begin
        expected = predict(fixed, slot);
        report = {report, $sformatf("\n    candidate %0d scrubbed %016h: %s", i, fixed,
                                    outcome_text(expected))};
        if (same_outcome(expected, seen)) begin
          match = i;
          match_form = FORM_SCRUBBED;
        end
      end
    end

    if (match < 0) begin
      fail($sformatf("lookup sent in cycle %0d to address %0d (bank %0d row %0d) version %0d:\n    seen %s%s",
                     slot.cycle, address, address[1:0], address[10:2], slot.version, outcome_text(seen),
                     report));
      return;
    end

    for (int i = 0; i < match; i++) history[address].delete(0);
    if (history[address][0].performed > slot.cycle) history[address][0].performed = slot.cycle;
    if (match_form == FORM_SCRUBBED) begin
      history[address][0].scrubbed = 1'b1;
    end else if (seen.corrected) begin
      history[address][0].may_scrub = 1'b1;
    end

    // a later pending write that gives the same outcome may be the one read, and scrubbed
    if (seen.corrected) begin
      size = history[address].size();
      for (int i = 1; i < size; i++) begin
        if (history[address][i].sent > slot.cycle - WRITE_VISIBLE_AFTER) break;
        if (same_outcome(predict(history[address][i].word, slot), seen)) history[address][i].may_scrub = 1'b1;
      end
    end
  endfunction

  // per-cycle checks
  function automatic void check_outputs();
    lookup_t slot;
    logic expected_valid;
    outcome_t seen;
    logic [3:0] allowed;
    logic [3:0] required;

    if (wr_credit == 2'd3) fail("wr_credit is 3");
    if (single_credit_only && wr_credit > 2'd1) fail("two credits in one cycle with no write to merge");
    credits_returned += longint'(wr_credit);
    if (credits_returned > writes_sent) begin
      fail($sformatf("credits returned %0d exceed writes accepted %0d", credits_returned, writes_sent));
      credits_returned = writes_sent;
    end
    if (credits_returned == writes_sent && pending_addresses.size() != 0) model_all_performed();

    // no test holds a bank for long, so 500 cycles with credits out and none returned mean a lost credit
    if (wr_credit != 0 || credits_returned == writes_sent) last_credit_cycle = cycle;
    if (cycle - last_credit_cycle > 500) begin
      fail($sformatf("%0d credits out and none returned for 500 cycles", writes_sent - credits_returned));
      $display("BENCH FAIL");
      $finish;
    end

    while (idle_deadline.size() != 0 && idle_deadline[0] <= cycle) begin
      if (credits_returned < idle_needed[0]) begin
        fail($sformatf("wr_idle was high while %0d credits were still out", idle_needed[0] - credits_returned));
      end
      void'(idle_deadline.pop_front());
      void'(idle_needed.pop_front());
    end
    if (wr_idle && cycle >= 4) begin
      idle_deadline.push_back(cycle + 2);
      idle_needed.push_back(sent_by_cycle[(cycle - 4) % 16]);
    end

    // Once empty, the partition stays empty until a lookup or a write of its level arrives, so
    // wr_idle falls only within two cycles of one. wr_idle also covers the scrub entry, so it
    // must not rise between a correcting lookup and the write of its scrub.
    if (idle_seen && !wr_idle && cycle - last_input_cycle > 2) begin
      fail($sformatf("wr_idle fell %0d cycles after the last lookup or write", cycle - last_input_cycle));
    end
    idle_seen = wr_idle;

    slot = ring[(cycle - LATENCY) & 7];
    expected_valid = slot.valid && slot.cycle == cycle - LATENCY;
    if (out_valid !== expected_valid) begin
      fail($sformatf("out_valid is %b, expected %b", out_valid, expected_valid));
    end

    if (expected_valid && out_valid) begin
      lookups_checked++;
      if (out_key != {slot.key[17:0], 6'd0}) fail($sformatf("out_key %h, expected %h", out_key, {slot.key[17:0], 6'd0}));
      if (out_default != slot.default_index) fail($sformatf("out_default %0d, expected %0d", out_default, slot.default_index));
      if (out_subtree != slot.subtree) fail($sformatf("out_subtree %0d, expected %0d", out_subtree, slot.subtree));
      if (out_version != slot.version) fail($sformatf("out_version %0d, expected %0d", out_version, slot.version));
      if (out_tag != slot.tag) fail($sformatf("out_tag %h, expected %h", out_tag, slot.tag));
      seen.active = out_active;
      seen.array = out_array;
      seen.best = out_best;
      seen.corrected = stat_corrected;
      seen.uncorrectable = stat_uncorrectable;
      seen.mismatch = stat_mismatch;
      seen.fence = fence_valid;
      events_corrected += longint'(stat_corrected);
      events_uncorrectable += longint'(stat_uncorrectable);
      events_mismatch += longint'(stat_mismatch);
      if (slot.blind) begin
        blind_results++;
      end else if (!slot.active) begin
        if (out_active || out_best != slot.best || out_array != slot.array) begin
          fail($sformatf("inactive slot changed: active %0d best %0d array %0d, expected best %0d array %0d",
                         out_active, out_best, out_array, slot.best, slot.array));
        end
        if (stat_corrected || stat_uncorrectable || stat_mismatch || fence_valid) begin
          fail("inactive slot raised a stat_ event or a fence request");
        end
      end else begin
        check_read(slot, seen);
      end
      if (fence_valid && (fence_subtree != slot.subtree || fence_version != slot.version)) begin
        fail($sformatf("fence request (%0d, %0d), expected (%0d, %0d)", fence_subtree, fence_version,
                       slot.subtree, slot.version));
      end
    end else begin
      if (stat_corrected || stat_uncorrectable || stat_mismatch) fail("stat_ event with no lookup leaving");
      if (fence_valid) fail("fence request with no lookup leaving");
    end

    if (cycle > fail_settle_until) begin
      allowed = '0;
      required = '0;
      for (int b = 0; b < 4; b++) begin
        if (fail_issued[b] != NEVER && cycle >= fail_issued[b] + 2) allowed[b] = 1'b1;
        if (fail_issued[b] != NEVER && cycle >= fail_issued[b] + 6) required[b] = 1'b1;
      end
      if ((bist_fail & ~allowed) != 0) fail($sformatf("bist_fail %b with no miscompare behind it", bist_fail));
      if ((bist_fail & required) != required) fail($sformatf("bist_fail %b, expected bits %b set", bist_fail, required));
    end
  endfunction

  function automatic void record_inputs();
    lookup_t slot;
    slot.valid = in_valid;
    slot.active = in_active;
    slot.key = in_key;
    slot.array = in_array;
    slot.best = in_best;
    slot.default_index = in_default;
    slot.subtree = in_subtree;
    slot.version = in_version;
    slot.tag = in_tag;
    slot.blind = blind_lookups;
    slot.cycle = cycle;
    ring[cycle & 7] = slot;
    if (in_valid || (wr_valid && wr_level == level_id)) last_input_cycle = cycle;
    if (wr_valid && wr_level == level_id) begin
      if (writes_sent - credits_returned >= CREDITS) fail("bench: write sent with no credit left");
      model_write(wr_addr, wr_data);
      writes_sent++;
    end
    sent_by_cycle[cycle % 16] = writes_sent;
  endfunction

  function automatic void quiet_inputs();
    in_valid = 1'b0;
    wr_valid = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_clear = 1'b0;
    if (noisy_inputs) begin
      in_active = 1'($urandom);
      in_key = 24'($urandom);
      in_array = 5'($urandom);
      in_best = 9'($urandom);
      in_default = 9'($urandom);
      in_subtree = 8'($urandom);
      in_version = 2'($urandom);
      in_tag = 16'($urandom);
      wr_level = 3'($urandom);
      wr_addr = 11'($urandom);
      wr_data = {$urandom, $urandom};
    end
  endfunction

  // the SRAM models judge changes of A_BIST_EN from the end of the first reset, and none in a reset
  logic guard_armed = 1'b0;

  always @(negedge rst_n) begin
    guard_armed = 1'b1;
    sram_guard_pkg::core_reset = 1'b1;
  end

  always @(posedge rst_n) begin
    if (guard_armed) sram_guard_pkg::core_reset = 1'b0;
  end

  // inputs are driven after the falling edge, recorded at the rising edge and outputs checked at the next falling edge
  event checked;

  always @(posedge clk) begin
    if (checking) record_inputs();
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      $display("BENCH FAIL");
      $finish;
    end
    if (checking) check_outputs();
    quiet_inputs();
    -> checked;
  end

  task automatic tick();
    @(checked);
  endtask

  // stimulus
  function automatic logic [10:0] random_address(input int first, input int count);
    return 11'(first + $urandom_range(count - 1, 0));
  endfunction

  function automatic logic [10:0] address_in_bank(input int first, input int count, input logic [1:0] bank);
    logic [10:0] address;
    address = random_address(first, count);
    address[1:0] = bank;
    return address;
  endfunction

  function automatic void drive_lookup(input logic [10:0] address, input logic active, input logic [1:0] version);
    in_valid = 1'b1;
    in_active = active;
    in_key = {address[5:0], 18'($urandom)};
    in_array = address[10:6];
    in_best = 9'($urandom);
    in_default = 9'($urandom);
    in_subtree = 8'($urandom);
    in_version = version;
    in_tag = 16'($urandom);
  endfunction

  function automatic void drive_read(input logic [10:0] address);
    drive_lookup(address, 1'b1, latest_version(address));
  endfunction

  function automatic logic credit_free();
    return writes_sent - credits_returned < CREDITS;
  endfunction

  function automatic void drive_write(input logic [10:0] address, input logic [63:0] word);
    wr_valid = 1'b1;
    wr_level = level_id;
    wr_addr = address;
    wr_data = word;
  endfunction

  function automatic void drive_foreign_write(input logic [10:0] address, input logic [63:0] word);
    wr_valid = 1'b1;
    wr_level = level_id ^ 3'($urandom_range(7, 1));
    wr_addr = address;
    wr_data = word;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 2) begin
      if (waited > 400) begin
        fail($sformatf("no drain: %0d credits out, wr_idle %b", writes_sent - credits_returned, wr_idle));
        return;
      end
      tick();
      waited++;
      quiet = (wr_idle && writes_sent == credits_returned) ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_scrub();
    int waited;
    waited = 0;
    idle(3);
    while (!wr_idle) begin
      if (waited > 100) begin
        fail("wr_idle stays low after a scrub");
        return;
      end
      tick();
      waited++;
    end
  endtask

  task automatic load(input int first, input int count, input int single_in_16, input int double_in_64);
    int address;
    address = first;
    while (address < first + count) begin
      if (credit_free()) begin
        drive_write(11'(address), random_word(11'(address), single_in_16, double_in_64, 0));
        address++;
      end
      tick();
    end
    drain();
  endtask

  task automatic sweep(input int first, input int count);
    for (int address = first; address < first + count; address++) begin
      drive_read(11'(address));
      tick();
    end
    idle(LATENCY + 1);
  endtask

  // with in_traffic set, the reset asserts under running traffic and lookups and writes keep coming while
  // it is low, which the partition must not accept
  task automatic reset_dut(input logic in_traffic);
    checking = 1'b0;
    bist_en = 1'b0;
    if (!in_traffic) begin
      rst_n = 1'b1;
      quiet_inputs();
      tick();
    end
    rst_n = 1'b0;
    repeat (10) begin
      if (in_traffic) begin
        drive_lookup(random_address(region_first, region_count), 1'b1, 2'($urandom));
        drive_write(random_address(region_first, region_count), {$urandom, $urandom});
      end
      tick();
    end
    rst_n = 1'b1;
    foreach (ring[i]) ring[i].valid = 1'b0;
    foreach (pending_addresses[i]) history[pending_addresses[i]].delete();
    foreach (pending_flag[i]) pending_flag[i] = 1'b0;
    pending_addresses.delete();
    idle_deadline.delete();
    idle_needed.delete();
    idle_seen = 1'b0;
    writes_sent = 0;
    credits_returned = 0;
    last_credit_cycle = cycle;
    foreach (sent_by_cycle[i]) sent_by_cycle[i] = 0;
    foreach (fail_issued[i]) fail_issued[i] = NEVER;
    fail_settle_until = 0;
    checking = 1'b1;
    if (out_valid || wr_credit != 0 || fence_valid || stat_corrected || stat_uncorrectable || stat_mismatch) begin
      fail("outputs active during reset");
    end
    if (bist_fail != 0) fail($sformatf("bist_fail %b after reset", bist_fail));
    idle(2);
    if (!wr_idle) fail("wr_idle low after reset");
  endtask

  // workload
  task automatic run_workload();
    longint first;
    longint seen;
    realtime peak_start;
    level_id = 3'd2;
    noisy_inputs = 1'b0;
    reset_dut(1'b0);
    load(0, NODES, 2, 1);

    drive_read(random_address(0, NODES));
    first = cycle;
    tick();
    seen = -1;
    repeat (10) begin
      if (out_valid && seen < 0) seen = cycle;
      tick();
    end
    if (seen < 0) fail("no out_valid for a single lookup");
    $display("FIGURE latency_cycles %0d", seen - first);

    peak_start = $realtime;
    $display("FIGURE peak_start_ns %0d", longint'(peak_start));
    for (int n = 0; n < 4000; n++) begin
      logic [10:0] address;
      address = random_address(0, NODES);
      if ($urandom_range(15, 0) == 0) drive_lookup(address, 1'b0, latest_version(address));
      else if ($urandom_range(31, 0) == 0) drive_lookup(address, 1'b1, 2'($urandom));
      else drive_read(address);
      if (credit_free() && $urandom_range(7, 0) < 5) begin
        address = random_address(0, NODES);
        if ($urandom_range(15, 0) == 0) drive_foreign_write(address, {$urandom, $urandom});
        else drive_write(address, random_word(address, 4, 1, 1));
      end
      tick();
    end
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    drain();
    sweep(0, NODES);
    drain();
    $display("workload: %0d lookups, %0d writes, %0d corrected, %0d uncorrectable, %0d mismatches",
             lookups_checked, writes_sent, events_corrected, events_uncorrectable, events_mismatch);
    if (events_corrected < 100) fail("bench: too few corrections for a scrub workload");
  endtask

  // ordering window
  task automatic hot_lookup(input logic [1:0] bank);
    drive_read(address_in_bank(region_first, region_count, bank));
  endtask

  function automatic logic listed(input logic [10:0] address, input logic [10:0] list [$]);
    foreach (list[i]) if (list[i] == address) return 1'b1;
    return 1'b0;
  endfunction

  task automatic window_fill_and_merge(input logic [1:0] bank, inout logic [10:0] targets [$],
                                       inout logic [63:0] words [$]);
    logic [10:0] planned [$];
    logic [63:0] planned_words [$];
    logic [10:0] address;
    logic [63:0] word;
    longint credits_before;
    int merges;
    int sent;

    // a pass given the previous pass's targets writes their complements, so every entry sees both values of each bit
    while (planned.size() < CREDITS) begin
      if (targets.size() == CREDITS) begin
        address = targets[planned.size()] ^ 11'h1fc;
        word = ~words[planned.size()];
      end else begin
        address = address_in_bank(0, 512, bank);
        word = random_word(address, 0, 0, 0);
      end
      address[1:0] = bank;
      if (!listed(address, planned)) begin
        planned.push_back(address);
        planned_words.push_back(word);
      end else if (targets.size() == CREDITS) begin
        planned.push_back(address_in_bank(0, 512, bank));
        planned_words.push_back(word);
      end
    end
    targets = planned;
    words = planned_words;

    // a hot bank keeps every write to it in the window
    repeat (4) begin
      hot_lookup(bank);
      tick();
    end
    credits_before = credits_returned;
    for (int i = 0; i < CREDITS - 4; i++) begin
      drive_write(targets[i], words[i]);
      hot_lookup(bank);
      tick();
    end

    // merges return their credit at once
    merges = 0;
    while (merges < 12) begin
      if (credit_free()) begin
        address = targets[$urandom_range(CREDITS - 5, 0)];
        drive_write(address, random_word(address, 0, 0, 0));
        merges++;
      end
      hot_lookup(bank);
      tick();
    end
    repeat (8) begin
      hot_lookup(bank);
      tick();
    end
    if (credits_returned - credits_before != longint'(merges)) begin
      fail($sformatf("hot bank %0d: %0d credits returned, expected %0d from merges alone", bank,
                     credits_returned - credits_before, merges));
    end
    if (wr_idle) fail("wr_idle high with writes held by a hot bank");

    // top up to W entries
    for (sent = CREDITS - 4; sent < CREDITS; sent++) begin
      drive_write(targets[sent], words[sent]);
      hot_lookup(bank);
      tick();
    end
    repeat (10) begin
      hot_lookup(bank);
      tick();
    end
    if (writes_sent - credits_returned != longint'(CREDITS)) begin
      fail($sformatf("window of %0d entries holds %0d", CREDITS, writes_sent - credits_returned));
    end
    foreach (targets[i]) model_keep_last_pending(targets[i]);

    // release: one entry a cycle at most
    single_credit_only = 1'b1;
    drain();
    single_credit_only = 1'b0;
    foreach (targets[i]) begin
      drive_read(targets[i]);
      tick();
    end
    idle(LATENCY + 1);
  endtask

  task automatic window_full_every_bank();
    logic [10:0] targets [$];
    logic [63:0] words [$];
    for (int bank = 0; bank < 4; bank++) begin
      targets.delete();
      words.delete();
      window_fill_and_merge(2'(bank), targets, words);
      window_fill_and_merge(2'(bank), targets, words);
    end
    sweep(0, 512);
  endtask

  task automatic window_merge_at_retire();
    logic [10:0] address;
    logic [10:0] free_address;
    for (int offset = -3; offset <= 4; offset++) begin
      address = address_in_bank(0, 512, 2'd2);
      free_address = address_in_bank(0, 512, 2'd0);
      repeat (4) begin
        hot_lookup(2'd2);
        tick();
      end
      drive_write(address, random_word(address, 0, 0, 0));
      hot_lookup(2'd2);
      tick();
      for (int step = -8; step <= 12; step++) begin
        if (step == 0) drive_read(free_address);
        else hot_lookup(2'd2);
        if (step == offset) drive_write(address, random_word(address, 0, 0, 0));
        tick();
      end
      drain();
      drive_read(address);
      tick();
      idle(LATENCY + 1);
    end
  endtask

  task automatic window_stress();
    logic [10:0] set [8];
    logic [10:0] address;
    for (int i = 0; i < 8; i++) set[i] = address_in_bank(0, 512, 2'(i & 1));
    for (int n = 0; n < 800; n++) begin
      address = set[$urandom_range(7, 0)];
      if ($urandom_range(3, 0) == 0) drive_lookup(address, 1'b0, 2'($urandom));
      else if ($urandom_range(3, 0) != 0) drive_read(address);
      else if ($urandom_range(1, 0) == 0) hot_lookup(2'((n / 64) & 1));
      if (credit_free() && $urandom_range(3, 0) != 0) begin
        address = set[$urandom_range(7, 0)];
        drive_write(address, random_word(address, 0, 0, 0));
      end
      tick();
    end
    drain();
    foreach (set[i]) begin
      drive_read(set[i]);
      tick();
    end
    idle(LATENCY + 1);
  endtask

  task automatic window_foreign_levels();
    logic [10:0] address;
    for (int n = 0; n < 60; n++) begin
      address = random_address(0, 512);
      if (n % 3 == 0) drive_write(address, random_word(address, 0, 0, 0));
      else drive_foreign_write(address, {$urandom, $urandom});
      drive_read(random_address(0, 512));
      tick();
    end
    drain();
    sweep(0, 512);
  endtask

  task automatic window_starved_banks();
    logic [10:0] address;
    for (int n = 0; n < 300; n++) begin
      hot_lookup(2'd0);
      if (n < 200 && credit_free() && $urandom_range(1, 0) == 0) begin
        address = address_in_bank(0, 512, 2'($urandom_range(3, 1)));
        drive_write(address, random_word(address, 0, 0, 0));
      end
      tick();
    end
    if (writes_sent != credits_returned) fail("writes to free banks still waiting under a hot bank 0");
    drain();
  endtask

  task automatic window_reset_in_traffic();
    logic [10:0] address;
    int lost [$];
    for (int n = 0; n < 150; n++) begin
      drive_read(random_address(0, 512));
      if (credit_free() && $urandom_range(3, 0) != 0) begin
        address = address_in_bank(0, 512, 2'd3);
        drive_write(address, random_word(address, 0, 0, 0));
      end
      tick();
    end
    foreach (pending_addresses[i]) lost.push_back(pending_addresses[i]);
    reset_dut(1'b1);
    foreach (lost[i]) begin
      while (!credit_free()) tick();
      drive_write(11'(lost[i]), random_word(11'(lost[i]), 0, 0, 0));
      tick();
    end
    drain();
    sweep(0, 512);
  endtask

  task automatic run_window();
    level_id = 3'd3;
    noisy_inputs = 1'b1;
    region_first = 0;
    region_count = 512;
    reset_dut(1'b0);
    load(0, 512, 0, 0);
    window_full_every_bank();
    window_merge_at_retire();
    window_stress();
    window_foreign_levels();
    window_starved_banks();
    window_reset_in_traffic();
    drain();
  endtask

  // scrubs
  task automatic plant(input logic [10:0] address, input int errors);
    while (!credit_free()) tick();
    drive_write(address, flip_bits(encode(random_node(array_version[address[10:6]])), errors));
    tick();
  endtask

  task automatic scrub_basic();
    logic [10:0] address;
    for (int n = 0; n < 8; n++) begin
      address = random_address(0, 128);
      plant(address, 1);
      drain();
      drive_read(address);
      tick();
      idle(LATENCY);
      wait_scrub();
      model_scrub_state(address, 1'b1);
      drive_read(address);
      tick();
      idle(LATENCY + 1);
    end
  endtask

  task automatic scrub_entry_busy();
    logic [10:0] first;
    logic [10:0] second;
    first = address_in_bank(0, 128, 2'd0);
    second = address_in_bank(0, 128, 2'd0);
    while (second == first) second = address_in_bank(0, 128, 2'd0);
    plant(first, 1);
    plant(second, 1);
    drain();
    repeat (3) begin
      hot_lookup(2'd0);
      tick();
    end
    drive_read(first);
    tick();
    drive_read(second);
    tick();
    repeat (12) begin
      hot_lookup(2'd0);
      tick();
    end
    if (wr_idle) fail("wr_idle high with a scrub waiting for a hot bank");
    model_scrub_state(first, 1'b0);
    drive_read(first);
    tick();
    repeat (6) begin
      hot_lookup(2'd0);
      tick();
    end
    wait_scrub();
    model_scrub_state(first, 1'b1);
    model_scrub_state(second, 1'b0);
    drive_read(first);
    tick();
    drive_read(second);
    tick();
    idle(LATENCY);
    wait_scrub();
    model_scrub_state(second, 1'b1);
    drive_read(second);
    tick();
    idle(LATENCY + 1);
  endtask

  task automatic scrub_write_waiting(input logic write_first);
    logic [10:0] address;
    address = address_in_bank(0, 128, 2'd0);
    plant(address, 1);
    drain();
    repeat (3) begin
      hot_lookup(2'd0);
      tick();
    end
    for (int step = 0; step < 16; step++) begin
      if ((write_first && step == 0) || (!write_first && step == 8)) begin
        drive_write(address, random_word(address, 0, 0, 0));
      end
      if (step == 4) drive_read(address);
      else hot_lookup(2'd0);
      tick();
    end
    drain();
    idle(10);
    drive_read(address);
    tick();
    idle(LATENCY + 1);
  endtask

  task automatic scrub_write_in_pipeline();
    logic [10:0] address;
    for (int offset = -4; offset <= 8; offset++) begin
      address = random_address(0, 128);
      plant(address, 1);
      drain();
      for (int step = -6; step <= 12; step++) begin
        if (step >= 0 && step <= 2) drive_read(address);
        else if (step >= -4) hot_lookup(address[1:0] + 2'($urandom_range(3, 1)));
        if (step == offset) drive_write(address, random_word(address, 0, 0, 0));
        tick();
      end
      drain();
      idle(10);
      drive_read(address);
      tick();
      idle(LATENCY + 1);
    end
  endtask

  task automatic scrub_other_address();
    logic [10:0] address;
    address = address_in_bank(0, 128, 2'd0);
    plant(address, 1);
    drain();
    repeat (3) begin
      hot_lookup(2'd0);
      tick();
    end
    for (int step = 0; step < 14; step++) begin
      if (step == 0) drive_read(address);
      else hot_lookup(2'd0);
      if (step == 6) drive_write(address ^ 11'd4, random_word(address ^ 11'd4, 0, 0, 0));
      if (step == 7) drive_write(address ^ 11'd1, random_word(address ^ 11'd1, 0, 0, 0));
      if (step == 8) drive_write(address ^ 11'd64, random_word(address ^ 11'd64, 0, 0, 0));
      tick();
    end
    drain();
    wait_scrub();
    model_scrub_state(address, 1'b1);
    drive_read(address);
    tick();
    idle(LATENCY + 1);
  endtask

  // a full window of other addresses, the neighbours of the scrubbed one among them, must not drop its scrub
  task automatic scrub_beside_waiting_writes();
    logic [10:0] address;
    logic [10:0] queued [$];
    logic [10:0] filler;
    for (int pass = 0; pass < CREDITS; pass++) begin
      address = address_in_bank(0, 128, 2'd0);
      plant(address, 1);
      drain();
      queued.delete();
      for (int i = 0; i < CREDITS; i++) queued.push_back(address);
      for (int bit_index = 2; bit_index < 11; bit_index++) begin
        queued[(pass + 3 * (bit_index - 2)) % CREDITS] = address ^ 11'(1 << bit_index);
      end
      foreach (queued[i]) begin
        while (queued[i] == address) begin
          filler = address_in_bank(0, 256, 2'd0);
          if (!listed(filler, queued) && $countones(filler ^ address) > 1) queued[i] = filler;
        end
      end
      repeat (3) begin
        hot_lookup(2'd0);
        tick();
      end
      foreach (queued[i]) begin
        drive_write(queued[i], random_word(queued[i], 0, 0, 0));
        hot_lookup(2'd0);
        tick();
      end
      drive_read(address);
      tick();
      repeat (12) begin
        hot_lookup(2'd0);
        tick();
      end
      drain();
      wait_scrub();
      model_scrub_state(address, 1'b1);
      drive_read(address);
      tick();
      idle(LATENCY + 1);
    end
  endtask

  task automatic scrub_uncorrectable();
    logic [10:0] address;
    address = random_address(0, 128);
    plant(address, 2);
    drain();
    repeat (3) begin
      drive_read(address);
      tick();
      idle(8);
    end
  endtask

  task automatic scrub_random();
    logic [10:0] address;
    for (int n = 0; n < 600; n++) begin
      drive_read(random_address(0, 256));
      if (credit_free() && $urandom_range(3, 0) == 0) begin
        address = random_address(0, 256);
        drive_write(address, random_word(address, 8, 4, 0));
      end
      tick();
    end
    drain();
    idle(10);
    sweep(0, 256);
  endtask

  task automatic run_scrub();
    level_id = 3'd4;
    noisy_inputs = 1'b1;
    region_first = 128;
    region_count = 128;
    reset_dut(1'b0);
    load(0, 256, 0, 0);
    scrub_basic();
    scrub_entry_busy();
    scrub_write_waiting(1'b1);
    scrub_write_waiting(1'b0);
    scrub_write_in_pipeline();
    scrub_other_address();
    scrub_beside_waiting_writes();
    scrub_uncorrectable();
    scrub_random();
    drain();
  endtask

  // sec-ded errors, mismatches, fences and stat_ events
  task automatic errors_every_bit();
    logic [63:0] word;
    for (int position = 0; position < 64; position++) begin
      while (!credit_free()) tick();
      word = encode(random_node(array_version[0]));
      word[position] = ~word[position];
      drive_write(11'(position), word);
      tick();
    end
    drain();
    for (int position = 0; position < 64; position++) begin
      drive_read(11'(position));
      tick();
      idle(LATENCY);
      wait_scrub();
      model_scrub_state(11'(position), 1'b1);
      drive_read(11'(position));
      tick();
    end
    idle(LATENCY + 1);
  endtask

  task automatic errors_multiple_bits();
    logic [63:0] word;
    int first;
    int second;
    for (int n = 0; n < 64; n++) begin
      while (!credit_free()) tick();
      word = encode(random_node(array_version[1]));
      if (n < 6) begin
        first = 57 + n;
        second = 63;
      end else if (n < 11) begin
        first = 57 + n - 6;
        second = 58 + n - 6;
      end else if (n < 16) begin
        first = $urandom_range(56, 0);
        second = 63;
      end else begin
        first = $urandom_range(63, 0);
        second = $urandom_range(63, 0);
        while (second == first) second = $urandom_range(63, 0);
      end
      word[first] = ~word[first];
      word[second] = ~word[second];
      if (n >= 48) word = flip_bits(word, 1);
      if (n >= 56) word = flip_bits(word, 2);
      drive_write(11'(64 + n), word);
      tick();
    end
    drain();
    for (int n = 0; n < 64; n++) begin
      drive_read(11'(64 + n));
      tick();
    end
    idle(LATENCY);
    drain();
    idle(10);
    sweep(64, 64);
  endtask

  task automatic errors_versions();
    logic [10:0] address;
    logic [63:0] word;
    logic [56:0] data;
    for (int n = 0; n < 48; n++) begin
      address = 11'(128 + n);
      data = random_node(2'(n));
      if (n >= 32) data[56:18] = {$urandom, $urandom};
      word = encode(data);
      if (n >= 16 && n < 24) word = flip_bits(word, 1);
      while (!credit_free()) tick();
      drive_write(address, word);
      tick();
    end
    drain();
    for (int n = 0; n < 48; n++) begin
      address = 11'(128 + n);
      for (int version = 0; version < 4; version++) begin
        drive_lookup(address, 1'b1, 2'(version));
        tick();
      end
    end
    idle(LATENCY);
    for (int n = 0; n < 48; n++) begin
      drive_lookup(11'(128 + n), 1'b0, 2'($urandom));
      tick();
      drive_lookup(11'(64 + n), 1'b0, 2'($urandom));
      tick();
    end
    idle(LATENCY + 1);
  endtask

  task automatic errors_random();
    logic [10:0] address;
    load(256, 256, 3, 2);
    for (int n = 0; n < 1500; n++) begin
      address = random_address(0, 512);
      if ($urandom_range(7, 0) == 0) drive_lookup(address, 1'b1, 2'($urandom));
      else if ($urandom_range(15, 0) == 0) drive_lookup(address, 1'b0, 2'($urandom));
      else if ($urandom_range(15, 0) != 0) drive_read(address);
      if (credit_free() && $urandom_range(3, 0) == 0) begin
        address = random_address(256, 256);
        drive_write(address, random_word(address, 4, 4, 2));
      end
      tick();
    end
    drain();
    idle(10);
    sweep(0, 512);
  endtask

  task automatic run_errors();
    level_id = 3'd5;
    noisy_inputs = 1'b1;
    reset_dut(1'b0);
    load(0, 512, 0, 0);
    errors_every_bit();
    errors_multiple_bits();
    errors_versions();
    errors_random();
    drain();
  endtask

  // memory bist
  logic [63:0] bist_model [4][512];

  task automatic bist_idle(input int cycles);
    repeat (cycles) begin
      bist_expect = 1'($urandom);
      tick();
    end
  endtask

  task automatic bist_switch(input logic enable);
    bist_idle(2);
    bist_en = enable;
    bist_idle(2);
  endtask

  // Lookups sent with the change of bist_en and in the cycle after it meet banks that the
  // partition holds, and their results are not defined. The bench checks that A_MEN stays low.
  task automatic bist_switch_under_lookups(input logic enable, input logic [1:0] first_bank);
    bist_idle(2);
    bist_en = enable;
    blind_lookups = 1'b1;
    for (int n = 0; n < 2; n++) begin
      drive_lookup(address_in_bank(0, NODES, first_bank + 2'(n)), 1'b1, 2'($urandom));
      bist_expect = 1'($urandom);
      tick();
    end
    blind_lookups = 1'b0;
    bist_idle(2);
  endtask

  task automatic bist_write(input logic [1:0] bank, input logic [8:0] row, input logic value);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_bank = bank;
    bist_addr = row;
    bist_data = value;
    bist_expect = ~value;
    bist_model[bank][row] = {64{value}};
    tick();
  endtask

  task automatic bist_read(input logic [1:0] bank, input logic [8:0] row, input logic value);
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_bank = bank;
    bist_addr = row;
    bist_data = 1'($urandom);
    bist_expect = value;
    if (bist_model[bank][row] != {64{value}} && fail_issued[bank] == NEVER) fail_issued[bank] = cycle;
    tick();
  endtask

  task automatic bist_clear_fails();
    bist_clear = 1'b1;
    foreach (fail_issued[i]) fail_issued[i] = NEVER;
    fail_settle_until = cycle + 4;
    tick();
    bist_idle(4);
    if (bist_fail != 0) fail($sformatf("bist_fail %b after bist_clear", bist_fail));
  endtask

  task automatic march(input logic [1:0] bank);
    for (int row = 0; row < 512; row++) bist_write(bank, 9'(row), 1'b0);
    for (int row = 0; row < 512; row++) begin
      bist_read(bank, 9'(row), 1'b0);
      bist_write(bank, 9'(row), 1'b1);
    end
    for (int row = 0; row < 512; row++) begin
      bist_read(bank, 9'(row), 1'b1);
      bist_write(bank, 9'(row), 1'b0);
    end
    for (int row = 511; row >= 0; row--) begin
      bist_read(bank, 9'(row), 1'b0);
      bist_write(bank, 9'(row), 1'b1);
    end
    for (int row = 511; row >= 0; row--) begin
      bist_read(bank, 9'(row), 1'b1);
      bist_write(bank, 9'(row), 1'b0);
    end
    for (int row = 511; row >= 0; row--) bist_read(bank, 9'(row), 1'b0);
  endtask

  task automatic run_bist();
    logic [63:0] word;
    logic [10:0] address;
    int row;
    level_id = 3'd2;
    noisy_inputs = 1'b1;
    reset_dut(1'b0);

    // compare patterns written through the functional port
    for (int bank = 0; bank < 4; bank++) begin
      for (row = 0; row < 136; row++) begin
        if (row < 64) word = 64'd1 << row;
        else if (row < 128) word = ~(64'd1 << (row - 64));
        else word = {64{row[0]}};
        address = {9'(row), 2'(bank)};
        while (!credit_free()) tick();
        drive_write(address, word);
        bist_model[bank][row] = word;
        tick();
      end
    end
    drain();
    idle(4);

    bist_switch(1'b1);
    for (row = 0; row < 128; row++) begin
      for (int bank = 0; bank < 4; bank++) bist_read(2'(bank), 9'(row), row >= 64);
      bist_idle(7);
      if (bist_fail != 4'hf) fail($sformatf("row %0d: bist_fail %b, expected 1111", row, bist_fail));
      bist_clear_fails();
    end
    for (row = 128; row < 136; row++) begin
      for (int bank = 0; bank < 4; bank++) bist_read(2'(bank), 9'(row), row[0]);
    end
    bist_idle(8);

    for (int bank = 0; bank < 4; bank++) march(2'(bank));
    bist_idle(8);

    // forced miscompares, one bank at a time
    for (int bank = 0; bank < 4; bank++) begin
      bist_read(2'(bank), 9'($urandom), 1'b1);
      bist_idle(7);
      if (bist_fail != 4'((1 << (bank + 1)) - 1)) fail($sformatf("bist_fail %b after a miscompare on bank %0d", bist_fail, bank));
    end
    bist_clear_fails();
    for (int bank = 3; bank >= 0; bank--) begin
      bist_read(2'(bank), 9'($urandom), 1'b1);
      bist_idle(7);
      if (bist_fail != 4'(1 << bank)) fail($sformatf("bist_fail %b after a miscompare on bank %0d alone", bist_fail, bank));
      bist_clear_fails();
    end

    // ones in a few rows, read back through both ports
    bist_write(2'd0, 9'd5, 1'b1);
    bist_write(2'd1, 9'd77, 1'b1);
    bist_write(2'd2, 9'd300, 1'b1);
    bist_write(2'd3, 9'd511, 1'b1);
    bist_write(2'd1, 9'd78, 1'b1);
    for (int bank = 0; bank < 4; bank++) begin
      bist_read(2'(bank), 9'd5, bank == 0);
      bist_read(2'(bank), 9'd77, bank == 1);
      bist_read(2'(bank), 9'd78, bank == 1);
      bist_read(2'(bank), 9'd300, bank == 2);
      bist_read(2'(bank), 9'd511, bank == 3);
    end

    // every read-data register holds the clean zero word when bist ends under lookups
    for (int bank = 0; bank < 4; bank++) bist_read(2'(bank), 9'd0, 1'b0);
    bist_idle(8);
    bist_switch_under_lookups(1'b0, 2'd1);
    idle(2);

    for (int a = 0; a < NODES; a++) model_set(11'(a), bist_model[a & 3][a >> 2]);
    sweep(0, NODES);

    for (int n = 0; n < 64; n++) begin
      address = random_address(0, NODES);
      while (!credit_free()) tick();
      drive_write(address, random_word(address, 2, 1, 0));
      tick();
    end
    drain();
    sweep(0, 64);
    idle(4);
    if (bist_fail != 0) fail($sformatf("bist_fail %b after functional traffic", bist_fail));

    // a core reset ends bist at once and leaves no fail bit from the compares in flight
    for (int delay = 0; delay < 4; delay++) begin
      bist_switch_under_lookups(1'b1, 2'(delay));
      for (int bank = 0; bank < 4; bank++) bist_write(2'(bank), 9'd0, 1'b0);
      for (int bank = 0; bank < 4; bank++) bist_read(2'(bank), 9'd0, 1'b1);
      bist_idle(delay);
      reset_dut(1'b1);
      idle(8);
    end
    foreach (history[i]) history[i].delete();
    load(0, 64, 2, 1);
    sweep(0, 64);
    if (blind_results != 10) fail($sformatf("%0d lookups left beside a change of bist_en, expected 10", blind_results));
    // two changes outside a reset and four rises before one, on each of the four banks
    if (sram_guard_pkg::bist_changes != 6 * 4) fail($sformatf("%0d changes of A_BIST_EN seen, expected 24", sram_guard_pkg::bist_changes));
  endtask

  // main
  initial begin
    cycle = 0;
    error_count = 0;
    checking = 1'b0;
    noisy_inputs = 1'b0;
    single_credit_only = 1'b0;
    region_first = 0;
    region_count = NODES;
    lookups_checked = 0;
    blind_results = 0;
    blind_lookups = 1'b0;
    events_corrected = 0;
    events_uncorrectable = 0;
    events_mismatch = 0;
    writes_sent = 0;
    credits_returned = 0;
    last_credit_cycle = 0;
    last_input_cycle = 0;
    idle_seen = 1'b0;
    fail_settle_until = 0;
    foreach (fail_issued[i]) fail_issued[i] = NEVER;
    foreach (ring[i]) ring[i] = '0;
    foreach (pending_flag[i]) pending_flag[i] = 1'b0;
    foreach (history[i]) history[i].delete();
    foreach (array_version[i]) array_version[i] = 2'($urandom);
    foreach (sent_by_cycle[i]) sent_by_cycle[i] = 0;
    build_code_tables();

    rst_n = 1'b1;
    level_id = 3'd2;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_bank = '0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_expect = 1'b0;
    in_active = 1'b0;
    in_key = '0;
    in_array = '0;
    in_best = '0;
    in_default = '0;
    in_subtree = '0;
    in_version = '0;
    in_tag = '0;
    wr_level = '0;
    wr_addr = '0;
    wr_data = '0;
    quiet_inputs();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "window": run_window();
      "scrub": run_scrub();
      "errors": run_errors();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d lookups checked, %0d writes", test_name, cycle, lookups_checked, writes_sent);
    $display("sram guard: %0d macros, %0d changes of A_BIST_EN, %0d accesses beside them", sram_guard_pkg::macros,
             sram_guard_pkg::bist_changes, sram_guard_pkg::breaches);
    if (sram_guard_pkg::macros != 4) fail($sformatf("%0d SRAM models in the design, expected 4", sram_guard_pkg::macros));
    if (sram_guard_pkg::breaches != 0) fail("bank access beside a change of A_BIST_EN");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
