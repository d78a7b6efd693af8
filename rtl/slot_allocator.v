// Dispatch port register, two-entry job queue and the choice of lane for each job.
module slot_allocator #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,

    input  wire             dispatch_valid,
    output reg              dispatch_ready,
    input  wire [69:0]      dispatch_data,

    input  wire [LANES-1:0] lane_free,
    output reg  [LANES-1:0] lane_inject,     // one-hot, the lane that takes the queue head
    output wire [69:0]      job
);

integer lane;
integer start;
integer step;

wire        accept = dispatch_valid & dispatch_ready;
wire        held_clk;
wire [1:0]  entry_clk;
reg         held_valid;
reg  [69:0] held_job;
reg  [1:0]  queue_count;
reg         write_pointer;
reg         read_pointer;
wire [139:0] queue_jobs;
reg  [LANES-1:0] lane_priority;
reg         blocked;

// PORT REGISTER
clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (held_clk)
);

always @(posedge held_clk) begin
    held_job <= dispatch_data;
end

// JOB QUEUE
wire queue_pop = (queue_count != 2'd0) & (|lane_free);
wire queue_push = held_valid & ((queue_count != 2'd2) | queue_pop);

genvar entry;
generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : queue_entry
        localparam [0:0] POSITION = entry;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (queue_push & (write_pointer == POSITION)),
            .test_mode (test_mode),
            .gated_clk (entry_clk[entry])
        );

        reg [69:0] stored_job;

        always @(posedge entry_clk[entry]) begin
            stored_job <= held_job;
        end

        assign queue_jobs[70*entry +: 70] = stored_job;
    end
endgenerate

assign job = read_pointer ? queue_jobs[139:70] : queue_jobs[69:0];

// READY
// Ready is registered and promises room for one more job whatever the lanes do next. The port
// register and the queue hold three jobs together.
wire [1:0] occupancy = {1'b0, held_valid} + queue_count;
wire       crowded = (occupancy == 2'd3) | ((occupancy == 2'd2) & accept);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dispatch_ready <= 1'b0;
        held_valid <= 1'b0;
        queue_count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
    end else begin
        dispatch_ready <= ~crowded | queue_pop;
        held_valid <= (held_valid & ~queue_push) | accept;
        queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        if (queue_push)
            write_pointer <= ~write_pointer;
        if (queue_pop)
            read_pointer <= ~read_pointer;
    end
end

// LANE CHOICE
// Round robin over the lanes whose stage 1 context is free, starting after the last lane served.
always @* begin
    lane_inject = {LANES{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        for (start = 0; start < LANES; start = start + 1) begin
            blocked = 1'b0;
            for (step = 0; step < (lane - start + LANES) % LANES; step = step + 1) begin
                blocked = blocked | lane_free[(start + step) % LANES];
            end
            if (lane_priority[start] & ~blocked & lane_free[lane] & (queue_count != 2'd0))
                lane_inject[lane] = 1'b1;
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        lane_priority <= {{(LANES-1){1'b0}}, 1'b1};
    else if (queue_pop)
        lane_priority <= {lane_inject[LANES-2:0], lane_inject[LANES-1]};
end

endmodule
