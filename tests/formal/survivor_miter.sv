module survivor_miter (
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

  // OUTPUTS, DESIGN IN [0] AND MUTANT IN [1]
  logic [1:0]       page_ready;
  logic [1:0]       sym_re;
  logic [1:0]       sym_bank;
  logic [1:0][7:0]  sym_addr;
  logic [1:0][3:0]  surv_we;
  logic [1:0][7:0]  surv_waddr;
  logic [1:0][63:0] surv_wdata;
  logic [1:0]       tb_valid;
  logic [1:0]       tb_slot;
  logic [1:0][2:0]  tb_cand;
  logic [1:0][2:0]  tb_num;
  logic [1:0][9:0]  tb_len;
  logic [1:0]       tb_galileo;
  logic [1:0][1:0]  tb_interleave;
  logic [1:0]       tb_polarity;

  acq_survivor u_design (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .page_valid      (page_valid),
    .page_cand       (page_cand),
    .page_num        (page_num),
    .page_len        (page_len),
    .page_galileo    (page_galileo),
    .page_interleave (page_interleave),
    .page_ready      (page_ready[0]),
    .sym_re          (sym_re[0]),
    .sym_bank        (sym_bank[0]),
    .sym_addr        (sym_addr[0]),
    .sym_gnt         (sym_gnt),
    .sym_rdata       (sym_rdata),
    .surv_we         (surv_we[0]),
    .surv_waddr      (surv_waddr[0]),
    .surv_wdata      (surv_wdata[0]),
    .tb_valid        (tb_valid[0]),
    .tb_ready        (tb_ready),
    .tb_slot         (tb_slot[0]),
    .tb_cand         (tb_cand[0]),
    .tb_num          (tb_num[0]),
    .tb_len          (tb_len[0]),
    .tb_galileo      (tb_galileo[0]),
    .tb_interleave   (tb_interleave[0]),
    .tb_polarity     (tb_polarity[0]),
    .tb_slot_free    (tb_slot_free),
    .tb_slot_free_id (tb_slot_free_id)
  );

  acq_survivor_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .page_valid      (page_valid),
    .page_cand       (page_cand),
    .page_num        (page_num),
    .page_len        (page_len),
    .page_galileo    (page_galileo),
    .page_interleave (page_interleave),
    .page_ready      (page_ready[1]),
    .sym_re          (sym_re[1]),
    .sym_bank        (sym_bank[1]),
    .sym_addr        (sym_addr[1]),
    .sym_gnt         (sym_gnt),
    .sym_rdata       (sym_rdata),
    .surv_we         (surv_we[1]),
    .surv_waddr      (surv_waddr[1]),
    .surv_wdata      (surv_wdata[1]),
    .tb_valid        (tb_valid[1]),
    .tb_ready        (tb_ready),
    .tb_slot         (tb_slot[1]),
    .tb_cand         (tb_cand[1]),
    .tb_num          (tb_num[1]),
    .tb_len          (tb_len[1]),
    .tb_galileo      (tb_galileo[1]),
    .tb_interleave   (tb_interleave[1]),
    .tb_polarity     (tb_polarity[1]),
    .tb_slot_free    (tb_slot_free),
    .tb_slot_free_id (tb_slot_free_id)
  );

  // The decode control registers its reset once, as this does.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // EQUAL OUTPUTS
  // page_ready may differ while the registered reset is high, which sum_in_miter.sv allows for.
  always_comb begin
    if (!rst_q) begin
      assert (page_ready[0] == page_ready[1]);
    end
    assert (sym_re[0] == sym_re[1]);
    assert (sym_bank[0] == sym_bank[1]);
    assert (sym_addr[0] == sym_addr[1]);
    assert (surv_we[0] == surv_we[1]);
    assert (surv_waddr[0] == surv_waddr[1]);
    assert (surv_wdata[0] == surv_wdata[1]);
    assert (tb_valid[0] == tb_valid[1]);
    assert (tb_slot[0] == tb_slot[1]);
    assert (tb_cand[0] == tb_cand[1]);
    assert (tb_num[0] == tb_num[1]);
    assert (tb_len[0] == tb_len[1]);
    assert (tb_galileo[0] == tb_galileo[1]);
    assert (tb_interleave[0] == tb_interleave[1]);
    assert (tb_polarity[0] == tb_polarity[1]);
  end

  // EQUAL STATE
  // A page taken in a reset cycle leaves only the fetch's word_count, last_step and row_address
  // apart. The next page loads them again before any use, and until then the decode stays idle.
  // These invariants make the proof inductive and are proved with it.
`define SAME(path) assert (u_design.path == u_mutant.path);

  logic apart;

  assign apart = u_design.u_symbol_fetch.word_count != u_mutant.u_symbol_fetch.word_count
                 || u_design.u_symbol_fetch.last_step != u_mutant.u_symbol_fetch.last_step
                 || u_design.u_symbol_fetch.row_address != u_mutant.u_symbol_fetch.row_address;

  always_comb begin
    assert (u_design.rst_q == rst_q);
    `SAME(rst_q)
    `SAME(busy)
    `SAME(start)
    `SAME(next_slot)
    `SAME(slot_used)
    `SAME(write_step)
    `SAME(tb_valid)
    `SAME(tb_slot)
    `SAME(tb_cand)
    `SAME(tb_num)
    `SAME(tb_len)
    `SAME(tb_galileo)
    `SAME(tb_interleave)
    `SAME(tb_polarity)
    `SAME(u_bmu.branch)
    `SAME(u_bmu.branch_valid)
    `SAME(u_acs_array.metric)
    `SAME(u_acs_array.decision)
    `SAME(u_acs_array.decision_valid)
    `SAME(u_symbol_fetch.buffer_count)
    `SAME(u_symbol_fetch.feed_active)
    `SAME(u_symbol_fetch.feed_step)
    `SAME(u_symbol_fetch.pair_symbol)
    `SAME(u_symbol_fetch.pair_valid)
    `SAME(u_symbol_fetch.read_pending)
    `SAME(u_symbol_fetch.read_pointer)
    `SAME(u_symbol_fetch.read_row)
    `SAME(u_symbol_fetch.read_word)
    `SAME(u_symbol_fetch.row_ready)
    `SAME(u_symbol_fetch.row_word)
    `SAME(u_symbol_fetch.word_buffer)
    `SAME(u_symbol_fetch.write_pointer)
    if (apart) begin
      assert (!u_design.busy && !u_design.u_symbol_fetch.feed_active && !u_design.u_symbol_fetch.pair_valid);
      assert (!u_design.u_bmu.branch_valid && !u_design.u_acs_array.decision_valid);
      assert (u_design.tb_interleave == 2'd0);
    end
  end

endmodule
