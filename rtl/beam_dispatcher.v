// Beam dispatcher that walks particles and beams, reads the spine tables and hands one job a cycle to the partitions.
module beam_dispatcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         scan_start,
    input  wire [8:0]   particle_count,
    input  wire [9:0]   beam_count,
    input  wire [15:0]  beam_start,
    input  wire [15:0]  beam_increment,
    output reg          setting_send,
    input  wire         load_idle,

    input  wire         range_write,
    input  wire         pose_write,
    input  wire         direction_write,
    input  wire [7:0]   spine_address,
    input  wire [47:0]  spine_data,

    output reg  [3:0]   dispatch_valid,
    input  wire [3:0]   dispatch_ready,
    output wire [279:0] dispatch_data,

    output wire         job_issue,
    output reg          walk_done
);

localparam DEPTH = 6;
localparam [2:0] FULL_COUNT = 3'd6;
localparam [2:0] LAST_ENTRY = 3'd5;
localparam [1:0] PHASE_IDLE = 2'd0;
localparam [1:0] PHASE_SEND = 2'd1;
localparam [1:0] PHASE_WAIT = 2'd2;
localparam [1:0] PHASE_WALK = 2'd3;

integer step;
integer slot;

reg  [1:0]  phase;
reg  [7:0]  particle;
reg  [8:0]  beam;
reg  [15:0] beam_angle;
reg  [2:0]  reserved;

reg         first_valid;
reg  [7:0]  first_particle;
reg         first_beam_odd;
reg  [15:0] first_angle;
reg         first_pose_read;

reg         second_valid;
reg  [7:0]  second_particle;
reg         second_beam_odd;
reg  [15:0] second_angle;
reg  [43:0] pose_capture;       // heading, y, x
reg  [31:0] range_capture;

reg         third_valid;
reg  [7:0]  third_particle;
reg  [1:0]  third_quadrant;
reg  [13:0] third_x;
reg  [13:0] third_y;
reg  [9:0]  third_range;

reg         fourth_valid;
reg  [7:0]  fourth_particle;
reg  [1:0]  fourth_quadrant;
reg  [13:0] fourth_x;
reg  [13:0] fourth_y;
reg  [9:0]  fourth_range;
reg  [23:0] direction_capture;  // sine, cosine

wire [70*DEPTH-1:0] queue_flat;
reg  [2:0]  queue_count;
reg  [2:0]  write_pointer;
reg  [2:0]  read_pointer;
reg  [1:0]  last_grant;
reg  [3:0]  grant;
reg         found;
reg  [1:0]  candidate;
reg  [11:0] dx;
reg  [11:0] dy;

wire [DEPTH-1:0] entry_clk;
wire [3:0]  port_clk;
wire        pose_clk;
wire [47:0] pose_read_data;
wire [31:0] range_read_data;
wire [31:0] direction_read_data;

