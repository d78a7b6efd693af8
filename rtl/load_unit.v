// Armed loader for the map, ranges, poses and tables, with the map-write broadcast to the partitions.
module load_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        load_valid,
    output reg         load_ready,
    input  wire [1:0]  load_type,
    input  wire [63:0] load_data,

    input  wire        arm,
    input  wire [1:0]  arm_type,
    input  wire [11:0] arm_base,
    input  wire [11:0] arm_count,
    output reg         armed,
    output reg  [11:0] words_left,
    output wire        idle,
    output wire        mismatch,
    output wire [3:0]  finished,

    input  wire        setting_send,
    input  wire [9:0]  max_range,

    output reg  [3:0]  map_write_valid,
    input  wire [3:0]  map_write_ready,
    output reg  [75:0] map_write_data,

    output wire        range_write,
    output wire        pose_write,
    output wire        direction_write,
    output wire [7:0]  spine_address,
    output wire [47:0] spine_data,

    output wire        table_write,
    output wire [3:0]  table_group,
    output wire [63:0] table_data
);

localparam [1:0] TYPE_MAP = 2'd0;
localparam [1:0] TYPE_RANGES = 2'd1;
localparam [1:0] TYPE_POSES = 2'd2;
localparam [1:0] TYPE_TABLES = 2'd3;

reg  [1:0]  armed_type;
reg  [11:0] next_address;
reg  [1:0]  queue_count;
reg         write_pointer;
reg         read_pointer;
reg  [1:0]  queue_type;
wire [157:0] queue_flat;        // type, last, address, data per entry
wire [1:0]  entry_clk;
wire        map_clk;

// PORT
// Words of another type are taken and dropped without being counted.
wire        transfer = load_valid & load_ready;
wire        match = (load_type == armed_type);
wire        counted = transfer & match;
wire        last = (words_left == 12'd1);
wire        armed_next = (armed & ~(counted & last)) | arm;
wire [1:0]  armed_type_next = arm ? arm_type : armed_type;

assign mismatch = transfer & ~match;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        armed <= 1'b0;
        armed_type <= TYPE_MAP;
        words_left <= 12'd0;
        next_address <= 12'd0;
    end else begin
        armed <= armed_next;
        armed_type <= armed_type_next;
        if (arm) begin
            words_left <= arm_count;
            next_address <= arm_base;
        end else if (counted) begin
            words_left <= words_left - 12'd1;
            next_address <= next_address + 12'd1;
        end
    end
end

// QUEUE
// Two entries let the registered ready run at one word a cycle. A new load waits until the
// words of an earlier load of another type have left.
wire [78:0] head = read_pointer ? queue_flat[157:79] : queue_flat[78:0];
wire [1:0]  head_type = head[78:77];
wire        head_last = head[76];
wire [11:0] head_address = head[75:64];
wire [63:0] head_data = head[63:0];
wire        head_valid = (queue_count != 2'd0);
wire        broadcast_free = ((map_write_valid & ~map_write_ready) == 4'd0);
wire        pop = head_valid & ((head_type != TYPE_MAP) | broadcast_free);
wire        push = counted;
wire [1:0]  count_next = queue_count + {1'b0, push} - {1'b0, pop};
wire        same_type = (count_next == 2'd0) | (queue_type == armed_type_next);

genvar entry;
generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : queue_slot
        localparam [0:0] POSITION = entry;

        reg [78:0] stored;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (push & (write_pointer == POSITION)),
            .test_mode (test_mode),
            .gated_clk (entry_clk[entry])
        );

        always @(posedge entry_clk[entry]) begin
            stored <= {armed_type, last, next_address, load_data};
        end

        assign queue_flat[79*entry +: 79] = stored;
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        load_ready <= 1'b0;
        queue_count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        queue_type <= TYPE_MAP;
    end else begin
        load_ready <= armed_next & (count_next != 2'd2) & same_type;
        queue_count <= count_next;
        if (push) begin
            write_pointer <= ~write_pointer;
            queue_type <= armed_type;
        end
        if (pop)
            read_pointer <= ~read_pointer;
    end
end

// SPINE AND TABLE WRITES
// Types 1 to 3 leave the queue in the cycle after their transfer.
wire head_direction = (head_address[11:8] == 4'd0);

assign range_write = head_valid & (head_type == TYPE_RANGES);
assign pose_write = head_valid & (head_type == TYPE_POSES);
assign direction_write = head_valid & (head_type == TYPE_TABLES) & head_direction;
assign spine_address = head_address[7:0];
assign spine_data = head_data[47:0];
assign table_write = head_valid & (head_type == TYPE_TABLES) & ~head_direction;
assign table_group = head_address[3:0];
assign table_data = head_data;

// LOADED FLAGS
reg  directions_written;
wire finished_tables = pop & head_last & (head_type == TYPE_TABLES);

assign finished[0] = pop & head_last & (head_type == TYPE_MAP);
assign finished[1] = pop & head_last & (head_type == TYPE_RANGES);
assign finished[2] = pop & head_last & (head_type == TYPE_POSES);
assign finished[3] = finished_tables & (head_direction | directions_written);

// A table load sets the directions flag if any of its words went to the direction table.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        directions_written <= 1'b0;
    else if (finished_tables)
        directions_written <= 1'b0;
    else if (direction_write)
        directions_written <= 1'b1;
end

// MAP BROADCAST
// Each partition drops its own valid when it takes the word, and the next word waits for all four.
wire map_load = (pop & (head_type == TYPE_MAP)) | setting_send;
wire [75:0] setting_word = {1'b1, 11'd0, 54'd0, max_range};
wire [75:0] map_word = {1'b0, head_address[10:0], head_data};

clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_load),
    .test_mode (test_mode),
    .gated_clk (map_clk)
);

always @(posedge map_clk) begin
    map_write_data <= setting_send ? setting_word : map_word;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        map_write_valid <= 4'd0;
    else if (map_load)
        map_write_valid <= 4'b1111;
    else
        map_write_valid <= map_write_valid & ~map_write_ready;
end

assign idle = ~head_valid & (map_write_valid == 4'd0);

endmodule
