// Bank arbiters with same-word merging, and the address and read return paths.
module bank_crossbar #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire [4*LANES-1:0]  request_bank,     // lane l at [4l +: 4], one-hot
    input  wire [9*LANES-1:0]  request_address,
    input  wire [3*LANES-1:0]  request_offset,
    output wire [LANES-1:0]    lane_granted,

    input  wire [3:0]          write_bank,       // one-hot map word write
    input  wire [8:0]          write_address,

    output wire [3:0]          memory_enable,
    output wire [3:0]          write_enable,
    output reg  [35:0]         bank_address,

    output wire [4*LANES-1:0]  select_valid,     // bank b at [b*LANES +: LANES]
    output wire [3*LANES-1:0]  select_offset,
    input  wire [32*LANES-1:0] bank_byte,        // bank b, lane l at [8*(b*LANES+l) +: 8]
    output reg  [8*LANES-1:0]  lane_clearance
);

integer bank;
integer lane;
integer other;
integer start;
integer step;

reg [2:0]         turn_phase;
reg [LANES-1:0]   rotation;
reg [4*LANES-1:0] requests;
reg [4*LANES-1:0] priority_lane;
reg [4*LANES-1:0] winner;
reg [4*LANES-1:0] grant;
reg [LANES*LANES-1:0] same_word;
reg               blocked;
reg [8:0]         winner_address;
reg [4*LANES-1:0] stage2_grant;
reg [4*LANES-1:0] stage3_grant;
reg [3*LANES-1:0] stage2_offset;
reg [3*LANES-1:0] stage3_offset;

// PRIORITY ROTATION
// Priority moves on by one lane every six cycles, once per barrel turn, so a context that keeps
// losing reaches the top priority of its bank within LANES turns.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        turn_phase <= 3'd0;
        rotation <= {{(LANES-1){1'b0}}, 1'b1};
    end else if (turn_phase == 3'd5) begin
        turn_phase <= 3'd0;
        rotation <= {rotation[LANES-2:0], rotation[LANES-1]};
    end else begin
        turn_phase <= turn_phase + 3'd1;
    end
end

// Each bank starts its search at a different lane.
always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            requests[bank*LANES + lane] = request_bank[4*lane + bank];
            priority_lane[bank*LANES + lane] = rotation[(lane - bank % LANES + LANES) % LANES];
        end
    end
end

// ARBITRATION
always @* begin
    winner = {4*LANES{1'b0}};
    for (bank = 0; bank < 4; bank = bank + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (start = 0; start < LANES; start = start + 1) begin
                blocked = 1'b0;
                for (step = 0; step < (lane - start + LANES) % LANES; step = step + 1) begin
                    blocked = blocked | requests[bank*LANES + (start + step) % LANES];
                end
                if (priority_lane[bank*LANES + start] & ~blocked & requests[bank*LANES + lane])
                    winner[bank*LANES + lane] = 1'b1;
            end
        end
    end
end

// SAME-WORD MERGE
always @* begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        for (other = 0; other < LANES; other = other + 1) begin
            same_word[lane*LANES + other] = request_address[9*lane +: 9] == request_address[9*other +: 9];
        end
    end
end

// A map write takes the whole bank for its cycle.
always @* begin
    grant = {4*LANES{1'b0}};
    for (bank = 0; bank < 4; bank = bank + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (other = 0; other < LANES; other = other + 1) begin
                if (requests[bank*LANES + lane] & winner[bank*LANES + other] & same_word[lane*LANES + other] & ~write_bank[bank])
                    grant[bank*LANES + lane] = 1'b1;
            end
        end
    end
end

genvar index;
generate
    for (index = 0; index < LANES; index = index + 1) begin : granted
        assign lane_granted[index] = grant[index] | grant[LANES + index] | grant[2*LANES + index] | grant[3*LANES + index];
    end
endgenerate

// BANK PINS
always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
        winner_address = 9'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (winner[bank*LANES + lane])
                winner_address = winner_address | request_address[9*lane +: 9];
        end
        bank_address[9*bank +: 9] = write_bank[bank] ? write_address : winner_address;
    end
end

generate
    for (index = 0; index < 4; index = index + 1) begin : enables
        assign memory_enable[index] = write_bank[index] | (|requests[index*LANES +: LANES]);
    end
endgenerate

assign write_enable = write_bank;

// GRANT PIPELINE
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage2_grant <= {4*LANES{1'b0}};
        stage3_grant <= {4*LANES{1'b0}};
    end else begin
        stage2_grant <= grant;
        stage3_grant <= stage2_grant;
    end
end

always @(posedge clk) begin
    stage2_offset <= request_offset;
    stage3_offset <= stage2_offset;
end

assign select_valid = stage3_grant;
assign select_offset = stage3_offset;

// READ RETURN
always @* begin
    lane_clearance = {8*LANES{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            lane_clearance[8*lane +: 8] = lane_clearance[8*lane +: 8] | bank_byte[8*(bank*LANES + lane) +: 8];
        end
    end
end

endmodule
