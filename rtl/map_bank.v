// One map bank: SRAM, read capture row at its pins and a byte select per lane.
module map_bank #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,

    input  wire               memory_enable,
    input  wire               write_enable,
    input  wire [8:0]         address,
    input  wire [63:0]        write_data,

    input  wire [LANES-1:0]   select_valid,   // lanes served by this bank in stage 4
    input  wire [3*LANES-1:0] select_offset,
    output wire [8*LANES-1:0] lane_byte       // zero for a lane not served
);

wire [63:0] read_data;
wire        capture_clk;
reg         read_issued;
reg  [63:0] capture;

// SRAM
sram_1p_512x64 u_sram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .read_enable   (~write_enable),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data)
);

// READ CAPTURE
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        read_issued <= 1'b0;
    else
        read_issued <= memory_enable & ~write_enable;
end

clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
);

// The read data goes straight into this row, because the 6.73 ns access leaves no time for logic.
always @(posedge capture_clk) begin
    capture <= read_data;
end

// BYTE SELECT PER LANE
genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : select
        wire [2:0] offset = select_offset[3*lane +: 3];
        assign lane_byte[8*lane +: 8] = select_valid[lane] ? capture[8*offset +: 8] : 8'd0;
    end
endgenerate

endmodule
