module trace_rules (
  input logic         clk,
  input logic         rst,
  input logic         tb_valid,
  input logic         tb_slot,
  input logic [2:0]   tb_cand,
  input logic [2:0]   tb_num,
  input logic [9:0]   tb_len,
  input logic         tb_galileo,
  input logic         tb_polarity,
  input logic [1:0]   tb_interleave,
  input logic [255:0] surv_rdata,
  input logic         dec_ready,
  input logic         wipe_ready
);

  logic         tb_ready;
  logic         dec_valid;
  logic [9:0]   dec_len;
  logic [511:0] dec_bits;
  logic         wipe_valid;
  logic [9:0]   wipe_len;

  acq_traceback u_traceback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .tb_valid        (tb_valid),
    .tb_slot         (tb_slot),
    .tb_cand         (tb_cand),
    .tb_num          (tb_num),
    .tb_len          (tb_len),
    .tb_galileo      (tb_galileo),
    .tb_polarity     (tb_polarity),
    .tb_interleave   (tb_interleave),
    .tb_ready        (tb_ready),
    .surv_re         (),
    .surv_raddr      (),
    .surv_rdata      (surv_rdata),
    .tb_slot_free    (),
    .tb_slot_free_id (),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_cand        (),
    .dec_num         (),
    .dec_len         (dec_len),
    .dec_polarity    (),
    .dec_interleave  (),
    .dec_bits        (dec_bits),
    .wipe_valid      (wipe_valid),
    .wipe_ready      (wipe_ready),
    .wipe_cand       (),
    .wipe_num        (),
    .wipe_len        (wipe_len),
    .wipe_polarity   (),
    .wipe_interleave (),
    .wipe_signs      ()
  );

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
    ready_past <= wipe_ready;
    len_past <= wipe_len;
  end

`ifdef WINDOW
  // WINDOW HAND-OFF
  always_comb begin
    if (!started) begin
      assert (!wipe_valid);
    end
    if (started && wipe_valid) begin
      assert (wipe_len == len_past);
    end
    if (started && valid_past && !ready_past && !rst_past) begin
      assert (wipe_valid);
    end
  end
`endif

`ifdef BITS
  // DECODE RECORD BITS
  // The shift count since the page's clear and the invariants that tie it to the read counter make
  // the rule inductive. They are proved with it.
  logic [9:0] shifts;

  always_ff @(posedge clk) begin
    if (u_traceback.start) begin
      shifts <= '0;
    end else if ((u_traceback.fetch_valid || u_traceback.select_valid) && shifts != '1) begin
      shifts <= shifts + 10'd1;
    end
  end

  logic tracing;
  logic reading;

  assign tracing = u_traceback.busy && !u_traceback.start;
  assign reading = u_traceback.read_active;

  always_comb begin
    if (tb_valid) begin
      assume (tb_len >= 10'd16 && tb_len <= 10'd512);
    end

    if (dec_valid) begin
      assert (dec_len <= 10'd512 && (dec_bits >> dec_len) == '0);
    end

`ifndef RULE_ONLY
    assert (!u_traceback.fetch_last || u_traceback.fetch_valid);
    assert (!u_traceback.select_last || u_traceback.select_valid);
    if (!u_traceback.busy) begin
      assert (!reading && !u_traceback.fetch_valid && !u_traceback.select_valid && !u_traceback.start);
      assert (!u_traceback.fetch_last && !u_traceback.select_last);
    end
    if (u_traceback.start) begin
      assert (reading && !u_traceback.fetch_valid && !u_traceback.select_valid);
      assert (!u_traceback.fetch_last && !u_traceback.select_last);
      assert (u_traceback.read_step + 10'd1 == dec_len);
    end
    if (u_traceback.busy) begin
      assert (dec_len >= 10'd16 && dec_len <= 10'd512);
    end
    if (tracing) begin
      assert ((dec_bits >> (shifts == '0 ? '0 : shifts - 10'd1)) == '0);
      assert (u_traceback.select_valid == (shifts != '0));
    end
    if (tracing && reading) begin
      assert (11'(shifts) + 11'(u_traceback.read_step) + 11'd2 == 11'(dec_len));
      assert (u_traceback.fetch_valid && !u_traceback.fetch_last && !u_traceback.select_last);
    end
    if (tracing && !reading) begin
      assert (u_traceback.select_valid);
      assert (11'(shifts) + 11'(u_traceback.fetch_valid) == 11'(dec_len));
      assert (u_traceback.fetch_valid ? u_traceback.fetch_last && !u_traceback.select_last : u_traceback.select_last);
    end
    if (dec_valid) begin
      assert (!u_traceback.busy && 11'(shifts) == 11'(dec_len) + 11'd1);
    end
`endif
  end
`endif

endmodule
