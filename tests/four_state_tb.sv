// Runs the top and one partition from an unknown state through reset and checks that no control output is unknown.
`timescale 1ns/1ps
module four_state_tb;

localparam real CLK_HALF = 4.235;      // 118 MHz
localparam real RING_HALF = 20.0;      // 25 MHz
localparam real RESET_LENGTH = 160.0;  // shortest reset allowed
localparam int IDLE_CYCLES = 300;

logic clk = 1'b0;
logic ring_clk = 1'b0;
logic rst_n = 1'b0;
logic ring_rst_n = 1'b0;
logic checking = 1'b0;

always #(CLK_HALF) clk = ~clk;
always #(RING_HALF) ring_clk = ~ring_clk;

// TOP
wire        load_ready;
wire        weight_valid;
wire [31:0] weight_data;
wire [7:0]  ring_out_data;
wire        ring_out_frame;
wire [5:0]  top_scan_out;

raycast_top top (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .load_valid     (1'b0),
    .load_ready     (load_ready),
    .load_type      (2'd0),
    .load_data      (64'd0),
    .weight_valid   (weight_valid),
    .weight_ready   (1'b0),
    .weight_data    (weight_data),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_out       (top_scan_out)
);

// PARTITION ALONE
wire        dispatch_ready;
wire        result_valid;
wire [31:0] result_data;
wire        map_write_ready;
wire [1:0]  partition_scan_out;

raycast_partition partition (
    .clk             (clk),
    .rst_n           (rst_n),
    .dispatch_valid  (1'b0),
    .dispatch_ready  (dispatch_ready),
    .dispatch_data   (70'd0),
    .result_valid    (result_valid),
    .result_ready    (1'b0),
    .result_data     (result_data),
    .map_write_valid (1'b0),
    .map_write_ready (map_write_ready),
    .map_write_data  (76'd0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'd0),
    .scan_out        (partition_scan_out)
);

// CONTROL OUTPUTS
localparam int CONTROLS = 18;
wire [CONTROLS-1:0] controls = {
    load_ready, weight_valid, ring_out_frame,
    top.u_partition_nw.dispatch_ready, top.u_partition_nw.result_valid, top.u_partition_nw.map_write_ready,
    top.u_partition_sw.dispatch_ready, top.u_partition_sw.result_valid, top.u_partition_sw.map_write_ready,
    top.u_partition_ne.dispatch_ready, top.u_partition_ne.result_valid, top.u_partition_ne.map_write_ready,
    top.u_partition_se.dispatch_ready, top.u_partition_se.result_valid, top.u_partition_se.map_write_ready,
    dispatch_ready, result_valid, map_write_ready
};
string names [CONTROLS] = '{
    "load_ready", "weight_valid", "ring_out_frame",
    "u_partition_nw.dispatch_ready", "u_partition_nw.result_valid", "u_partition_nw.map_write_ready",
    "u_partition_sw.dispatch_ready", "u_partition_sw.result_valid", "u_partition_sw.map_write_ready",
    "u_partition_ne.dispatch_ready", "u_partition_ne.result_valid", "u_partition_ne.map_write_ready",
    "u_partition_se.dispatch_ready", "u_partition_se.result_valid", "u_partition_se.map_write_ready",
    "partition.dispatch_ready", "partition.result_valid", "partition.map_write_ready"
};

int samples;
int unknown [CONTROLS];

// Sampled midway between the core clock's edges and again before each ring clock edge.
always @(negedge clk or negedge ring_clk) begin
    if (checking) begin
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(controls[i])) begin
                if (unknown[i] == 0) $display("%0t ns: %s is %b", $realtime, names[i], controls[i]);
                unknown[i]++;
            end
        end
    end
end

initial begin
    int failed;

    // Both resets held for the shortest allowed length, then released core first.
    #(RESET_LENGTH);
    checking = 1'b1;
    #(RING_HALF) rst_n = 1'b1;
    #(2 * RING_HALF) ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // A core reset alone in the middle of the run.
    #1 rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // A ring reset alone.
    #1 ring_rst_n = 1'b0;
    #(RESET_LENGTH) ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
            failed++;
            $display("%s fail: unknown in %0d of %0d samples", names[i], unknown[i], samples);
        end else begin
            $display("%s pass: known in all %0d samples", names[i], samples);
        end
    end
    $display("four-state: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed) $error("control outputs unknown after reset");
    $finish;
end

endmodule
