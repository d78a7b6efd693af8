// Trace lane: a six-stage barrel that steps one beam context per stage.
module trace_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [9:0]  max_range,

    input  wire        inject,             // queued job enters stage 1
    input  wire [69:0] job,
    output wire        slot_free,          // stage 1 context can take a job

    output wire        result_push,
    output wire [29:0] result_word,
    input  wire        result_slot_full,

    output wire [3:0]  request_bank,       // one-hot, zero without a request
    output wire [8:0]  request_address,
    output wire [2:0]  request_offset,
    input  wire        granted,
    input  wire [7:0]  clearance
);

// Context fields that change as a beam is traced. They travel round the barrel.
localparam T_LSB        = 0;
localparam X_LSB        = 10;
localparam Y_LSB        = 24;
localparam REASON_LSB   = 38;
localparam DONE_BIT     = 40;
localparam WIDTH        = 41;

// Fields that a beam keeps from its job until its result leaves. They stay in the held slot of its
// context, so they are written once instead of being clocked round the barrel.
localparam DX_LSB       = 0;
localparam DY_LSB       = 12;
localparam MEASURED_LSB = 24;
localparam PARTICLE_LSB = 34;
localparam HELD_WIDTH   = 42;
localparam CONTEXTS     = 6;

wire             lane_clk;
reg              s1_busy;
reg              s2_busy;
reg              s3_busy;
reg              s4_busy;
reg              s5_busy;
reg              s6_busy;
reg  [WIDTH-1:0] s1_context;
reg  [WIDTH-1:0] s2_context;
reg  [WIDTH-1:0] s3_context;
reg  [WIDTH-1:0] s4_context;
reg  [WIDTH-1:0] s5_context;
reg  [WIDTH-1:0] s6_context;
reg  [3:0]       s1_request_bank;
reg              s2_granted;
reg              s3_granted;
reg              s4_granted;
reg              s5_granted;
reg  [7:0]       s4_clearance;
reg              s5_hit;
reg  [9:0]       s5_distance;        // t + clearance, valid unless past_max
reg              s5_past_max;
reg  [15:0]      s5_step_x;          // floor(clearance * dx / 64)
reg  [15:0]      s5_step_y;
reg  [WIDTH-1:0] stage6_context;
reg  [2:0]       turn;               // counts 0 to 5 with the barrel
wire [HELD_WIDTH*CONTEXTS-1:0] held;
reg  [HELD_WIDTH-1:0] s4_held;
reg  [HELD_WIDTH-1:0] s6_held;

// LANE CLOCK GATE
wire lane_live = s1_busy | s2_busy | s3_busy | s4_busy | s5_busy | s6_busy;

clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_live | inject),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
);

