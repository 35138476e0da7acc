module result_miter (
  input logic         clk,
  input logic         rst,
  input logic         hold,
  input logic         dec_valid,
  input logic [2:0]   dec_cand,
  input logic [2:0]   dec_num,
  input logic [9:0]   dec_len,
  input logic         dec_polarity,
  input logic [1:0]   dec_interleave,
  input logic [511:0] dec_bits,
  input logic         dop_valid,
  input logic [2:0]   dop_cand,
  input logic [2:0]   dop_num,
  input logic [9:0]   dop_len,
  input logic         dop_polarity,
  input logic [1:0]   dop_interleave,
  input logic [7:0]   dop_bin,
  input logic [7:0]   dop_offset,
  input logic [31:0]  dop_peak,
  input logic [39:0]  dop_total,
  input logic         res_ready
);

  // OUTPUTS, DESIGN IN [0] AND MUTANT IN [1]
  logic [1:0]       dec_ready;
  logic [1:0]       dop_ready;
  logic [1:0]       res_valid;
  logic [1:0][63:0] res_data;
  logic [1:0]       res_first;
  logic [1:0]       res_last;
  logic [1:0]       ev_done;
  logic [1:0]       in_record;

  acq_result_out u_design (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .dec_valid      (dec_valid),
    .dec_cand       (dec_cand),
    .dec_num        (dec_num),
    .dec_len        (dec_len),
    .dec_polarity   (dec_polarity),
    .dec_interleave (dec_interleave),
    .dec_bits       (dec_bits),
    .dec_ready      (dec_ready[0]),
    .dop_valid      (dop_valid),
    .dop_cand       (dop_cand),
    .dop_num        (dop_num),
    .dop_len        (dop_len),
    .dop_polarity   (dop_polarity),
    .dop_interleave (dop_interleave),
    .dop_bin        (dop_bin),
    .dop_offset     (dop_offset),
    .dop_peak       (dop_peak),
    .dop_total      (dop_total),
    .dop_ready      (dop_ready[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_first      (res_first[0]),
    .res_last       (res_last[0]),
    .res_ready      (res_ready),
    .ev_done        (ev_done[0]),
    .in_record      (in_record[0])
  );

  acq_result_out_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .dec_valid      (dec_valid),
    .dec_cand       (dec_cand),
    .dec_num        (dec_num),
    .dec_len        (dec_len),
    .dec_polarity   (dec_polarity),
    .dec_interleave (dec_interleave),
    .dec_bits       (dec_bits),
    .dec_ready      (dec_ready[1]),
    .dop_valid      (dop_valid),
    .dop_cand       (dop_cand),
    .dop_num        (dop_num),
    .dop_len        (dop_len),
    .dop_polarity   (dop_polarity),
    .dop_interleave (dop_interleave),
    .dop_bin        (dop_bin),
    .dop_offset     (dop_offset),
    .dop_peak       (dop_peak),
    .dop_total      (dop_total),
    .dop_ready      (dop_ready[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_first      (res_first[1]),
    .res_last       (res_last[1]),
    .res_ready      (res_ready),
    .ev_done        (ev_done[1]),
    .in_record      (in_record[1])
  );

  // DECODE RECORD FROM THE TRACE-BACK
  // The rule that trace_rules.sby proves on acq_traceback.
  always_comb begin
    if (dec_valid) begin
      assume (dec_len <= 10'd512 && (dec_bits >> dec_len) == '0);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    assert (dec_ready[0] == dec_ready[1]);
    assert (dop_ready[0] == dop_ready[1]);
    assert (res_valid[0] == res_valid[1]);
    assert (res_data[0] == res_data[1]);
    assert (res_first[0] == res_first[1]);
    assert (res_last[0] == res_last[1]);
    assert (ev_done[0] == ev_done[1]);
    assert (in_record[0] == in_record[1]);
  end

endmodule
