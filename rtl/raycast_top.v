// Top of the ray-casting engine with the spine units, the spine SRAMs and the four trace partitions.
module raycast_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        load_valid,
    output wire        load_ready,
    input  wire [1:0]  load_type,
    input  wire [63:0] load_data,

    output wire        weight_valid,
    input  wire        weight_ready,
    output wire [31:0] weight_data,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

wire         core_reset_n;
wire         ring_reset_n;

wire         access_valid;
wire         access_write;
wire [6:0]   access_address;
wire [31:0]  access_write_data;
wire [31:0]  access_read_data;
wire         access_error;

wire         load_arm;
wire [1:0]   arm_type;
wire [11:0]  arm_base;
wire [11:0]  arm_count;
wire         load_armed;
wire [11:0]  load_words_left;
wire         load_idle;
wire         load_mismatch;
wire [3:0]   load_finished;

wire         scan_start;
wire         scan_done;
wire         dropout_scored;
wire [8:0]   particle_count;
wire [9:0]   beam_count;
wire [15:0]  beam_start;
wire [15:0]  beam_increment;
wire [9:0]   max_range;
wire         setting_send;
wire         job_issue;
wire         walk_done;

wire         range_write;
wire         pose_write;
wire         direction_write;
wire [7:0]   spine_address;
wire [47:0]  spine_data;
wire         table_write;
wire [3:0]   table_group;
wire [63:0]  table_data;

wire [3:0]   dispatch_valid;
wire [3:0]   dispatch_ready;
wire [279:0] dispatch_data;
wire [3:0]   result_valid;
wire [3:0]   result_ready;
wire [127:0] result_data;
wire [3:0]   map_write_valid;
wire [3:0]   map_write_ready;
wire [75:0]  map_write_data;
wire [3:0]   chain_middle;

// RESETS
reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
);

reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_reset_n)
);

// REGISTER RING
ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .test_mode         (test_mode),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
);

control_registers u_registers (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .load_arm          (load_arm),
    .load_type         (arm_type),
    .load_base         (arm_base),
    .load_count        (arm_count),
    .load_armed        (load_armed),
    .load_words_left   (load_words_left),
    .load_idle         (load_idle),
    .load_mismatch     (load_mismatch),
    .load_finished     (load_finished),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .dropout_scored    (dropout_scored),
    .particle_count    (particle_count),
    .beam_count        (beam_count),
    .beam_start        (beam_start),
    .beam_increment    (beam_increment),
    .max_range         (max_range)
);

// LOADER
load_unit u_load (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_type       (load_type),
    .load_data       (load_data),
    .arm             (load_arm),
    .arm_type        (arm_type),
    .arm_base        (arm_base),
    .arm_count       (arm_count),
    .armed           (load_armed),
    .words_left      (load_words_left),
    .idle            (load_idle),
    .mismatch        (load_mismatch),
    .finished        (load_finished),
    .setting_send    (setting_send),
    .max_range       (max_range),
    .map_write_valid (map_write_valid),
    .map_write_ready (map_write_ready),
    .map_write_data  (map_write_data),
    .range_write     (range_write),
    .pose_write      (pose_write),
    .direction_write (direction_write),
    .spine_address   (spine_address),
    .spine_data      (spine_data),
    .table_write     (table_write),
    .table_group     (table_group),
    .table_data      (table_data)
);

// DISPATCH
beam_dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_start      (scan_start),
    .particle_count  (particle_count),
    .beam_count      (beam_count),
    .beam_start      (beam_start),
    .beam_increment  (beam_increment),
    .setting_send    (setting_send),
    .load_idle       (load_idle),
    .range_write     (range_write),
    .pose_write      (pose_write),
    .direction_write (direction_write),
    .spine_address   (spine_address),
    .spine_data      (spine_data),
    .dispatch_valid  (dispatch_valid),
    .dispatch_ready  (dispatch_ready),
    .dispatch_data   (dispatch_data),
    .job_issue       (job_issue),
    .walk_done       (walk_done)
);

// SCORE
beam_scorer u_scorer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_start     (scan_start),
    .max_range      (max_range),
    .particle_count (particle_count),
    .job_issue      (job_issue),
    .walk_done      (walk_done),
    .scan_done      (scan_done),
    .dropout_scored (dropout_scored),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .table_write    (table_write),
    .table_group    (table_group),
    .table_data     (table_data),
    .weight_valid   (weight_valid),
    .weight_ready   (weight_ready),
    .weight_data    (weight_data)
);

// PARTITIONS
// Chain j runs through partition j, its chain 0 and then its chain 1.
raycast_partition u_partition_nw (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .dispatch_valid  (dispatch_valid[0]),
    .dispatch_ready  (dispatch_ready[0]),
    .dispatch_data   (dispatch_data[69:0]),
    .result_valid    (result_valid[0]),
    .result_ready    (result_ready[0]),
    .result_data     (result_data[31:0]),
    .map_write_valid (map_write_valid[0]),
    .map_write_ready (map_write_ready[0]),
    .map_write_data  (map_write_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_middle[0], scan_in[0]}),
    .scan_out        ({scan_out[0], chain_middle[0]})
);

raycast_partition u_partition_sw (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .dispatch_valid  (dispatch_valid[1]),
    .dispatch_ready  (dispatch_ready[1]),
    .dispatch_data   (dispatch_data[139:70]),
    .result_valid    (result_valid[1]),
    .result_ready    (result_ready[1]),
    .result_data     (result_data[63:32]),
    .map_write_valid (map_write_valid[1]),
    .map_write_ready (map_write_ready[1]),
    .map_write_data  (map_write_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_middle[1], scan_in[1]}),
    .scan_out        ({scan_out[1], chain_middle[1]})
);

raycast_partition u_partition_ne (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .dispatch_valid  (dispatch_valid[2]),
    .dispatch_ready  (dispatch_ready[2]),
    .dispatch_data   (dispatch_data[209:140]),
    .result_valid    (result_valid[2]),
    .result_ready    (result_ready[2]),
    .result_data     (result_data[95:64]),
    .map_write_valid (map_write_valid[2]),
    .map_write_ready (map_write_ready[2]),
    .map_write_data  (map_write_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_middle[2], scan_in[2]}),
    .scan_out        ({scan_out[2], chain_middle[2]})
);

raycast_partition u_partition_se (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .dispatch_valid  (dispatch_valid[3]),
    .dispatch_ready  (dispatch_ready[3]),
    .dispatch_data   (dispatch_data[279:210]),
    .result_valid    (result_valid[3]),
    .result_ready    (result_ready[3]),
    .result_data     (result_data[127:96]),
    .map_write_valid (map_write_valid[3]),
    .map_write_ready (map_write_ready[3]),
    .map_write_data  (map_write_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({chain_middle[3], scan_in[3]}),
    .scan_out        ({scan_out[3], chain_middle[3]})
);

// The top's own chains 4 and 5 are stitched into the netlist after synthesis.
assign scan_out[5:4] = 2'b00;

endmodule
