// Two-flop synchronizer, cleared to 0 by its own domain's reset.
module sync_cell (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

reg stage_first;
reg stage_second;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_first <= 1'b0;
        stage_second <= 1'b0;
    end else begin
        stage_first <= d;
        stage_second <= stage_first;
    end
end

assign q = stage_second;

endmodule
