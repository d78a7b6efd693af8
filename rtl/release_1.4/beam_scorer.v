// Beam scorer that merges the partition results, looks up the likelihood table and accumulates the log-weights.
module beam_scorer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         scan_start,
    input  wire [9:0]   max_range,
    input  wire [8:0]   particle_count,
    input  wire         job_issue,
    input  wire         walk_done,
    output wire         scan_done,

    input  wire [3:0]   result_valid,
    output reg  [3:0]   result_ready,
    input  wire [127:0] result_data,

    input  wire         table_write,
    input  wire [3:0]   table_group,
    input  wire [63:0]  table_data,

    output reg          weight_valid,
    input  wire         weight_ready,
    output reg  [31:0]  weight_data
);

integer step;

// RESULT BUFFERS
// Two entries per partition keep the registered ready at one result a cycle.
reg  [1:0]  buffer_count [0:3];
reg  [3:0]  buffer_write;
reg  [3:0]  buffer_read;
wire [223:0] buffer_flat;          // measured, expected, particle per entry
wire [7:0]  buffer_clk;
wire [3:0]  buffer_push = result_valid & result_ready;
wire [3:0]  buffer_valid;
reg  [3:0]  grant;
reg         found;
reg  [1:0]  candidate;
reg  [1:0]  last_grant;
reg  [1:0]  chosen;
wire [3:0]  buffer_pop = grant;

genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : result_buffer
        wire [1:0] count_next = buffer_count[part] + {1'b0, buffer_push[part]} - {1'b0, buffer_pop[part]};

        reg [27:0] stored_low;
        reg [27:0] stored_high;

        assign buffer_valid[part] = (buffer_count[part] != 2'd0);
        assign buffer_flat[56*part +: 28] = stored_low;
        assign buffer_flat[56*part+28 +: 28] = stored_high;

        clock_gate u_low_gate (
            .clk       (clk),
            .enable    (buffer_push[part] & ~buffer_write[part]),
            .test_mode (test_mode),
            .gated_clk (buffer_clk[2*part])
        );

        clock_gate u_high_gate (
            .clk       (clk),
            .enable    (buffer_push[part] & buffer_write[part]),
            .test_mode (test_mode),
            .gated_clk (buffer_clk[2*part+1])
        );

        always @(posedge buffer_clk[2*part]) begin
            stored_low <= result_data[32*part +: 28];
        end

        always @(posedge buffer_clk[2*part+1]) begin
            stored_high <= result_data[32*part +: 28];
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer_count[part] <= 2'd0;
                buffer_write[part] <= 1'b0;
                buffer_read[part] <= 1'b0;
                result_ready[part] <= 1'b0;
            end else begin
                buffer_count[part] <= count_next;
                result_ready[part] <= (count_next != 2'd2);
                if (buffer_push[part])
                    buffer_write[part] <= ~buffer_write[part];
                if (buffer_pop[part])
                    buffer_read[part] <= ~buffer_read[part];
            end
        end
    end
endgenerate

// MERGE
// One result a cycle, by rotating priority from the partition after the last one taken.
always @* begin
    grant = 4'd0;
    found = 1'b0;
    candidate = 2'd0;
    chosen = 2'd0;
    for (step = 1; step <= 4; step = step + 1) begin
        candidate = last_grant + step[1:0];
        if (!found & buffer_valid[candidate]) begin
            grant[candidate] = 1'b1;
            chosen = candidate;
            found = 1'b1;
        end
    end
end

wire [27:0] merged = buffer_flat[28*{chosen, buffer_read[chosen]} +: 28];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        last_grant <= 2'd3;
    else if (found)
        last_grant <= chosen;
end

// STAGE 1: INDEX AND WEIGHT READ
reg        index_valid;
reg  [7:0] index_particle;
reg  [9:0] index_measured;
reg  [9:0] index_expected;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        index_valid <= 1'b0;
    else
        index_valid <= found;
end

always @(posedge clk) begin
    index_particle <= merged[7:0];
    index_expected <= merged[17:8];
    index_measured <= merged[27:18];
end

// A measured range of 0 is a dropout: the beam is traced and counted, but adds 0 to its log-weight.
wire        dropout = (index_measured == 10'd0);

// Index 63 for a reading at or past the maximum range, else the clamped quarter-cell error plus 31.
wire [10:0] difference = {1'b0, index_measured} - {1'b0, index_expected};
wire [8:0]  quotient = difference[10:2];
wire        beyond = (index_measured >= max_range);
wire        over = ~quotient[8] & (quotient[7:5] != 3'd0);
wire        under = quotient[8] & ((quotient[7:5] != 3'b111) | (quotient[4:0] == 5'd0));
reg  [5:0]  index;

always @* begin
    if (beyond)
        index = 6'd63;
    else if (over)
        index = 6'd62;
    else if (under)
        index = 6'd0;
    else
        index = quotient[5:0] + 6'd31;
end

// STAGE 2: TABLE LOOKUP
reg         table_valid;
reg  [7:0]  table_particle;
reg  [5:0]  table_index;
reg         table_dropout;
wire [1023:0] table_bits;
wire [255:0] hit_seen;
wire [15:0] table_clk;

generate
    for (part = 0; part < 16; part = part + 1) begin : table_group_register
        localparam [3:0] GROUP = part;

        reg [63:0] stored;

        clock_gate u_table_gate (
            .clk       (clk),
            .enable    (table_write & (table_group == GROUP)),
            .test_mode (test_mode),
            .gated_clk (table_clk[part])
        );

        always @(posedge table_clk[part] or negedge rst_n) begin
            if (!rst_n)
                stored <= 64'd0;
            else
                stored <= table_data;
        end

        assign table_bits[64*part +: 64] = stored;
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        table_valid <= 1'b0;
    else
        table_valid <= index_valid;
end

always @(posedge clk) begin
    table_particle <= index_particle;
    table_index <= index;
    table_dropout <= dropout;
end

// STAGE 3: FORWARD AND ADD
reg         add_valid;
reg  [7:0]  add_particle;
reg  [15:0] add_entry;
reg         add_seen;
reg         match_write;
reg         match_retire;
reg         match_older;
reg  [31:0] read_capture;
reg         write_valid;
reg  [7:0]  write_particle;
reg  [31:0] write_sum;
reg         retire_valid;
reg  [7:0]  retire_particle;
reg  [31:0] retire_sum;
reg  [31:0] older_sum;
reg  [31:0] base;
wire        read_clk;
wire [31:0] read_data;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        add_valid <= 1'b0;
    else
        add_valid <= table_valid;
end

// The forward matches are found a cycle early against the stages that will hold the older
// updates when this result adds.
always @(posedge clk) begin
    add_particle <= table_particle;
    add_entry <= table_dropout ? 16'd0 : table_bits[16*table_index +: 16];
    add_seen <= hit_seen[table_particle];
    match_write <= add_valid & (add_particle == table_particle);
    match_retire <= write_valid & (write_particle == table_particle);
    match_older <= retire_valid & (retire_particle == table_particle);
end

clock_gate u_read_gate (
    .clk       (clk),
    .enable    (table_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
);

always @(posedge read_clk) begin
    read_capture <= read_data;
end

// STAGE 4: WRITE, AND THE TWO RETIRED WRITES
// The SRAM read of a result misses every update still in this pipeline and the write that lands
// on its own read edge. Those come from the write stage and the two retired registers, youngest
// first, and the read data is used only when none of them matches.
always @* begin
    if (match_write)
        base = write_sum;
    else if (match_retire)
        base = retire_sum;
    else if (match_older)
        base = older_sum;
    else if (add_seen)
        base = read_capture;
    else
        base = 32'd0;
end

wire [31:0] sum = base + {{16{add_entry[15]}}, add_entry};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_valid <= 1'b0;
        retire_valid <= 1'b0;
    end else begin
        write_valid <= add_valid;
        retire_valid <= write_valid;
    end
end

always @(posedge clk) begin
    write_particle <= add_particle;
    write_sum <= sum;
    retire_particle <= write_particle;
    retire_sum <= write_sum;
    older_sum <= retire_sum;
end

// FIRST-HIT FLAGS
// Sixteen flags share a clock gate, which opens for a scan start or a result of one of their particles.
// A scan of 64 particles then leaves twelve of the groups unclocked.
wire [15:0] seen_clk;

generate
    for (part = 0; part < 16; part = part + 1) begin : seen_group_register
        localparam [3:0] GROUP = part;

        reg [15:0] flags;

        clock_gate u_seen_gate (
            .clk       (clk),
            .enable    (scan_start | (add_valid & (add_particle[7:4] == GROUP))),
            .test_mode (test_mode),
            .gated_clk (seen_clk[part])
        );

        always @(posedge seen_clk[part] or negedge rst_n) begin
            if (!rst_n)
                flags <= 16'd0;
            else if (scan_start)
                flags <= 16'd0;
            else
                flags[add_particle[3:0]] <= 1'b1;
        end

        assign hit_seen[16*part +: 16] = flags;
    end
endgenerate

// SCAN PROGRESS
// Streaming starts once every issued job is merged and the last write has left the pipeline.
reg  [17:0] outstanding;
reg         scoring;
reg         streaming;
wire        pipeline_empty = ~index_valid & ~table_valid & ~add_valid & ~write_valid;
wire        scored = scoring & walk_done & (outstanding == 18'd0) & pipeline_empty;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        outstanding <= 18'd0;
    else
        outstanding <= outstanding + {17'd0, job_issue} - {17'd0, found};
end

// WEIGHT STREAM
// Reads run up to three words ahead of the port register, so the stream keeps one word a cycle.
reg  [8:0]  read_index;
reg  [8:0]  sent_index;
reg  [1:0]  stream_reserved;
reg         stream_pending;
reg  [1:0]  fifo_count;
reg  [1:0]  fifo_write;
reg  [1:0]  fifo_read;
wire [95:0] fifo_flat;
wire [2:0]  fifo_clk;

wire stream_read = streaming & (read_index != particle_count) & (stream_reserved != 2'd3);
wire fifo_valid = (fifo_count != 2'd0);
wire out_load = fifo_valid & (~weight_valid | weight_ready);
wire out_last = weight_valid & weight_ready & ({1'b0, sent_index} + 10'd1 == {1'b0, particle_count});

assign scan_done = out_last;

generate
    for (part = 0; part < 3; part = part + 1) begin : weight_fifo
        localparam [1:0] POSITION = part;

        reg [31:0] stored;

        clock_gate u_fifo_gate (
            .clk       (clk),
            .enable    (stream_pending & (fifo_write == POSITION)),
            .test_mode (test_mode),
            .gated_clk (fifo_clk[part])
        );

        always @(posedge fifo_clk[part]) begin
            stored <= read_data;
        end

        assign fifo_flat[32*part +: 32] = stored;
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        scoring <= 1'b0;
        streaming <= 1'b0;
        read_index <= 9'd0;
        sent_index <= 9'd0;
        stream_reserved <= 2'd0;
        stream_pending <= 1'b0;
        fifo_count <= 2'd0;
        fifo_write <= 2'd0;
        fifo_read <= 2'd0;
        weight_valid <= 1'b0;
    end else begin
        if (scan_start)
            scoring <= 1'b1;
        else if (scored)
            scoring <= 1'b0;
        if (scored)
            streaming <= 1'b1;
        else if (out_last)
            streaming <= 1'b0;
        if (scan_start)
            read_index <= 9'd0;
        else if (stream_read)
            read_index <= read_index + 9'd1;
        if (scan_start)
            sent_index <= 9'd0;
        else if (weight_valid & weight_ready)
            sent_index <= sent_index + 9'd1;
        stream_reserved <= stream_reserved + {1'b0, stream_read} - {1'b0, out_load};
        stream_pending <= stream_read;
        fifo_count <= fifo_count + {1'b0, stream_pending} - {1'b0, out_load};
        if (stream_pending)
            fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
        if (out_load)
            fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
        weight_valid <= out_load | (weight_valid & ~weight_ready);
    end
end

reg [31:0] fifo_head;

always @* begin
    case (fifo_read)
        2'd1: fifo_head = fifo_flat[63:32];
        2'd2: fifo_head = fifo_flat[95:64];
        default: fifo_head = fifo_flat[31:0];
    endcase
end

always @(posedge clk) begin
    if (out_load)
        weight_data <= fifo_head;
end

// LOG-WEIGHT MEMORY
sram_2p_256x32 u_weights (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_particle),
    .write_data    (write_sum),
    .read_enable   (stream_read | index_valid),
    .read_address  (stream_read ? read_index[7:0] : index_particle),
    .read_data     (read_data)
);

endmodule
