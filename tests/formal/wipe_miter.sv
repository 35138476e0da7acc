module wipe_miter (
  input logic         clk,
  input logic         rst,
  input logic         wipe_valid,
  input logic [2:0]   wipe_cand,
  input logic [2:0]   wipe_num,
  input logic [9:0]   wipe_len,
  input logic         wipe_polarity,
  input logic [1:0]   wipe_interleave,
  input logic [487:0] wipe_signs,
  input logic         corr_gnt,
  input logic [63:0]  corr_rdata,
  input logic         load_ready,
  input logic         bank_free_valid,
  input logic         bank_free_id
);

  // OUTPUTS, DESIGN IN [0] AND MUTANT IN [1]
  logic [1:0]       wipe_ready;
  logic [1:0]       corr_re;
  logic [1:0][1:0]  corr_bank;
  logic [1:0][7:0]  corr_addr;
  logic [1:0]       release_valid;
  logic [1:0][2:0]  release_cand;
  logic [1:0][1:0]  fftw_we;
  logic [1:0][6:0]  fftw_addr;
  logic [1:0][63:0] fftw_data;
  logic [1:0]       load_valid;
  logic [1:0]       load_bank;
  logic [1:0][2:0]  load_cand;
  logic [1:0][2:0]  load_num;
  logic [1:0][9:0]  load_len;
  logic [1:0]       load_polarity;
  logic [1:0][1:0]  load_interleave;

  acq_wipe u_design (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .wipe_valid      (wipe_valid),
    .wipe_cand       (wipe_cand),
    .wipe_num        (wipe_num),
    .wipe_len        (wipe_len),
    .wipe_polarity   (wipe_polarity),
    .wipe_interleave (wipe_interleave),
    .wipe_signs      (wipe_signs),
    .wipe_ready      (wipe_ready[0]),
    .corr_re         (corr_re[0]),
    .corr_bank       (corr_bank[0]),
    .corr_addr       (corr_addr[0]),
    .corr_gnt        (corr_gnt),
    .corr_rdata      (corr_rdata),
    .release_valid   (release_valid[0]),
    .release_cand    (release_cand[0]),
    .fftw_we         (fftw_we[0]),
    .fftw_addr       (fftw_addr[0]),
    .fftw_data       (fftw_data[0]),
    .load_valid      (load_valid[0]),
    .load_ready      (load_ready),
    .load_bank       (load_bank[0]),
    .load_cand       (load_cand[0]),
    .load_num        (load_num[0]),
    .load_len        (load_len[0]),
    .load_polarity   (load_polarity[0]),
    .load_interleave (load_interleave[0]),
    .bank_free_valid (bank_free_valid),
    .bank_free_id    (bank_free_id)
  );

  acq_wipe_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .wipe_valid      (wipe_valid),
    .wipe_cand       (wipe_cand),
    .wipe_num        (wipe_num),
    .wipe_len        (wipe_len),
    .wipe_polarity   (wipe_polarity),
    .wipe_interleave (wipe_interleave),
    .wipe_signs      (wipe_signs),
    .wipe_ready      (wipe_ready[1]),
    .corr_re         (corr_re[1]),
    .corr_bank       (corr_bank[1]),
    .corr_addr       (corr_addr[1]),
    .corr_gnt        (corr_gnt),
    .corr_rdata      (corr_rdata),
    .release_valid   (release_valid[1]),
    .release_cand    (release_cand[1]),
    .fftw_we         (fftw_we[1]),
    .fftw_addr       (fftw_addr[1]),
    .fftw_data       (fftw_data[1]),
    .load_valid      (load_valid[1]),
    .load_ready      (load_ready),
    .load_bank       (load_bank[1]),
    .load_cand       (load_cand[1]),
    .load_num        (load_num[1]),
    .load_len        (load_len[1]),
    .load_polarity   (load_polarity[1]),
    .load_interleave (load_interleave[1]),
    .bank_free_valid (bank_free_valid),
    .bank_free_id    (bank_free_id)
  );

  // TRACE-BACK SIDE OF THE WINDOW HAND-OFF
  // The rules of the hand-off that trace_rules.sby proves on acq_traceback. The registered reset is
  // the units' own.
  logic       started;
  logic       rst_q;
  logic       rst_past;
  logic       valid_past;
  logic       ready_past;
  logic [9:0] len_past;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_q <= rst;
    rst_past <= rst_q;
    valid_past <= wipe_valid;
    ready_past <= wipe_ready[0];
    len_past <= wipe_len;
  end

  always_comb begin
    if (!started) begin
      assume (!wipe_valid);
    end
    if (started && wipe_valid) begin
      assume (wipe_len == len_past);
    end
    if (started && valid_past && !ready_past && !rst_past) begin
      assume (wipe_valid);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    assert (wipe_ready[0] == wipe_ready[1]);
    assert (corr_re[0] == corr_re[1]);
    assert (corr_bank[0] == corr_bank[1]);
    assert (corr_addr[0] == corr_addr[1]);
    assert (release_valid[0] == release_valid[1]);
    assert (release_cand[0] == release_cand[1]);
    assert (fftw_we[0] == fftw_we[1]);
    assert (fftw_addr[0] == fftw_addr[1]);
    assert (fftw_data[0] == fftw_data[1]);
    assert (load_valid[0] == load_valid[1]);
    assert (load_bank[0] == load_bank[1]);
    assert (load_cand[0] == load_cand[1]);
    assert (load_num[0] == load_num[1]);
    assert (load_len[0] == load_len[1]);
    assert (load_polarity[0] == load_polarity[1]);
    assert (load_interleave[0] == load_interleave[1]);
  end

endmodule
