// Simulation model of the fakeregfile_128x64 macro with the pins of its LEF and Liberty views; the plusarg +fft_bank_fault=N holds bit 21 of word 37 at 1 in the instance under u_fft_bank[N] (N is 0 when no value is given).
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
    reg [63:0] stuck;

    // FAULT INJECTION
    initial begin : fault_select
        string path;
        string bank_name;
        integer bank;
        stuck = 64'd0;
        bank = -1;
        if (!$value$plusargs("fft_bank_fault=%d", bank) && $test$plusargs("fft_bank_fault")) begin
            bank = 0;
        end
        if (bank >= 0) begin
            path = $sformatf("%m");
            bank_name = $sformatf("u_fft_bank[%0d]", bank);
            for (int i = 0; i + bank_name.len() <= path.len(); i++) begin
                if (path.substr(i, i + bank_name.len() - 1) == bank_name) begin
                    stuck[FAULT_BIT] = 1'b1;
                end
            end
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
                rdata_out <= mem[raddr_in] | stuck;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
