// Behavioural model of the kit's scan clock gate, which the cell models read from Liberty leave out.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire CLK,
    input  wire SCE,
    output wire GCLK
);

reg enable_latched;

// Transparent while the clock is low, as in the cell.
always @(*) begin
    if (!CLK) begin
        enable_latched = GATE | SCE;
    end
end

assign GCLK = CLK & enable_latched;

endmodule
