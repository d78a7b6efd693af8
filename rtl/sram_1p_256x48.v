// Single-port 256x48 SRAM with whole-word writes and BIST held off.
module sram_1p_256x48 (
    input  wire        clk,
    input  wire        memory_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [7:0]  address,
    input  wire [47:0] write_data,
    output wire [47:0] read_data
);

RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
);

endmodule
