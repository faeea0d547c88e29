module nexthop_stage #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index,
  input  logic [15:0] lookup_tag,

  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        write_done,
  output logic        write_waiting,
  output logic        idle,

  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [31:0] res_nexthop,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  // bist bus, registered once
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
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

  // write queue
  logic [QUEUE_DEPTH-1:0][8:0]  queue_addr;
  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  logic [POINTER_WIDTH-1:0]     head;
  logic [POINTER_WIDTH-1:0]     tail;
  logic [POINTER_WIDTH:0]       count;
  logic                         take_write;

  assign take_write = !lookup_valid && !guard && count != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write_valid)
        tail <= tail + 1'b1;
      if (take_write)
        head <= head + 1'b1;
      count <= count + (POINTER_WIDTH+1)'(write_valid) - (POINTER_WIDTH+1)'(take_write);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      queue_addr[tail] <= write_addr;
      queue_data[tail] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!write_valid || count < (POINTER_WIDTH+1)'(QUEUE_DEPTH) || take_write);
  end

  assign write_waiting = count != 0;
  assign idle = count == 0;

  // N1 register
  logic        n1_read;
  logic        n1_write;
  logic [8:0]  n1_addr;
  logic [31:0] n1_wdata;
  logic [15:0] n1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n1_read <= 1'b0;
      n1_write <= 1'b0;
    end else begin
      n1_read <= lookup_valid;
      n1_write <= take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      n1_addr <= lookup_index;
      n1_tag <= lookup_tag;
    end else if (take_write) begin
      n1_addr <= queue_addr[head];
      n1_wdata <= queue_data[head];
    end
  end

  assign write_done = n1_write;

  // next-hop table
  logic [31:0] sram_dout;

  sram_512x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       ((n1_read || n1_write) && !guard),
    .wen       (n1_write),
    .ren       (n1_read),
    .addr      (n1_addr),
    .din       (n1_wdata),
    .dout      (sram_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({32{bist_data_q}})
  );

  // access stage into the read-data register beside the macro
  logic        a_valid;
  logic [15:0] a_tag;
  logic        a_bist_read;
  logic        a_bist_expect;
  logic        r_valid;
  logic [15:0] r_tag;
  logic [31:0] read_data;
  logic        r_bist_check;
  logic        r_bist_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_bist_read <= 1'b0;
      r_valid <= 1'b0;
      r_bist_check <= 1'b0;
    end else begin
      a_valid <= n1_read && !guard;
      a_bist_read <= bist_en_q && bist_men_q && bist_ren_q;
      r_valid <= a_valid;
      r_bist_check <= a_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    a_tag <= n1_tag;
    a_bist_expect <= bist_expect_q;
    r_tag <= a_tag;
    r_bist_expect <= a_bist_expect;
    if (a_valid || a_bist_read)
      read_data <= sram_dout;
  end

  // res_ output register at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_nexthop <= '0;
    end else begin
      res_valid <= r_valid;
      res_tag <= r_valid ? r_tag : 16'd0;
      res_nexthop <= r_valid ? read_data : 32'd0;
    end
  end

  // bist compare after the read-data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear_q)
      bist_fail <= 1'b0;
    else if (r_bist_check && read_data != {32{r_bist_expect}})
      bist_fail <= 1'b1;
  end

endmodule
