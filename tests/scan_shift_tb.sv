`timescale 1ns/1ps
module scan_shift_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        sum_valid = 1'b0;
  wire         sum_ready;
  logic [63:0] sum_data = '0;
  logic [15:0] sum_tag = '0;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire  [63:0] res_data;
  wire         res_first;
  wire         res_last;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .sum_valid (sum_valid),
    .sum_ready (sum_ready),
    .sum_data  (sum_data),
    .sum_tag   (sum_tag),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_first (res_first),
    .res_last  (res_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both clocks shift at 10 ns, in phase, so that every chain moves on the same edge.
  always #5.0 clk = !clk;
  always #5.0 reg_clk = !reg_clk;

  // PATTERN
  // Three ones, the chain number in four bits and a zero, then 0011 repeated. The three ones occur
  // nowhere else in the tail, so a chain that is longer or shorter than its list shows a shifted pattern,
  // and the chain number shows a chain that carries another chain's data.
  localparam int CHAINS = 16;
  localparam int TAIL = 32;

  function automatic logic pattern(input int chain, input int bit_index);
    if (bit_index < 3)
      return 1'b1;
    if (bit_index < 7)
      return chain[6 - bit_index];
    if (bit_index == 7)
      return 1'b0;
    return ((bit_index - 8) / 2) % 2;
  endfunction

  // CHAIN LIST
  // One line a chain: its number, its length and the number of inverting flops on it.
  int lengths [CHAINS];
  int inversions [CHAINS];
  int longest;

  initial begin
    string chain_file;
    int file;
    int chain;
    int length;
    int inverting;
    int found;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains= file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %0s", chain_file);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      lengths[k] = 0;
    found = 0;
    while ($fscanf(file, "%d %d %d\n", chain, length, inverting) == 3) begin
      lengths[chain] = length;
      inversions[chain] = inverting;
      found++;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d is missing from %0s", k, chain_file);
        $finish;
      end
      if (lengths[k] > longest)
        longest = lengths[k];
    end
  end

  // SHIFT
  // scan_in takes bit t of each chain's pattern ahead of rising edge t + 1. After that edge a chain of
  // length L shows bit t + 1 - L at scan_out, inverted once for each inverting flop.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    logic expected;
    int cycles;
    int failed;
    #1;
    cycles = longest + TAIL;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      checked[k] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(k, t);
      @(posedge clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (t + 1 < lengths[k])
          continue;
        expected = pattern(k, t + 1 - lengths[k]) ^ (inversions[k] % 2 == 1);
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (errors[k] < 4)
            $display("SCAN SHIFT FAIL: chain %0d after %0d shifts: scan_out %b, expected %b", k, t + 1,
                     scan_out[k], expected);
          errors[k]++;
        end
      end
    end

    // RESULT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %0d wrong", k, lengths[k], checked[k], errors[k]);
      if (errors[k] != 0)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
