// Simulation model of the fakeregfile_128x64 macro with the pins of its LEF and Liberty views; the plusarg +fft_bank_fault=N holds bit 21 of word 37 at 1, and +fft_bank_fault_zero=N holds it at 0, in the instance under u_fft_bank[N].
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    localparam [6:0] FAULT_WORD = 7'd37;
    localparam       FAULT_BIT = 21;

    reg [63:0] mem [0:127];
    reg [63:0] stuck_one;
    reg [63:0] stuck_zero;

    function automatic bit in_bank(input string path, input integer bank);
        string bank_name;
        bank_name = $sformatf("u_fft_bank[%0d]", bank);
        for (int i = 0; i + bank_name.len() <= path.len(); i++) begin
            if (path.substr(i, i + bank_name.len() - 1) == bank_name) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // FAULT INJECTION
    // Both plusargs need a value, because a bare +fft_bank_fault would also match +fft_bank_fault_zero.
    initial begin : fault_select
        integer bank;
        stuck_one = 64'd0;
        stuck_zero = 64'd0;
        if ($value$plusargs("fft_bank_fault=%d", bank) && in_bank($sformatf("%m"), bank)) begin
            stuck_one[FAULT_BIT] = 1'b1;
        end
        if ($value$plusargs("fft_bank_fault_zero=%d", bank) && in_bank($sformatf("%m"), bank)) begin
            stuck_zero[FAULT_BIT] = 1'b1;
        end
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in) begin
            if (raddr_in == FAULT_WORD) begin
                rdata_out <= (mem[raddr_in] | stuck_one) & ~stuck_zero;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
