// Shifts a random pattern through every scan chain of a netlist and checks when and how it comes out.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef LEVEL_TOP
localparam int CHAINS = 6;
`else
localparam int CHAINS = 2;
`endif
localparam int MAX_CYCLES = 16384;
localparam int COMPARED = 256;      // cycles compared beyond the longest chain
localparam real HALF_PERIOD = 20.0; // 25 MHz shift clock

logic clk = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;

// DESIGN UNDER TEST
`ifdef LEVEL_TOP
// Both clocks shift together, since every chain stays within one of them.
raycast_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .load_valid     (1'b0),
    .load_ready     (),
    .load_type      (2'd0),
    .load_data      (64'd0),
    .weight_valid   (),
    .weight_ready   (1'b0),
    .weight_data    (),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);
`else
raycast_partition dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .dispatch_valid  (1'b0),
    .dispatch_ready  (),
    .dispatch_data   (70'd0),
    .result_valid    (),
    .result_ready    (1'b0),
    .result_data     (),
    .map_write_valid (1'b0),
    .map_write_ready (),
    .map_write_data  (76'd0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);
`endif

int length [CHAINS];
int inverted [CHAINS];
bit pattern [CHAINS][MAX_CYCLES];
logic seen [CHAINS][MAX_CYCLES];

// Cycles after which the pattern, in either polarity, matches the tail of the output, or -1.
function automatic int arrival(int chain, int cycles);
    for (int delay = 0; delay + COMPARED <= cycles; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
            bit match;
            match = 1'b1;
            for (int t = cycles - COMPARED; t <= cycles && match; t++) begin
                match = seen[chain][t] === (pattern[chain][t - delay] ^ polarity[0]);
            end
            if (match) return delay;
        end
    end
    return -1;
endfunction

initial begin
    int cycles;
    int failed;
    cycles = 0;
    failed = 0;

    // CHAIN LENGTHS
    for (int c = 0; c < CHAINS; c++) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
            !$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) begin
            $fatal(1, "scan shift: no length or polarity for chain %0d", c);
        end
        if (length[c] < 1) $fatal(1, "scan shift: chain %0d has length %0d", c, length[c]);
        if (length[c] + COMPARED > cycles) cycles = length[c] + COMPARED;
    end
    if (cycles >= MAX_CYCLES) $fatal(1, "scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);

    for (int c = 0; c < CHAINS; c++) begin
        for (int t = 0; t < cycles; t++) begin
            pattern[c][t] = 1'($urandom);
        end
    end

    // SHIFT
    // seen[c][k] is scan_out after k rising edges, so bit t of the pattern is due at k = t + length.
    for (int t = 0; t < cycles; t++) begin
        for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
        #(HALF_PERIOD) clk = 1'b1;
        #(HALF_PERIOD) clk = 1'b0;
        for (int c = 0; c < CHAINS; c++) seen[c][t + 1] = scan_out[c];
    end

    // COMPARE
    for (int c = 0; c < CHAINS; c++) begin
        int wrong;
        int compared;
        wrong = 0;
        compared = 0;
        for (int k = length[c]; k <= cycles; k++) begin
            compared++;
            if (seen[c][k] !== (pattern[c][k - length[c]] ^ inverted[c][0])) wrong++;
        end
        if (wrong) begin
            int delay = arrival(c, cycles);
            failed++;
            if (delay < 0) begin
                $display("chain %0d fail length %0d: %0d of %0d bits wrong, and the pattern never comes out",
                         c, length[c], wrong, compared);
            end else begin
                $display("chain %0d fail length %0d: %0d of %0d bits wrong, the pattern comes out after %0d cycles",
                         c, length[c], wrong, compared, delay);
            end
        end else begin
            $display("chain %0d pass length %0d: %0d bits out after exactly %0d cycles", c, length[c], compared, length[c]);
        end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $fatal(1, "scan shift failed");
    $finish;
end

endmodule