// SCAN SEQUENCE
// The maximum range goes out as a setting word, and the walk starts once every partition has it.
wire issue = (phase == PHASE_WALK) & (reserved != FULL_COUNT);
wire beam_last = ({1'b0, beam} + 10'd1 == beam_count);
wire particle_last = ({1'b0, particle} + 9'd1 == particle_count);
wire walk_end = issue & beam_last & particle_last;

assign job_issue = issue;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        phase <= PHASE_IDLE;
        setting_send <= 1'b0;
        walk_done <= 1'b0;
    end else begin
        setting_send <= scan_start;
        case (phase)
            PHASE_IDLE: begin
                if (scan_start)
                    phase <= PHASE_SEND;
            end
            PHASE_SEND: begin
                phase <= PHASE_WAIT;
            end
            PHASE_WAIT: begin
                if (load_idle)
                    phase <= PHASE_WALK;
            end
            default: begin
                if (walk_end)
                    phase <= PHASE_IDLE;
            end
        endcase
        if (scan_start)
            walk_done <= 1'b0;
        else if (walk_end)
            walk_done <= 1'b1;
    end
end

// WALK
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        particle <= 8'd0;
        beam <= 9'd0;
        beam_angle <= 16'd0;
    end else if (scan_start) begin
        particle <= 8'd0;
        beam <= 9'd0;
        beam_angle <= beam_start;
    end else if (issue & beam_last) begin
        particle <= particle + 8'd1;
        beam <= 9'd0;
        beam_angle <= beam_start;
    end else if (issue) begin
        beam <= beam + 9'd1;
        beam_angle <= beam_angle + beam_increment;
    end
end

// STAGE 1: POSE AND RANGE READ
// The pose is read only for the first beam of a particle and held in its capture register.
wire pose_read = issue & (beam == 9'd0);

sram_1p_256x48 u_poses (
    .clk           (clk),
    .memory_enable (pose_write | pose_read),
    .write_enable  (pose_write),
    .read_enable   (~pose_write),
    .address       (pose_write ? spine_address : particle),
    .write_data    (spine_data),
    .read_data     (pose_read_data)
);

sram_1p_256x32 u_ranges (
    .clk           (clk),
    .memory_enable (range_write | issue),
    .write_enable  (range_write),
    .read_enable   (~range_write),
    .address       (range_write ? spine_address : beam[8:1]),
    .write_data    (spine_data[31:0]),
    .read_data     (range_read_data)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        first_valid <= 1'b0;
    else
        first_valid <= issue;
end

always @(posedge clk) begin
    first_particle <= particle;
    first_beam_odd <= beam[0];
    first_angle <= beam_angle;
    first_pose_read <= pose_read;
end

// STAGE 2: CAPTURE AND DIRECTION READ
clock_gate u_pose_gate (
    .clk       (clk),
    .enable    (first_pose_read),
    .test_mode (test_mode),
    .gated_clk (pose_clk)
);

always @(posedge pose_clk) begin
    pose_capture <= {pose_read_data[47:32], pose_read_data[29:16], pose_read_data[13:0]};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        second_valid <= 1'b0;
    else
        second_valid <= first_valid;
end

always @(posedge clk) begin
    range_capture <= range_read_data;
    second_particle <= first_particle;
    second_beam_odd <= first_beam_odd;
    second_angle <= first_angle;
end

wire [15:0] angle = pose_capture[43:28] + second_angle;
wire [15:0] range_value = second_beam_odd ? range_capture[31:16] : range_capture[15:0];
wire [9:0]  range_saturated = (range_value[15:10] != 6'd0) ? 10'd1023 : range_value[9:0];

sram_1p_256x32 u_directions (
    .clk           (clk),
    .memory_enable (direction_write | second_valid),
    .write_enable  (direction_write),
    .read_enable   (~direction_write),
    .address       (direction_write ? spine_address : angle[13:6]),
    .write_data    (spine_data[31:0]),
    .read_data     (direction_read_data)
);

// STAGE 3: DIRECTION IN FLIGHT
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        third_valid <= 1'b0;
    else
        third_valid <= second_valid;
end

always @(posedge clk) begin
    third_particle <= second_particle;
    third_quadrant <= angle[15:14];
    third_x <= pose_capture[13:0];
    third_y <= pose_capture[27:14];
    third_range <= range_saturated;
end

// STAGE 4: CAPTURE AND JOB
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        fourth_valid <= 1'b0;
    else
        fourth_valid <= third_valid;
end

always @(posedge clk) begin
    direction_capture <= {direction_read_data[27:16], direction_read_data[11:0]};
    fourth_particle <= third_particle;
    fourth_quadrant <= third_quadrant;
    fourth_x <= third_x;
    fourth_y <= third_y;
    fourth_range <= third_range;
end

// A table value of 2,048 or more is taken as 2,048: +2,048 becomes +2,047 and -2,048 is kept.
wire [11:0] cosine = direction_capture[11:0];
wire [11:0] sine = direction_capture[23:12];
wire [11:0] cosine_positive = cosine[11] ? 12'h7ff : cosine;
wire [11:0] cosine_negative = cosine[11] ? 12'h800 : (~cosine + 12'd1);
wire [11:0] sine_positive = sine[11] ? 12'h7ff : sine;
wire [11:0] sine_negative = sine[11] ? 12'h800 : (~sine + 12'd1);

always @* begin
    case (fourth_quadrant)
        2'd0: begin
            dx = cosine_positive;
            dy = sine_positive;
        end
        2'd1: begin
            dx = sine_negative;
            dy = cosine_positive;
        end
        2'd2: begin
            dx = cosine_negative;
            dy = sine_negative;
        end
        default: begin
            dx = sine_positive;
            dy = cosine_negative;
        end
    endcase
end

wire [69:0] job = {fourth_particle, fourth_range, dy, dx, fourth_y, fourth_x};

// JOB QUEUE
// The walk issues only against free queue entries, so the SRAM stages never stall.
wire queue_push = fourth_valid;
wire queue_pop = (queue_count != 3'd0) & found;
reg  [69:0] head;

always @* begin
    head = queue_flat[69:0];
    for (slot = 1; slot < DEPTH; slot = slot + 1) begin
        if (read_pointer == slot[2:0])
            head = queue_flat[70*slot +: 70];
    end
end

genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue_slot
        localparam [2:0] POSITION = entry;

        reg [69:0] stored;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (queue_push & (write_pointer == POSITION)),
            .test_mode (test_mode),
            .gated_clk (entry_clk[entry])
        );

        always @(posedge entry_clk[entry]) begin
            stored <= job;
        end

        assign queue_flat[70*entry +: 70] = stored;
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        queue_count <= 3'd0;
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        reserved <= 3'd0;
    end else begin
        queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        reserved <= reserved + {2'd0, issue} - {2'd0, queue_pop};
        if (queue_push)
            write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
        if (queue_pop)
            read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
    end
end

// PARTITION CHOICE
// The first ready partition after the last one granted takes the queue head. A ready partition
// either has an empty port register or takes its job in this cycle.
always @* begin
    grant = 4'd0;
    found = 1'b0;
    candidate = 2'd0;
    for (step = 1; step <= 4; step = step + 1) begin
        candidate = last_grant + step[1:0];
        if (!found & dispatch_ready[candidate]) begin
            grant[candidate] = 1'b1;
            found = 1'b1;
        end
    end
end

wire [3:0] port_load = grant & {4{queue_count != 3'd0}};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        last_grant <= 2'd3;
        dispatch_valid <= 4'd0;
    end else begin
        if (queue_pop)
            last_grant <= {grant[3] | grant[2], grant[3] | grant[1]};
        dispatch_valid <= port_load | (dispatch_valid & ~dispatch_ready);
    end
end

genvar port;
generate
    for (port = 0; port < 4; port = port + 1) begin : port_register
        reg [69:0] stored;

        clock_gate u_port_gate (
            .clk       (clk),
            .enable    (port_load[port]),
            .test_mode (test_mode),
            .gated_clk (port_clk[port])
        );

        always @(posedge port_clk[port]) begin
            stored <= head;
        end

        assign dispatch_data[70*port +: 70] = stored;
    end
endgenerate

endmodule
