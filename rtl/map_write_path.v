// Map write port register, bank decode and the maximum range setting.
module map_write_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        map_write_valid,
    output reg         map_write_ready,
    input  wire [75:0] map_write_data,

    output wire [3:0]  write_bank,      // one-hot, map words only
    output wire [8:0]  write_address,
    output wire [63:0] write_data,
    output reg  [9:0]  max_range
);

wire        accept = map_write_valid & map_write_ready;
wire        word_clk;
wire        setting_clk;
reg         word_valid;
reg  [75:0] word;

// PORT REGISTER
// The word always drains in the next cycle, since it wins its bank, so ready stays high after reset.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        map_write_ready <= 1'b0;
        word_valid <= 1'b0;
    end else begin
        map_write_ready <= 1'b1;
        word_valid <= accept;
    end
end

clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (word_clk)
);

always @(posedge word_clk) begin
    word <= map_write_data;
end

// BANK DECODE
wire        setting = word[75];
wire [10:0] word_address = word[74:64];
wire        map_word = word_valid & ~setting;
wire [1:0]  bank = {word_address[4], word_address[0]};

assign write_bank = {4{map_word}} & (4'b0001 << bank);
assign write_address = {word_address[10:5], word_address[3:1]};
assign write_data = word[63:0];

// MAXIMUM RANGE
wire setting_load = word_valid & setting & (word_address == 11'd0);

clock_gate u_setting_gate (
    .clk       (clk),
    .enable    (setting_load),
    .test_mode (test_mode),
    .gated_clk (setting_clk)
);

always @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n)
        max_range <= 10'd1023;
    else
        max_range <= word[9:0];
end

endmodule
