// Trace partition: beam lanes, bank crossbar, four map banks and the port logic.
module raycast_partition #(
    parameter LANES = 5
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dispatch_valid,
    output wire        dispatch_ready,
    input  wire [69:0] dispatch_data,

    output wire        result_valid,
    input  wire        result_ready,
    output wire [31:0] result_data,

    input  wire        map_write_valid,
    output wire        map_write_ready,
    input  wire [75:0] map_write_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

wire [LANES-1:0]    lane_free;
wire [LANES-1:0]    lane_inject;
wire [69:0]         job;
wire [9:0]          max_range;
wire [3:0]          write_bank;
wire [8:0]          write_address;
wire [63:0]         write_data;
wire [LANES-1:0]    result_push;
wire [30*LANES-1:0] result_word;
wire [LANES-1:0]    result_slot_full;
wire [4*LANES-1:0]  request_bank;
wire [9*LANES-1:0]  request_address;
wire [3*LANES-1:0]  request_offset;
wire [LANES-1:0]    lane_granted;
wire [8*LANES-1:0]  lane_clearance;
wire [3:0]          memory_enable;
wire [3:0]          write_enable;
wire [35:0]         bank_address;
wire [4*LANES-1:0]  select_valid;
wire [3*LANES-1:0]  select_offset;
wire [32*LANES-1:0] bank_byte;

// Chains are stitched into the netlist after synthesis.
assign scan_out = 2'b00;

// PORTS
slot_allocator #(
    .LANES (LANES)
) u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .lane_free      (lane_free),
    .lane_inject    (lane_inject),
    .job            (job)
);

map_write_path u_map_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .map_write_valid (map_write_valid),
    .map_write_ready (map_write_ready),
    .map_write_data  (map_write_data),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .max_range       (max_range)
);

result_queue #(
    .LANES (LANES)
) u_results (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .push         (result_push),
    .push_word    (result_word),
    .slot_full    (result_slot_full),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
);

// LANES
genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
        trace_lane u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .test_mode        (test_mode),
            .max_range        (max_range),
            .inject           (lane_inject[lane]),
            .job              (job),
            .slot_free        (lane_free[lane]),
            .result_push      (result_push[lane]),
            .result_word      (result_word[30*lane +: 30]),
            .result_slot_full (result_slot_full[lane]),
            .request_bank     (request_bank[4*lane +: 4]),
            .request_address  (request_address[9*lane +: 9]),
            .request_offset   (request_offset[3*lane +: 3]),
            .granted          (lane_granted[lane]),
            .clearance        (lane_clearance[8*lane +: 8])
        );
    end
endgenerate

// CROSSBAR
bank_crossbar #(
    .LANES (LANES)
) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_offset  (request_offset),
    .lane_granted    (lane_granted),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .memory_enable   (memory_enable),
    .write_enable    (write_enable),
    .bank_address    (bank_address),
    .select_valid    (select_valid),
    .select_offset   (select_offset),
    .bank_byte       (bank_byte),
    .lane_clearance  (lane_clearance)
);

// MAP BANKS
genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
        map_bank #(
            .LANES (LANES)
        ) u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .test_mode     (test_mode),
            .memory_enable (memory_enable[bank]),
            .write_enable  (write_enable[bank]),
            .address       (bank_address[9*bank +: 9]),
            .write_data    (write_data),
            .select_valid  (select_valid[bank*LANES +: LANES]),
            .select_offset (select_offset),
            .lane_byte     (bank_byte[8*bank*LANES +: 8*LANES])
        );
    end
endgenerate

endmodule
