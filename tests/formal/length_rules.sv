// PAGE LENGTH FROM THE INPUT STAGE
module sum_in_rules (
  input logic        clk,
  input logic        rst,
  input logic        sum_valid,
  input logic [63:0] sum_data,
  input logic [15:0] sum_tag,
  input logic        hold,
  input logic [2:0]  avg_shift,
  input logic [4:0]  soft_shift,
  input logic [23:0] cand_mode,
  input logic [7:0]  cand_clear,
  input logic        page_ready,
  input logic        release_valid,
  input logic [2:0]  release_cand
);

  logic       page_valid;
  logic [9:0] page_len;

  acq_sum_in u_sum_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_tag         (sum_tag),
    .sum_ready       (),
    .hold            (hold),
    .avg_shift       (avg_shift),
    .soft_shift      (soft_shift),
    .cand_mode       (cand_mode),
    .cand_clear      (cand_clear),
    .corr_we         (),
    .corr_bank       (),
    .corr_addr       (),
    .corr_wdata      (),
    .sym_we          (),
    .sym_bank        (),
    .sym_addr        (),
    .sym_wdata       (),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_cand       (),
    .page_num        (),
    .page_len        (page_len),
    .page_galileo    (),
    .page_interleave (),
    .release_valid   (release_valid),
    .release_cand    (release_cand),
    .ev_open         (),
    .ev_drop         ()
  );

  always_comb begin
    if (page_valid) begin
      assert (page_len >= 10'd16 && page_len <= 10'd512);
    end
  end

endmodule

// PAGE LENGTH THROUGH THE DECODE
module survivor_rules (
  input logic        clk,
  input logic        rst,
  input logic        page_valid,
  input logic [2:0]  page_cand,
  input logic [2:0]  page_num,
  input logic [9:0]  page_len,
  input logic        page_galileo,
  input logic [1:0]  page_interleave,
  input logic        sym_gnt,
  input logic [63:0] sym_rdata,
  input logic        tb_ready,
  input logic        tb_slot_free,
  input logic        tb_slot_free_id
);

  logic       tb_valid;
  logic [9:0] tb_len;

  acq_survivor u_survivor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .page_valid      (page_valid),
    .page_cand       (page_cand),
    .page_num        (page_num),
    .page_len        (page_len),
    .page_galileo    (page_galileo),
    .page_interleave (page_interleave),
    .page_ready      (),
    .sym_re          (),
    .sym_bank        (),
    .sym_addr        (),
    .sym_gnt         (sym_gnt),
    .sym_rdata       (sym_rdata),
    .surv_we         (),
    .surv_waddr      (),
    .surv_wdata      (),
    .tb_valid        (tb_valid),
    .tb_ready        (tb_ready),
    .tb_slot         (),
    .tb_cand         (),
    .tb_num          (),
    .tb_len          (tb_len),
    .tb_galileo      (),
    .tb_interleave   (),
    .tb_polarity     (),
    .tb_slot_free    (tb_slot_free),
    .tb_slot_free_id (tb_slot_free_id)
  );

  // The rule that sum_in_rules proves on acq_sum_in.
  always_comb begin
    if (page_valid) begin
      assume (page_len >= 10'd16 && page_len <= 10'd512);
    end
    if (tb_valid) begin
      assert (tb_len >= 10'd16 && tb_len <= 10'd512);
    end
  end

endmodule
