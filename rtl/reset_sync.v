// Reset synchronizer that asserts at once and releases after two edges of its clock.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_n
);

reg stage_first;
reg stage_second;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_first <= 1'b0;
        stage_second <= 1'b0;
    end else begin
        stage_first <= 1'b1;
        stage_second <= stage_first;
    end
end

// Held inactive in test mode so that scan alone sets the flops behind it.
assign reset_n = stage_second | test_mode;

endmodule
