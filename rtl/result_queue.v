// Result slots per lane, a shared four-entry queue and the result port register.
module result_queue #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,

    input  wire [LANES-1:0]   push,
    input  wire [30*LANES-1:0] push_word,
    output wire [LANES-1:0]   slot_full,

    output reg                result_valid,
    input  wire               result_ready,
    output wire [31:0]        result_data
);

localparam DEPTH = 4;

integer lane;
integer start;
integer step;

wire [LANES-1:0] slot_clk;
wire [DEPTH-1:0] entry_clk;
wire             port_clk;
reg  [LANES-1:0] slot_valid;
wire [30*LANES-1:0] slot_words;
reg  [LANES-1:0] slot_priority;
reg  [LANES-1:0] slot_take;
reg              blocked;
reg  [29:0]      taken_word;
wire [30*DEPTH-1:0] queue_words;
reg  [2:0]       queue_count;
reg  [1:0]       write_pointer;
reg  [1:0]       read_pointer;
reg  [29:0]      port_word;

// LANE SLOTS
wire [LANES-1:0] slot_load = push & ~slot_valid;

genvar index;
generate
    for (index = 0; index < LANES; index = index + 1) begin : slot
        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (slot_load[index]),
            .test_mode (test_mode),
            .gated_clk (slot_clk[index])
        );

        reg [29:0] stored_word;

        always @(posedge slot_clk[index]) begin
            stored_word <= push_word[30*index +: 30];
        end

        assign slot_words[30*index +: 30] = stored_word;
    end
endgenerate

assign slot_full = slot_valid;

// SLOT TO QUEUE
// Round robin over the full slots, one result a cycle while the queue has room.
wire queue_room = queue_count != 3'd4;

always @* begin
    slot_take = {LANES{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        for (start = 0; start < LANES; start = start + 1) begin
            blocked = 1'b0;
            for (step = 0; step < (lane - start + LANES) % LANES; step = step + 1) begin
                blocked = blocked | slot_valid[(start + step) % LANES];
            end
            if (slot_priority[start] & ~blocked & slot_valid[lane] & queue_room)
                slot_take[lane] = 1'b1;
        end
    end
end

always @* begin
    taken_word = 30'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (slot_take[lane])
            taken_word = taken_word | slot_words[30*lane +: 30];
    end
end

wire queue_push = |slot_take;

// QUEUE
generate
    for (index = 0; index < DEPTH; index = index + 1) begin : queue_entry
        localparam [1:0] POSITION = index;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (queue_push & (write_pointer == POSITION)),
            .test_mode (test_mode),
            .gated_clk (entry_clk[index])
        );

        reg [29:0] stored_word;

        always @(posedge entry_clk[index]) begin
            stored_word <= taken_word;
        end

        assign queue_words[30*index +: 30] = stored_word;
    end
endgenerate

// PORT REGISTER
wire port_load = (queue_count != 3'd0) & (~result_valid | result_ready);

clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .test_mode (test_mode),
    .gated_clk (port_clk)
);

always @(posedge port_clk) begin
    port_word <= queue_words[30*read_pointer +: 30];
end

assign result_data = {2'b00, port_word};

// CONTROL
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        slot_valid <= {LANES{1'b0}};
        slot_priority <= {{(LANES-1){1'b0}}, 1'b1};
        queue_count <= 3'd0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        result_valid <= 1'b0;
    end else begin
        slot_valid <= (slot_valid & ~slot_take) | slot_load;
        if (queue_push)
            slot_priority <= {slot_take[LANES-2:0], slot_take[LANES-1]};
        queue_count <= queue_count + {2'b00, queue_push} - {2'b00, port_load};
        if (queue_push)
            write_pointer <= write_pointer + 2'd1;
        if (port_load)
            read_pointer <= read_pointer + 2'd1;
        result_valid <= port_load | (result_valid & ~result_ready);
    end
end

endmodule
