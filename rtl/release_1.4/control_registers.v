// Core registers behind the ring node, and the sequencer that starts and ends each scan.
module control_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        access_valid,
    input  wire        access_write,
    input  wire [6:0]  access_address,
    input  wire [31:0] access_write_data,
    output reg  [31:0] access_read_data,
    output reg         access_error,

    output wire        load_arm,
    output wire [1:0]  load_type,
    output wire [11:0] load_base,
    output wire [11:0] load_count,
    input  wire        load_armed,
    input  wire [11:0] load_words_left,
    input  wire        load_idle,
    input  wire        load_mismatch,
    input  wire [3:0]  load_finished,

    output reg         scan_start,
    input  wire        scan_done,
    output reg  [8:0]  particle_count,
    output reg  [9:0]  beam_count,
    output wire [15:0] beam_start,
    output wire [15:0] beam_increment,
    output reg  [9:0]  max_range
);

localparam [6:0] ADDRESS_ID = 7'h00;
localparam [6:0] ADDRESS_CONTROL = 7'h01;
localparam [6:0] ADDRESS_STATUS = 7'h02;
localparam [6:0] ADDRESS_LOAD = 7'h03;
localparam [6:0] ADDRESS_PARTICLES = 7'h04;
localparam [6:0] ADDRESS_BEAMS = 7'h05;
localparam [6:0] ADDRESS_BEAM_ANGLE = 7'h06;
localparam [6:0] ADDRESS_MAX_RANGE = 7'h07;
localparam [6:0] ADDRESS_ERROR = 7'h08;
localparam [31:0] IDENTITY = 32'h52434531;

reg  [25:0] load_setting;
reg  [31:0] beam_angle;
reg  [2:0]  error_flags;        // refused, type mismatch, start dropped
reg         start_pending;
reg         scan_running;
reg  [3:0]  loaded;             // map, ranges, poses, directions
wire        load_clk;
wire        angle_clk;

wire        write = access_valid & access_write;
wire        locked = start_pending | scan_running;
wire        start_request = access_write_data[0];

// LOAD CHECK
wire [1:0]  request_type = access_write_data[25:24];
wire [11:0] request_base = access_write_data[23:12];
wire [11:0] request_count = access_write_data[11:0];
wire [12:0] request_end = {1'b0, request_base} + {1'b0, request_count};
reg  [12:0] type_limit;

always @* begin
    case (request_type)
        2'd0: type_limit = 13'd2048;
        2'd1: type_limit = 13'd256;
        2'd2: type_limit = 13'd256;
        default: type_limit = 13'd272;
    endcase
end

wire load_refused = load_armed | locked | (request_count == 12'd0) | (request_end > type_limit);

// SETTING CHECKS
wire [8:0] request_particles = access_write_data[8:0];
wire [9:0] request_beams = access_write_data[9:0];
wire particles_refused = locked | (request_particles == 9'd0) | (request_particles > 9'd256);
wire beams_refused = locked | (request_beams == 10'd0) | (request_beams > 10'd512);

// ACCESS DECODE
reg refused;
reg writable;

always @* begin
    refused = 1'b0;
    writable = 1'b1;
    case (access_address)
        ADDRESS_ID: writable = 1'b0;
        ADDRESS_CONTROL: refused = start_request & locked;
        ADDRESS_STATUS: writable = 1'b0;
        ADDRESS_LOAD: refused = load_refused;
        ADDRESS_PARTICLES: refused = particles_refused;
        ADDRESS_BEAMS: refused = beams_refused;
        ADDRESS_BEAM_ANGLE: refused = locked;
        ADDRESS_MAX_RANGE: refused = locked;
        ADDRESS_ERROR: refused = 1'b0;
        default: writable = 1'b0;
    endcase
end

wire accepted = write & writable & ~refused;
wire refusal = write & writable & refused;
wire [31:0] status_word = {4'd0, load_words_left, 9'd0, loaded[3], loaded[2], loaded[1], loaded[0], scan_running, start_pending, load_armed};

always @* begin
    access_read_data = 32'd0;
    access_error = 1'b0;
    if (access_write) begin
        access_error = ~writable | refused;
    end else begin
        case (access_address)
            ADDRESS_ID: access_read_data = IDENTITY;
            ADDRESS_STATUS: access_read_data = status_word;
            ADDRESS_LOAD: access_read_data = {6'd0, load_setting};
            ADDRESS_PARTICLES: access_read_data = {23'd0, particle_count};
            ADDRESS_BEAMS: access_read_data = {22'd0, beam_count};
            ADDRESS_BEAM_ANGLE: access_read_data = beam_angle;
            ADDRESS_MAX_RANGE: access_read_data = {22'd0, max_range};
            ADDRESS_ERROR: access_read_data = {29'd0, error_flags};
            default: access_error = 1'b1;
        endcase
    end
end

// SETTINGS
wire write_load = accepted & (access_address == ADDRESS_LOAD);
wire write_angle = accepted & (access_address == ADDRESS_BEAM_ANGLE);

clock_gate u_load_gate (
    .clk       (clk),
    .enable    (write_load),
    .test_mode (test_mode),
    .gated_clk (load_clk)
);

always @(posedge load_clk or negedge rst_n) begin
    if (!rst_n)
        load_setting <= 26'd0;
    else
        load_setting <= access_write_data[25:0];
end

clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (write_angle),
    .test_mode (test_mode),
    .gated_clk (angle_clk)
);

always @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n)
        beam_angle <= 32'd0;
    else
        beam_angle <= access_write_data;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        particle_count <= 9'd1;
        beam_count <= 10'd1;
        max_range <= 10'd1023;
    end else if (accepted) begin
        if (access_address == ADDRESS_PARTICLES)
            particle_count <= request_particles;
        if (access_address == ADDRESS_BEAMS)
            beam_count <= request_beams;
        if (access_address == ADDRESS_MAX_RANGE)
            max_range <= access_write_data[9:0];
    end
end

assign load_arm = write_load;
assign load_type = request_type;
assign load_base = request_base;
assign load_count = request_count;
assign beam_start = beam_angle[15:0];
assign beam_increment = beam_angle[31:16];

// SCAN SEQUENCE
// A start waits until the load path has drained, then runs only if every table is loaded.
wire start_write = accepted & (access_address == ADDRESS_CONTROL) & start_request;
wire start_ready = start_pending & ~load_armed & load_idle;
wire all_loaded = &loaded;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        start_pending <= 1'b0;
        scan_running <= 1'b0;
        scan_start <= 1'b0;
        loaded <= 4'd0;
    end else begin
        scan_start <= start_ready & all_loaded;
        if (start_write)
            start_pending <= 1'b1;
        else if (start_ready)
            start_pending <= 1'b0;
        if (start_ready & all_loaded)
            scan_running <= 1'b1;
        else if (scan_done)
            scan_running <= 1'b0;
        loaded <= loaded | load_finished;
    end
end

// ERROR FLAGS
wire write_error = accepted & (access_address == ADDRESS_ERROR);
wire [2:0] error_set = {start_ready & ~all_loaded, load_mismatch, refusal};
wire [2:0] error_clear = write_error ? access_write_data[2:0] : 3'd0;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        error_flags <= 3'd0;
    else
        error_flags <= (error_flags & ~error_clear) | error_set;
end

endmodule