// HELD SLOTS
// The context written from a job in stage 1 at phase k comes back to stage 1 at phase k every six
// cycles, so its held slot is the one whose phase bit was set when the job was taken. A stage s
// cycles later finds it where phase bit (slot + s) mod 6 is set. A job is taken only on a lane clock
// edge, so the slot gates hang on the main clock, which keeps one gate between the root and each slot.
always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
        turn <= 3'd0;
    else if (turn == 3'd5)
        turn <= 3'd0;
    else
        turn <= turn + 3'd1;
end

wire [CONTEXTS-1:0] phase = 6'b000001 << turn;

genvar slot;
generate
    for (slot = 0; slot < CONTEXTS; slot = slot + 1) begin : held_slot
        wire                  held_clk;
        reg  [HELD_WIDTH-1:0] fields;

        clock_gate u_field_gate (
            .clk       (clk),
            .enable    (inject & phase[slot]),
            .test_mode (test_mode),
            .gated_clk (held_clk)
        );

        always @(posedge held_clk) begin
            fields <= job[69:28];
        end

        assign held[HELD_WIDTH*slot +: HELD_WIDTH] = fields;
    end
endgenerate

integer index;

always @* begin
    s4_held = {HELD_WIDTH{1'b0}};
    s6_held = {HELD_WIDTH{1'b0}};
    for (index = 0; index < CONTEXTS; index = index + 1) begin
        s4_held = s4_held | ({HELD_WIDTH{phase[(index + 4) % CONTEXTS]}} & held[HELD_WIDTH*index +: HELD_WIDTH]);
        s6_held = s6_held | ({HELD_WIDTH{phase[index]}} & held[HELD_WIDTH*index +: HELD_WIDTH]);
    end
end

// STAGE 1 ADDRESS
// A finished context hands its result to its slot here, and the freed context can take a job at once.
wire       s6_done = s6_context[DONE_BIT];
wire [1:0] s6_reason = s6_context[REASON_LSB +: 2];
wire [9:0] s6_expected = (s6_reason == 2'd0) ? s6_context[T_LSB +: 10] : max_range;

assign result_push = s6_busy & s6_done;
assign slot_free = ~s6_busy | (s6_done & ~result_slot_full);
assign result_word = {s6_reason, s6_held[MEASURED_LSB +: 10], s6_expected, s6_held[PARTICLE_LSB +: 8]};

wire             stage1_busy = inject | (s6_busy & ~slot_free);
wire [WIDTH-1:0] stage1_context = inject ? {3'b000, job[27:0], 10'd0} : s6_context;
wire             stage1_request = stage1_busy & ~stage1_context[DONE_BIT];
wire [1:0]       stage1_bank = {stage1_context[Y_LSB + 7], stage1_context[X_LSB + 10]};

assign request_bank = s1_request_bank;
assign request_address = {s1_context[Y_LSB + 8 +: 6], s1_context[X_LSB + 11 +: 3]};
assign request_offset = s1_context[X_LSB + 7 +: 3];

// STAGE 5 MULTIPLY
// The products leave the compressor in carry-save form and are summed here, so that stage 6 adds
// one word into the position and each lane registers 16 bits a coordinate instead of 33.
wire [15:0] product_sum_x;
wire [15:0] product_carry_x;
wire        product_carry_in_x;
wire [15:0] product_sum_y;
wire [15:0] product_carry_y;
wire        product_carry_in_y;

carry_save_product u_product_x (
    .clearance (s4_clearance),
    .direction (s4_held[DX_LSB +: 12]),
    .sum       (product_sum_x),
    .carry     (product_carry_x),
    .carry_in  (product_carry_in_x)
);

carry_save_product u_product_y (
    .clearance (s4_clearance),
    .direction (s4_held[DY_LSB +: 12]),
    .sum       (product_sum_y),
    .carry     (product_carry_y),
    .carry_in  (product_carry_in_y)
);

wire [15:0] step_x = product_sum_x + product_carry_x + {15'd0, product_carry_in_x};
wire [15:0] step_y = product_sum_y + product_carry_y + {15'd0, product_carry_in_y};

wire [10:0] t_sum = {1'b0, s4_context[T_LSB +: 10]} + {3'b000, s4_clearance};

// STAGE 6 ADD AND STOP TESTS
// The sums are x + floor(clearance * dx / 64) in 16 bits, so bits 15 and 14 flag a position off the map.
wire [15:0] x_sum = {2'b00, s5_context[X_LSB +: 14]} + s5_step_x;
wire [15:0] y_sum = {2'b00, s5_context[Y_LSB +: 14]} + s5_step_y;
wire        off_map = x_sum[15] | x_sum[14] | y_sum[15] | y_sum[14];
wire        stop = s5_hit | s5_past_max | off_map;
wire [1:0]  stop_reason = s5_hit ? 2'd0 : (s5_past_max ? 2'd1 : 2'd2);

// Only a granted context steps, and a denied one comes round unchanged to ask again. The position
// of a context that stops is never read again, so it takes the sums without waiting for the stop
// tests. A hit keeps its distance, and the other stops report the maximum range when the result
// leaves in stage 1, so only the done flag and the reason wait for the position sums.
always @* begin
    stage6_context = s5_context;
    if (s5_granted) begin
        stage6_context[X_LSB +: 14] = x_sum[13:0];
        stage6_context[Y_LSB +: 14] = y_sum[13:0];
        stage6_context[DONE_BIT] = stop;
        stage6_context[REASON_LSB +: 2] = stop_reason;
        if (!s5_hit)
            stage6_context[T_LSB +: 10] = s5_distance;
    end
end

// BARREL REGISTERS
always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
        s1_busy <= 1'b0;
        s2_busy <= 1'b0;
        s3_busy <= 1'b0;
        s4_busy <= 1'b0;
        s5_busy <= 1'b0;
        s6_busy <= 1'b0;
        s1_request_bank <= 4'd0;
        s2_granted <= 1'b0;
        s3_granted <= 1'b0;
        s4_granted <= 1'b0;
        s5_granted <= 1'b0;
    end else begin
        s1_busy <= stage1_busy;
        s2_busy <= s1_busy;
        s3_busy <= s2_busy;
        s4_busy <= s3_busy;
        s5_busy <= s4_busy;
        s6_busy <= s5_busy;
        s1_request_bank <= {4{stage1_request}} & (4'b0001 << stage1_bank);
        s2_granted <= granted;
        s3_granted <= s2_granted;
        s4_granted <= s3_granted;
        s5_granted <= s4_granted;
    end
end

always @(posedge lane_clk) begin
    s1_context <= stage1_context;
    s2_context <= s1_context;
    s3_context <= s2_context;
    s4_context <= s3_context;
    s5_context <= s4_context;
    s6_context <= stage6_context;
    s4_clearance <= clearance;
    s5_hit <= s4_clearance < 8'd4;
    s5_distance <= t_sum[9:0];
    s5_past_max <= t_sum >= {1'b0, max_range};
    s5_step_x <= step_x;
    s5_step_y <= step_y;
end

endmodule
