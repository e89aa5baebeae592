module tpp_selector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [113:0] counts,
    input  wire [5:0]   cfg_min_hits,
    input  wire         start,
    input  wire [1:0]   evt_buffer,
    input  wire [6:0]   evt_bins,
    input  wire [15:0]  evt_number,
    output wire [4:0]   rd_center,
    input  wire [95:0]  rd_entry,
    input  wire         cand_ready,
    output reg  [127:0] cand_data,
    output reg          cand_valid,
    output reg          cand_last,
    output wire         done
);

localparam ENTRIES = 19;
localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

// bit of the pair (first, second), first < second
function integer pair;
    input integer first;
    input integer second;
    begin
        pair = first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
    end
endfunction

integer row;
integer column;
integer first;
integer second;
integer rank;

// ranking stage 1: pairwise order, qualified entries
wire [5:0] least = (cfg_min_hits == 6'd0) ? 6'd1 : cfg_min_hits;

reg [PAIRS-1:0]   higher;
reg [ENTRIES-1:0] enough;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        higher <= {PAIRS{1'b0}};
        enough <= {ENTRIES{1'b0}};
    end else begin
        for (row = 0; row < ENTRIES; row = row + 1) begin
            enough[row] <= counts[row*6 +: 6] >= least;
            for (column = row + 1; column < ENTRIES; column = column + 1)
                higher[pair(row, column)] <= counts[column*6 +: 6] > counts[row*6 +: 6];
        end
    end
end

// ranking stage 2: centers of ranks 0 to 3
// An entry is behind every entry with a higher count and every lower center
// with the same count. Ranks form a permutation, so each of ranks 0 to 3 is
// held by exactly one entry.
reg [ENTRIES*5-1:0] entry_rank;
reg [4:0]           ahead;
reg [19:0]          rank_center_next;
reg [3:0]           rank_enough_next;

always @* begin
    for (first = 0; first < ENTRIES; first = first + 1) begin
        ahead = 5'd0;
        for (second = 0; second < ENTRIES; second = second + 1) begin
            if (second < first)
                ahead = ahead + {4'd0, ~higher[pair(second, first)]};
            else if (second > first)
                ahead = ahead + {4'd0, higher[pair(first, second)]};
        end
        entry_rank[first*5 +: 5] = ahead;
    end

    rank_center_next = 20'd0;
    rank_enough_next = 4'd0;
    for (rank = 0; rank < 4; rank = rank + 1) begin
        for (first = 0; first < ENTRIES; first = first + 1) begin
            if (entry_rank[first*5 +: 5] == rank[4:0]) begin
                rank_center_next[rank*5 +: 5] = rank_center_next[rank*5 +: 5] | (first[4:0] + 5'd1);
                rank_enough_next[rank] = rank_enough_next[rank] | enough[first];
            end
        end
    end
end

reg [19:0] rank_center;
reg [3:0]  rank_enough;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        rank_center <= 20'd0;
        rank_enough <= 4'd0;
    end else begin
        rank_center <= rank_center_next;
        rank_enough <= rank_enough_next;
    end
end

// list control
// The list starts two cycles after start, when stage 2 reflects the counts
// present at start.
localparam IDLE = 2'd0;
localparam WAIT = 2'd1;
localparam SEND = 2'd2;

reg [1:0] state;
reg [1:0] send_rank;

wire [1:0]   next_rank = send_rank + 2'd1;
wire         chosen = rank_enough[send_rank];
wire         word_last = send_rank == 2'd3 || !rank_enough[next_rank];
wire         sending = state == SEND;
wire         load = !cand_valid || cand_ready;
wire [102:0] word_body = chosen ? {send_rank, rd_center, rd_entry} : 103'd0;

assign rd_center = rank_center[send_rank*5 +: 5];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        send_rank <= 2'd0;
    end else begin
        case (state)
            IDLE: begin
                if (start)
                    state <= WAIT;
            end
            WAIT: begin
                state <= SEND;
                send_rank <= 2'd0;
            end
            SEND: begin
                if (load && word_last)
                    state <= IDLE;
                if (load)
                    send_rank <= next_rank;
            end
            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// output stage, loaded straight from cand_ready
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        cand_valid <= 1'b0;
        cand_last <= 1'b0;
        cand_data <= 128'd0;
    end else if (load) begin
        cand_valid <= sending;
        if (sending) begin
            cand_last <= word_last;
            cand_data <= {evt_number, evt_bins, evt_buffer, word_body};
        end
    end
end

// done is high in the cycle of the last transfer, so no gated register is
// left to clear after the list
assign done = cand_valid & cand_ready & cand_last;

endmodule
