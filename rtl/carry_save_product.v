// Clearance times a signed direction, left in carry-save form for the position adder.
module carry_save_product (
    input  wire [7:0]  clearance,
    input  wire [11:0] direction,
    output wire [15:0] sum,         // bits 21:6 of the two carry-save words
    output wire [15:0] carry,
    output wire        carry_in     // carry out of bits 5:0 into bit 6
);

// PARTIAL PRODUCTS
// The words are 22 bits wide, so that the position times 64 can be added without overflow.
wire [21:0] multiple = {{10{direction[11]}}, direction};
wire [21:0] part0 = clearance[0] ? multiple : 22'd0;
wire [21:0] part1 = clearance[1] ? multiple << 1 : 22'd0;
wire [21:0] part2 = clearance[2] ? multiple << 2 : 22'd0;
wire [21:0] part3 = clearance[3] ? multiple << 3 : 22'd0;
wire [21:0] part4 = clearance[4] ? multiple << 4 : 22'd0;
wire [21:0] part5 = clearance[5] ? multiple << 5 : 22'd0;
wire [21:0] part6 = clearance[6] ? multiple << 6 : 22'd0;
wire [21:0] part7 = clearance[7] ? multiple << 7 : 22'd0;

// COMPRESSION, EIGHT WORDS TO TWO
wire [21:0] sum_a = part0 ^ part1 ^ part2;
wire [21:0] carry_a = ((part0 & part1) | (part0 & part2) | (part1 & part2)) << 1;
wire [21:0] sum_b = part3 ^ part4 ^ part5;
wire [21:0] carry_b = ((part3 & part4) | (part3 & part5) | (part4 & part5)) << 1;

wire [21:0] sum_c = sum_a ^ carry_a ^ sum_b;
wire [21:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
wire [21:0] sum_d = carry_b ^ part6 ^ part7;
wire [21:0] carry_d = ((carry_b & part6) | (carry_b & part7) | (part6 & part7)) << 1;

wire [21:0] sum_e = sum_c ^ carry_c ^ sum_d;
wire [21:0] carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

wire [21:0] sum_f = sum_e ^ carry_e ^ carry_d;
wire [21:0] carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

// OUTPUTS
assign sum = sum_f[21:6];
assign carry = carry_f[21:6];
assign carry_in = sum_f[5:0] > ~carry_f[5:0];

endmodule
