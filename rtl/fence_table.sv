module fence_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  input  logic [7:0]      lookup_subtree,
  output logic            lookup_fence,
  output logic [1:0]      lookup_version,

  input  logic            commit_valid,
  input  logic [7:0]      commit_subtree,
  input  logic [1:0]      commit_version,

  input  logic [3:0]      request_valid,
  input  logic [3:0][7:0] request_subtree,
  input  logic [3:0][1:0] request_version,

  input  logic            error_valid,
  input  logic [7:0]      error_subtree,

  output logic [2:0]      fences_set,

  input  logic [2:0]      word_index,
  output logic [31:0]     fence_word,
  output logic [31:0]     root_error_word
);

  logic [255:0]      fence;
  logic [255:0][1:0] version;
  logic [255:0]      root_error;

  // requests arrive from the four partition corners, so take them into a register first
  logic [3:0]      req_valid;
  logic [3:0][7:0] req_subtree;
  logic [3:0][1:0] req_version;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_subtree <= '0;
      req_version <= '0;
    end else begin
      req_valid <= request_valid & {4{~clear}};
      req_subtree <= request_subtree;
      req_version <= request_version;
    end
  end

  // Second request stage: each subtree's version is read here, with a commit of this cycle
  // applied, so that the register holds the version that the table holds in the next cycle. The
  // 256-way read and the compare then fall in separate cycles (the sign-off's setup report had
  // them in one, 0.543 ns short at the slow corner on run 013); the table acts on a request one cycle later,
  // and a commit still wins over a request that it meets in either stage.
  logic [3:0]      req2_valid;
  logic [3:0][7:0] req2_subtree;
  logic [3:0][1:0] req2_version;
  logic [3:0][1:0] req2_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req2_valid <= '0;
      req2_subtree <= '0;
      req2_version <= '0;
      req2_current <= '0;
    end else begin
      req2_valid <= req_valid & {4{~clear}};
      req2_subtree <= req_subtree;
      req2_version <= req_version;
      for (int k = 0; k < 4; k++) begin
        if (clear)
          req2_current[k] <= '0;
        else if (commit_valid && commit_subtree == req_subtree[k])
          req2_current[k] <= commit_version;
        else
          req2_current[k] <= version[req_subtree[k]];
      end
    end
  end

  // each request is compared with its subtree's current version, or with the version a commit writes now
  logic [3:0] match;
  logic [3:0] counted;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       hits_commit;
      logic [1:0] current;
      logic       duplicate;
      hits_commit = commit_valid && commit_subtree == req2_subtree[k];
      current = hits_commit ? commit_version : req2_current[k];
      match[k] = req2_valid[k] && req2_version[k] == current;
      duplicate = 1'b0;
      for (int j = 0; j < 4; j++)
        if (j < k && match[j] && req2_subtree[j] == req2_subtree[k])
          duplicate = 1'b1;
      counted[k] = match[k] && !duplicate && (!fence[req2_subtree[k]] || hits_commit);
    end
  end

  logic [255:0] commit_hit;
  logic [255:0] set_fence;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      commit_hit[i] = commit_valid && commit_subtree == 8'(i);
      set_fence[i] = 1'b0;
      for (int k = 0; k < 4; k++)
        if (match[k] && req2_subtree[k] == 8'(i))
          set_fence[i] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence <= '0;
      version <= '0;
      root_error <= '0;
    end else if (clear) begin
      fence <= '0;
      version <= '0;
      root_error <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (commit_hit[i])
          version[i] <= commit_version;
        fence[i] <= set_fence[i] || (fence[i] && !commit_hit[i]);
        if (commit_hit[i])
          root_error[i] <= 1'b0;
        else if (error_valid && error_subtree == 8'(i))
          root_error[i] <= 1'b1;
      end
    end
  end

  // fence event count, each newly set entry once
  logic [2:0] count;

  assign count = 3'(counted[0]) + 3'(counted[1]) + 3'(counted[2]) + 3'(counted[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fences_set <= '0;
    else
      fences_set <= clear ? 3'd0 : count;
  end

  // read ports
  assign lookup_fence = fence[lookup_subtree];
  assign lookup_version = version[lookup_subtree];
  assign fence_word = fence[word_index*32 +: 32];
  assign root_error_word = root_error[word_index*32 +: 32];

endmodule
