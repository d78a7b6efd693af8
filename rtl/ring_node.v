// Register ring node with a ten-cycle frame delay, answer splicing and a handshake into the core.
module ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        test_mode,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    output wire        access_valid,
    output wire        access_write,
    output wire [6:0]  access_address,
    output wire [31:0] access_write_data,
    input  wire [31:0] access_read_data,
    input  wire        access_error
);

localparam [7:0] NODE_ADDRESS = 8'h21;
localparam [7:0] STATUS_DONE = 8'h01;
localparam [7:0] STATUS_ERROR = 8'h02;

// RING DOMAIN
reg         listening;
reg  [9:0]  line_frame;          // bit k holds stage k + 1
reg  [79:0] line_data;
reg  [2:0]  in_count;
reg         addressed;
reg  [7:0]  command;
reg  [31:0] frame_data;
reg  [9:2]  answer_tag;          // bit k marks an answer byte in stage k
reg  [2:0]  out_count;
reg  [7:0]  out_byte;
reg         request_pending;
reg         request_write;
reg  [6:0]  request_address;
reg  [31:0] request_data;
reg         answer_ready;
reg         answer_error;
reg         answer_refused;
reg  [31:0] answer_data;
reg         commit_done;
reg         commit_read;
wire        core_active;
wire        acknowledge_seen;
wire        request_clk;
wire        answer_clk;

// CORE DOMAIN
wire        request_seen;
wire        ring_active;
wire        response_clk;
reg         acknowledge;
reg         armed;
reg  [31:0] response_data;
reg         response_error;

// INPUT STAGE
// After a ring reset the input stays idle until the frame line has been seen low, so the
// rest of a frame cut by the reset is neither parsed nor forwarded.
wire       in_valid = ring_in_frame & listening;
wire [7:0] in_byte = in_valid ? ring_in_data : 8'd0;

// FRAME PARSE
wire       head_frame = line_frame[0];
wire [7:0] head_byte = line_data[7:0];
wire       detect = head_frame & addressed & (in_count == 3'd6);
wire       busy = request_pending | acknowledge_seen;
wire       refuse = ~core_active | busy;
wire       issue = detect & ~refuse;

always @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
        listening <= 1'b0;
        line_frame <= 10'd0;
        line_data <= 80'd0;
        in_count <= 3'd0;
        addressed <= 1'b0;
        command <= 8'd0;
        frame_data <= 32'd0;
    end else begin
        listening <= listening | ~ring_in_frame;
        line_frame <= {line_frame[8:0], in_valid};
        line_data <= {out_byte, line_data[63:0], in_byte};
        if (!head_frame)
            in_count <= 3'd0;
        else if (in_count != 3'd7)
            in_count <= in_count + 3'd1;
        if (head_frame & (in_count == 3'd0))
            addressed <= (head_byte == NODE_ADDRESS);
        if (head_frame & (in_count == 3'd1))
            command <= head_byte;
        if (head_frame & (in_count == 3'd2))
            frame_data[7:0] <= head_byte;
        if (head_frame & (in_count == 3'd3))
            frame_data[15:8] <= head_byte;
        if (head_frame & (in_count == 3'd4))
            frame_data[23:16] <= head_byte;
        if (head_frame & (in_count == 3'd5))
            frame_data[31:24] <= head_byte;
    end
end

// REQUEST TO THE CORE
clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gated_clk (request_clk)
);

always @(posedge request_clk) begin
    request_write <= command[7];
    request_address <= command[6:0];
    request_data <= frame_data;
end

// An outstanding request is dropped with an error as soon as the core is seen in reset. The
// core side ignores a request that is still high when it leaves reset, so it is never replayed.
always @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
        request_pending <= 1'b0;
        answer_ready <= 1'b0;
        answer_error <= 1'b0;
        answer_refused <= 1'b0;
    end else if (issue) begin
        request_pending <= 1'b1;
        answer_ready <= 1'b0;
        answer_error <= 1'b0;
        answer_refused <= 1'b0;
    end else begin
        if (detect)
            answer_refused <= 1'b1;
        if (request_pending & ~core_active) begin
            request_pending <= 1'b0;
            answer_ready <= 1'b1;
            answer_error <= 1'b1;
        end else if (request_pending & acknowledge_seen) begin
            request_pending <= 1'b0;
            answer_ready <= 1'b1;
            answer_error <= response_error;
        end
    end
end

wire response_now = request_pending & acknowledge_seen & core_active;

clock_gate u_answer_gate (
    .clk       (ring_clk),
    .enable    (response_now),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
);

always @(posedge answer_clk) begin
    answer_data <= response_data;
end

// ANSWER SPLICE
// The answer is decided when byte 2 reaches the output. A response arriving in that very
// cycle is taken straight from the core's held response.
wire        tail_frame = line_frame[8];
wire [7:0]  tail_byte = line_data[71:64];
wire        tail_answer = tail_frame & answer_tag[9];
wire        done_now = ~answer_refused & ((answer_ready & ~answer_error) | (response_now & ~response_error));
wire [7:0]  reply_first = answer_ready ? answer_data[7:0] : response_data[7:0];

always @* begin
    out_byte = tail_byte;
    if (tail_answer) begin
        case (out_count)
            3'd2: begin
                if (done_now & ~request_write)
                    out_byte = reply_first;
            end
            3'd3: begin
                if (commit_done & commit_read)
                    out_byte = answer_data[15:8];
            end
            3'd4: begin
                if (commit_done & commit_read)
                    out_byte = answer_data[23:16];
            end
            3'd5: begin
                if (commit_done & commit_read)
                    out_byte = answer_data[31:24];
            end
            3'd6: begin
                out_byte = commit_done ? STATUS_DONE : STATUS_ERROR;
            end
            default: begin
                out_byte = tail_byte;
            end
        endcase
    end
end

always @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
        answer_tag <= 8'd0;
        out_count <= 3'd0;
        commit_done <= 1'b0;
        commit_read <= 1'b0;
    end else begin
        answer_tag[2] <= detect;
        answer_tag[6:3] <= answer_tag[5:2] | {4{detect}};
        answer_tag[9:7] <= answer_tag[8:6];
        if (!tail_frame)
            out_count <= 3'd0;
        else if (out_count != 3'd7)
            out_count <= out_count + 3'd1;
        if (tail_answer & (out_count == 3'd2)) begin
            commit_done <= done_now;
            commit_read <= ~request_write;
        end
    end
end

assign ring_out_data = line_data[79:72];
assign ring_out_frame = line_frame[9];

// CROSSINGS
sync_cell u_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (core_reset_n),
    .q     (core_active)
);

sync_cell u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
);

sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (request_pending),
    .q     (request_seen)
);

sync_cell u_ring_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (ring_reset_n),
    .q     (ring_active)
);

// CORE SIDE
// Armed is set only after the request line has been seen low, which covers a request left
// high across a core reset or a ring reset.
assign access_valid = ring_active & armed & request_seen & ~acknowledge;
assign access_write = request_write;
assign access_address = request_address;
assign access_write_data = request_data;

always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
        acknowledge <= 1'b0;
        armed <= 1'b0;
    end else if (!ring_active) begin
        acknowledge <= 1'b0;
        armed <= 1'b0;
    end else if (access_valid) begin
        acknowledge <= 1'b1;
        armed <= 1'b0;
    end else if (!request_seen) begin
        acknowledge <= 1'b0;
        armed <= 1'b1;
    end
end

clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access_valid),
    .test_mode (test_mode),
    .gated_clk (response_clk)
);

always @(posedge response_clk) begin
    response_data <= access_read_data;
    response_error <= access_error;
end

endmodule
