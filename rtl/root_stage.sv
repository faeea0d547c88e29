module root_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [31:0] lookup_dst,
  input  logic [15:0] lookup_tag,

  output logic [7:0]  fence_subtree,
  input  logic        fence_bit,
  input  logic [1:0]  fence_version,
  input  logic [8:0]  default_nexthop,

  input  logic        commit_valid,
  input  logic [7:0]  commit_subtree,
  input  logic [63:0] commit_word,
  input  logic [1:0]  commit_version,
  output logic        commit_performed,
  output logic [7:0]  commit_performed_subtree,
  output logic [1:0]  commit_performed_version,

  output logic        out_valid,
  output logic        out_active,
  output logic [23:0] out_key,
  output logic [4:0]  out_array,
  output logic [8:0]  out_best,
  output logic [8:0]  out_default,
  output logic [7:0]  out_subtree,
  output logic [1:0]  out_version,
  output logic [15:0] out_tag,

  output logic        stat_corrected,
  output logic        stat_uncorrectable,
  output logic        error_valid,
  output logic [7:0]  error_subtree,
  output logic        write_waiting,
  output logic        idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // bist bus, registered once
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic [1:0] bist_en_delay;
  logic       guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_en_delay <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
      bist_en_delay <= {bist_en_delay[0], bist_en_q};
    end
  end

  // functional access is held off from the cycle before A_BIST_EN rises to the second cycle after it falls
  assign guard = bist_en || bist_en_q || (|bist_en_delay);

  // commit entry
  logic        commit_pending;
  logic [7:0]  commit_addr;
  logic [63:0] commit_data;
  logic [1:0]  commit_ver;

  // scrub entry
  logic        scrub_valid;
  logic [7:0]  scrub_addr;
  logic [63:0] scrub_data;

  // R1 register
  logic        r1_read;
  logic        r1_write;
  logic        r1_commit;
  logic [7:0]  r1_addr;
  logic [63:0] r1_wdata;
  logic [1:0]  r1_version;
  logic [23:0] r1_key;
  logic [15:0] r1_tag;

  logic take_commit;
  logic take_scrub;
  logic scrub_cancel;

  assign scrub_cancel = r1_commit && r1_addr == scrub_addr;
  assign take_commit = !lookup_valid && !guard && commit_pending;
  assign take_scrub = !lookup_valid && !guard && !commit_pending && scrub_valid && !scrub_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_read <= 1'b0;
      r1_write <= 1'b0;
      r1_commit <= 1'b0;
    end else begin
      r1_read <= lookup_valid;
      r1_write <= take_commit || take_scrub;
      r1_commit <= take_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      r1_addr <= lookup_dst[31:24];
      r1_key <= lookup_dst[23:0];
      r1_tag <= lookup_tag;
    end else if (take_commit) begin
      r1_addr <= commit_addr;
      r1_wdata <= commit_data;
      r1_version <= commit_ver;
    end else if (take_scrub) begin
      r1_addr <= scrub_addr;
      r1_wdata <= scrub_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit_valid)
      commit_pending <= 1'b1;
    else if (take_commit)
      commit_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_addr <= commit_subtree;
      commit_data <= commit_word;
      commit_ver <= commit_version;
    end
  end

  assign commit_performed = r1_commit;
  assign commit_performed_subtree = r1_addr;
  assign commit_performed_version = r1_version;
  assign fence_subtree = r1_addr;

  // root table
  logic [63:0] sram_dout;

  sram_256x64 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       ((r1_read || r1_write) && !guard),
    .wen       (r1_write),
    .ren       (r1_read),
    .addr      (r1_addr),
    .din       (r1_wdata),
    .dout      (sram_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({64{bist_data_q}})
  );

  // access stage, the macro reads into the read-data register
  logic        a_valid;
  logic [7:0]  a_subtree;
  logic [23:0] a_key;
  logic [15:0] a_tag;
  logic        a_fence;
  logic [1:0]  a_version;
  logic        a_bist_read;
  logic        a_bist_expect;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_bist_read <= 1'b0;
    end else begin
      a_valid <= r1_read && !guard;
      a_bist_read <= bist_en_q && bist_men_q && bist_ren_q;
    end
  end

  always_ff @(posedge clk) begin
    a_subtree <= r1_addr;
    a_key <= r1_key;
    a_tag <= r1_tag;
    a_fence <= fence_bit;
    a_version <= fence_version;
    a_bist_expect <= bist_expect_q;
    if (a_valid || a_bist_read)
      read_data <= sram_dout;
  end

  // decode stage
  logic        d_valid;
  logic [7:0]  d_subtree;
  logic [23:0] d_key;
  logic [15:0] d_tag;
  logic        d_fence;
  logic [1:0]  d_version;
  logic        d_stale;
  logic        d_bist_check;
  logic        d_bist_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_stale <= 1'b0;
      d_bist_check <= 1'b0;
    end else begin
      d_valid <= a_valid;
      d_stale <= r1_write && r1_addr == a_subtree;
      d_bist_check <= a_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    d_subtree <= a_subtree;
    d_key <= a_key;
    d_tag <= a_tag;
    d_fence <= a_fence;
    d_version <= a_version;
    d_bist_expect <= a_bist_expect;
  end

  logic [63:0] corrected;
  logic [56:0] data;
  logic        single_error;
  logic        uncorrectable;

  secded_decode u_decode (
    .codeword      (read_data),
    .corrected     (corrected),
    .data          (data),
    .single_error  (single_error),
    .uncorrectable (uncorrectable)
  );

  // a write to the word after this lookup read it makes the lookup's scrub and error flag stale
  logic       stale;
  logic       child_valid;
  logic [4:0] array;
  logic [8:0] subtree_default;
  logic [1:0] version;
  logic       walk_on;
  logic       scrub_load;

  assign stale = d_stale || (r1_write && r1_addr == d_subtree);
  assign child_valid = data[lpm_pkg::ROOT_CHILD_VALID];
  assign array = data[lpm_pkg::ROOT_ARRAY_LSB +: 5];
  assign subtree_default = data[lpm_pkg::ROOT_DEFAULT_LSB +: 9];
  assign version = data[lpm_pkg::ROOT_VERSION_LSB +: 2];
  assign walk_on = !uncorrectable && !d_fence && child_valid;
  assign scrub_load = d_valid && single_error && !stale && version == d_version && !scrub_valid;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_active <= 1'b0;
      out_key <= '0;
      out_array <= '0;
      out_best <= '0;
      out_default <= '0;
      out_subtree <= '0;
      out_version <= '0;
      out_tag <= '0;
      stat_corrected <= 1'b0;
      stat_uncorrectable <= 1'b0;
      error_valid <= 1'b0;
      error_subtree <= '0;
    end else begin
      out_valid <= d_valid;
      out_active <= d_valid && walk_on;
      out_key <= d_key;
      out_array <= array;
      out_best <= uncorrectable ? default_nexthop : subtree_default;
      out_default <= subtree_default;
      out_subtree <= d_subtree;
      out_version <= version;
      out_tag <= d_tag;
      stat_corrected <= d_valid && single_error;
      stat_uncorrectable <= d_valid && uncorrectable;
      error_valid <= d_valid && uncorrectable && !stale;
      error_subtree <= d_subtree;
    end
  end

  // scrub entry, taken only when free and cancelled by a later write to its word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scrub_valid <= 1'b0;
    else if (scrub_load)
      scrub_valid <= 1'b1;
    else if (take_scrub || scrub_cancel)
      scrub_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scrub_load) begin
      scrub_addr <= d_subtree;
      scrub_data <= corrected;
    end
  end

  assign write_waiting = commit_pending || scrub_valid;
  assign idle = !commit_pending && !scrub_valid;

  // bist compare after the read-data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear_q)
      bist_fail <= 1'b0;
    else if (d_bist_check && read_data != {64{d_bist_expect}})
      bist_fail <= 1'b1;
  end

endmodule
