`timescale 1ns/1ps
module four_state_tb;

  // PORTS
  // Only the clocks start at a known level. Every other input stays X until the reset
  // sequence drives it, and the data inputs stay X whenever they are not in use.
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        sum_valid;
  wire         sum_ready;
  logic [63:0] sum_data;
  logic [15:0] sum_tag;
  wire         res_valid;
  logic        res_ready;
  wire  [63:0] res_data;
  wire         res_first;
  wire         res_last;
  logic        scan_en;
  logic [15:0] scan_in;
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
  always #0.5555 clk = !clk;

  initial begin
    #3.7;
    forever #5.0 reg_clk = !reg_clk;
  end

  // SETTINGS
  localparam int PAGE_STEPS = 16;
  localparam logic [31:0] ID_VALUE = 32'h41435101;

  integer run_cycles;
  integer min_result_beats;
  integer core_reset_cycles;
  integer port_reset_cycles;
  integer data_checks;

  // By default rst_n rises about 12 ns before reg_rst_n. Each is held for more than the two
  // running clock cycles that a reset needs.
  initial begin
    if (!$value$plusargs("data_checks=%d", data_checks))
      data_checks = 1;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 60;  // the power-up rule: rst_n waits for five reg_clk cycles of reg_rst_n
    if (!$value$plusargs("port_reset_cycles=%d", port_reset_cycles))
      port_reset_cycles = 6;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 1000;
    if (!$value$plusargs("result_beats=%d", min_result_beats))
      min_result_beats = 5;
  end

  // FAILURES
  // Each kind of miss prints its first five. With +data_checks=0, unknown bits in res_data and
  // cfg_rdata are counted but do not fail the run.
  localparam int CONTROL = 0;
  localparam int PORT = 1;
  localparam int DATA = 2;
  localparam int TRAFFIC = 3;

  integer errors = 0;
  integer data_unknown = 0;
  integer shown [0:3] = '{0, 0, 0, 0};
  integer cycle = 0;

  task automatic fail(input integer kind, input string message);
    if (kind == DATA)
      data_unknown = data_unknown + 1;
    if (kind != DATA || data_checks != 0)
      errors = errors + 1;
    shown[kind] = shown[kind] + 1;
    if (shown[kind] <= 5)
      $display("%0s: %0s at clk cycle %0d (%0.3f ns)", (kind == DATA && data_checks == 0) ? "four-state note" : "FOUR-STATE FAIL",
               message, cycle, $realtime);
  endtask

  // RESETS
  logic core_checked = 1'b0;
  logic port_checked = 1'b0;

  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sum_valid = 1'b0;
    cfg_req = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'h0000;
  end

  initial begin
    #0.2;
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #0.2;
    repeat (port_reset_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_checked = 1'b1;
  end

  // CORE OUTPUTS
  // Outputs change after a rising edge, so they are sampled on the falling edge, where
  // res_ready is high and a valid beat is taken at the next rising edge.
  integer result_beats = 0;
  integer records = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      cycle = cycle + 1;
      if ((^{sum_ready, res_valid}) === 1'bx)
        fail(CONTROL, $sformatf("sum_ready %b res_valid %b", sum_ready, res_valid));
      if (res_valid === 1'b1) begin
        result_beats = result_beats + 1;
        if ((^{res_first, res_last}) === 1'bx)
          fail(CONTROL, $sformatf("res_first %b res_last %b in a valid beat", res_first, res_last));
        if ((^res_data) === 1'bx)
          fail(DATA, $sformatf("res_data %h in a valid beat", res_data));
        if (res_last === 1'b1) begin
          records = records + 1;
          $display("record %0d ends at clk cycle %0d", records, cycle);
        end
      end
    end
  end

  // REGISTER PORT OUTPUTS
  integer reads_done = 0;

  always @(negedge reg_clk) begin
    if (port_checked) begin
      if ((^cfg_ack) === 1'bx)
        fail(PORT, $sformatf("cfg_ack %b", cfg_ack));
      if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx)
        fail(DATA, $sformatf("cfg_rdata %h while cfg_ack is high", cfg_rdata));
    end
  end

  // ID READ
  initial begin : id_read
    integer wait_cycles;
    wait (core_checked && port_checked);
    repeat (4) @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    wait_cycles = 0;
    while (cfg_ack !== 1'b1 && wait_cycles < 20) begin
      @(negedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (cfg_ack !== 1'b1)
      fail(TRAFFIC, "no cfg_ack for the ID read");
    else if (cfg_rdata !== ID_VALUE)
      fail(TRAFFIC, $sformatf("ID read %h, expected %h", cfg_rdata, ID_VALUE));
    else
      reads_done = reads_done + 1;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 8'hxx;
    wait_cycles = 0;
    while (cfg_ack !== 1'b0 && wait_cycles < 20) begin
      @(negedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (cfg_ack !== 1'b0)
      fail(TRAFFIC, "cfg_ack stays high after the request fell");
  end

  // ONE SHORT PAGE
  // Candidate 0, page 0, with the last bit on step 15. The sums follow a fixed pattern.
  initial begin : page
    integer step;
    logic ready_seen;
    wait (core_checked && port_checked);
    repeat (8) @(negedge clk);
    step = 0;
    while (step < PAGE_STEPS) begin
      sum_valid = 1'b1;
      sum_tag = {3'd0, step == PAGE_STEPS - 1, 3'd0, step[8:0]};
      sum_data = {16'(-300 + 40 * step), 16'(200 - 25 * step), 16'(-700 + 90 * step), 16'(500 - 60 * step)};
      ready_seen = sum_ready;
      @(negedge clk);
      if (ready_seen === 1'b1)
        step = step + 1;
    end
    sum_valid = 1'b0;
    sum_tag = 16'hxxxx;
    sum_data = 64'hxxxx_xxxx_xxxx_xxxx;
  end

  // END OF RUN
  initial begin
    wait (core_checked && port_checked);
    repeat (run_cycles) @(negedge clk);
    if (reads_done != 1)
      fail(TRAFFIC, "the ID read did not complete");
    if (result_beats < min_result_beats)
      fail(TRAFFIC, $sformatf("%0d result beats, fewer than the %0d of the page's two records", result_beats, min_result_beats));
    $display("four-state run: %0d clk cycles after reset, %0d result beats in %0d records, %0d register read, %0d misses, %0d unknown data beats",
             cycle, result_beats, records, reads_done, errors, data_unknown);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
