module sum_in_miter (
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
  input logic [1:0]  page_ready,
  input logic        release_valid,
  input logic [2:0]  release_cand
);

  // OUTPUTS, DESIGN IN [0] AND MUTANT IN [1]
  // Each copy sees its own page_ready, as from the design's decode and from the mutant's.
  logic [1:0]       sum_ready;
  logic [1:0]       corr_we;
  logic [1:0][1:0]  corr_bank;
  logic [1:0][7:0]  corr_addr;
  logic [1:0][63:0] corr_wdata;
  logic [1:0]       sym_we;
  logic [1:0]       sym_bank;
  logic [1:0][7:0]  sym_addr;
  logic [1:0][63:0] sym_wdata;
  logic [1:0]       page_valid;
  logic [1:0][2:0]  page_cand;
  logic [1:0][2:0]  page_num;
  logic [1:0][9:0]  page_len;
  logic [1:0]       page_galileo;
  logic [1:0][1:0]  page_interleave;
  logic [1:0]       ev_open;
  logic [1:0]       ev_drop;

  // DECODE SIDE
  // The two page_ready differ only while the registered reset is high, as survivor_miter.sv proves.
  // The mutant's copy takes the design's page_ready outside that cycle and a free input in it. That
  // is the same set of input sequences as an assumption of equality there, without a constraint in
  // the model, so that ABC's scorr can pair the registers of the two copies by induction.
  logic rst_q;
  logic [1:0] ready;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign ready[0] = page_ready[0];
  assign ready[1] = rst_q ? page_ready[1] : page_ready[0];

  acq_sum_in u_design (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_tag         (sum_tag),
    .sum_ready       (sum_ready[0]),
    .hold            (hold),
    .avg_shift       (avg_shift),
    .soft_shift      (soft_shift),
    .cand_mode       (cand_mode),
    .cand_clear      (cand_clear),
    .corr_we         (corr_we[0]),
    .corr_bank       (corr_bank[0]),
    .corr_addr       (corr_addr[0]),
    .corr_wdata      (corr_wdata[0]),
    .sym_we          (sym_we[0]),
    .sym_bank        (sym_bank[0]),
    .sym_addr        (sym_addr[0]),
    .sym_wdata       (sym_wdata[0]),
    .page_valid      (page_valid[0]),
    .page_ready      (ready[0]),
    .page_cand       (page_cand[0]),
    .page_num        (page_num[0]),
    .page_len        (page_len[0]),
    .page_galileo    (page_galileo[0]),
    .page_interleave (page_interleave[0]),
    .release_valid   (release_valid),
    .release_cand    (release_cand),
    .ev_open         (ev_open[0]),
    .ev_drop         (ev_drop[0])
  );

  acq_sum_in_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_tag         (sum_tag),
    .sum_ready       (sum_ready[1]),
    .hold            (hold),
    .avg_shift       (avg_shift),
    .soft_shift      (soft_shift),
    .cand_mode       (cand_mode),
    .cand_clear      (cand_clear),
    .corr_we         (corr_we[1]),
    .corr_bank       (corr_bank[1]),
    .corr_addr       (corr_addr[1]),
    .corr_wdata      (corr_wdata[1]),
    .sym_we          (sym_we[1]),
    .sym_bank        (sym_bank[1]),
    .sym_addr        (sym_addr[1]),
    .sym_wdata       (sym_wdata[1]),
    .page_valid      (page_valid[1]),
    .page_ready      (ready[1]),
    .page_cand       (page_cand[1]),
    .page_num        (page_num[1]),
    .page_len        (page_len[1]),
    .page_galileo    (page_galileo[1]),
    .page_interleave (page_interleave[1]),
    .release_valid   (release_valid),
    .release_cand    (release_cand),
    .ev_open         (ev_open[1]),
    .ev_drop         (ev_drop[1])
  );

  // EQUAL OUTPUTS
  always_comb begin
    assert (sum_ready[0] == sum_ready[1]);
    assert (corr_we[0] == corr_we[1]);
    assert (corr_bank[0] == corr_bank[1]);
    assert (corr_addr[0] == corr_addr[1]);
    assert (corr_wdata[0] == corr_wdata[1]);
    assert (sym_we[0] == sym_we[1]);
    assert (sym_bank[0] == sym_bank[1]);
    assert (sym_addr[0] == sym_addr[1]);
    assert (sym_wdata[0] == sym_wdata[1]);
    assert (page_valid[0] == page_valid[1]);
    assert (page_cand[0] == page_cand[1]);
    assert (page_num[0] == page_num[1]);
    assert (page_len[0] == page_len[1]);
    assert (page_galileo[0] == page_galileo[1]);
    assert (page_interleave[0] == page_interleave[1]);
    assert (ev_open[0] == ev_open[1]);
    assert (ev_drop[0] == ev_drop[1]);
  end

endmodule
