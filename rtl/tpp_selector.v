module tpp_selector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [113:0] counts,
    input  wire [5:0]   cfg_min_hits,
    input  wire         start,
    input  wire [1:0]   evt_buffer,
    input  wire [6:0]   evt_bins,
    input  wire [15:0]  evt_number,
    output wire [18:0]  rd_select,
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

// ranking stage 2: entry of each rank 0 to 3
// An entry is behind every entry with a higher count and every lower center
// with the same count. Ranks form a permutation, so each of ranks 0 to 3 is
// held by exactly one entry. An entry below the least count gets neither a
// select nor a center, so the word of a missing candidate reads zero.
reg [ENTRIES*5-1:0] entry_rank;
reg [4:0]           ahead;
reg [4*ENTRIES-1:0] rank_select_next;
reg [19:0]          rank_center_next;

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

    rank_select_next = {4*ENTRIES{1'b0}};
    rank_center_next = 20'd0;
    for (rank = 0; rank < 4; rank = rank + 1) begin
        for (first = 0; first < ENTRIES; first = first + 1) begin
            if (entry_rank[first*5 +: 5] == rank[4:0] && enough[first]) begin
                rank_select_next[rank*ENTRIES + first] = 1'b1;
                rank_center_next[rank*5 +: 5] = rank_center_next[rank*5 +: 5] | (first[4:0] + 5'd1);
            end
        end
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

wire sending = state == SEND;
wire load = !cand_valid || cand_ready;

// ranks 1 to 3 wait in stage 2, rank 0 goes straight to the word select
// The word select always holds the entry of the next word to be loaded, so the
// read port is a plain AND-OR after a flop. It moves to the following rank on
// every load, like the output stage.
reg [3*ENTRIES-1:0] later_select;
reg [14:0]          later_center;
reg [2:0]           later_enough;
reg [ENTRIES-1:0]   word_select;
reg [4:0]           word_center;

reg [ENTRIES-1:0]   next_select;
reg [4:0]           next_center;
reg                 next_enough;

always @* begin
    case (send_rank)
        2'd0: begin
            next_select = later_select[0 +: ENTRIES];
            next_center = later_center[0 +: 5];
            next_enough = later_enough[0];
        end
        2'd1: begin
            next_select = later_select[ENTRIES +: ENTRIES];
            next_center = later_center[5 +: 5];
            next_enough = later_enough[1];
        end
        2'd2: begin
            next_select = later_select[2*ENTRIES +: ENTRIES];
            next_center = later_center[10 +: 5];
            next_enough = later_enough[2];
        end
        default: begin
            next_select = {ENTRIES{1'b0}};
            next_center = 5'd0;
            next_enough = 1'b0;
        end
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        later_select <= {3*ENTRIES{1'b0}};
        later_center <= 15'd0;
        later_enough <= 3'd0;
        word_select <= {ENTRIES{1'b0}};
        word_center <= 5'd0;
    end else if (!sending) begin
        later_select <= rank_select_next[ENTRIES +: 3*ENTRIES];
        later_center <= rank_center_next[19:5];
        later_enough[0] <= |rank_select_next[ENTRIES +: ENTRIES];
        later_enough[1] <= |rank_select_next[2*ENTRIES +: ENTRIES];
        later_enough[2] <= |rank_select_next[3*ENTRIES +: ENTRIES];
        word_select <= rank_select_next[0 +: ENTRIES];
        word_center <= rank_center_next[4:0];
    end else if (load) begin
        word_select <= next_select;
        word_center <= next_center;
    end
end

// Candidates always hold the lowest ranks, so the list ends at the first rank
// without one.
wire word_last = !next_enough;

assign rd_select = word_select;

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
                    send_rank <= send_rank + 2'd1;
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
            cand_data <= {evt_number, evt_bins, evt_buffer, send_rank, word_center, rd_entry};
        end
    end
end

// done is high in the cycle of the last transfer, so no gated register is
// left to clear after the list
assign done = cand_valid & cand_ready & cand_last;

endmodule
