module tpp_hit_lane #(
    parameter PARITY = 0,
    parameter SLOTS = 1
) (
    input  wire                 clk,
    input  wire                 gclk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [SLOTS-1:0]     hit_valid,
    input  wire [SLOTS*5-1:0]   hit_center,
    input  wire [SLOTS*12-1:0]  hit_left,
    input  wire [SLOTS*12-1:0]  hit_mid,
    input  wire [SLOTS*12-1:0]  hit_right,
    input  wire [8:0]           hit_tag,
    input  wire [5:0]           cfg_fit_start,
    input  wire [4:0]           cfg_fit_len_m1,
    input  wire [5:0]           cfg_q0_first,
    input  wire [5:0]           cfg_q0_last,
    input  wire [5:0]           cfg_q1_first,
    input  wire [5:0]           cfg_q1_last,
    input  wire                 acc_enable,
    input  wire [1:0]           acc_event,
    output wire [2*PARITY+17:0] rf_rd_select,
    input  wire [95:0]          rf_rd_entry,
    output wire [PARITY+8:0]    rf_wr_select,
    output wire [95:0]          rf_wr_entry,
    input  wire                 tbl_men,
    input  wire                 tbl_wen,
    input  wire [7:0]           tbl_addr,
    input  wire [15:0]          tbl_wdata,
    input  wire                 bist_en,
    input  wire                 bist_men,
    input  wire                 bist_wen,
    input  wire                 bist_ren,
    input  wire [7:0]           bist_addr,
    input  wire [15:0]          bist_din,
    input  wire [15:0]          bist_bm,
    output wire [15:0]          pos_rdata,
    output wire                 tag_active
);

localparam DEPTH = 5;
localparam HIT_BITS = 48;
localparam [0:0] PARITY_BIT = PARITY;

// bank slot s holds center 2s + 2 (even) or 2s + 1 (odd)
localparam ENTRIES = PARITY + 9;
localparam FIRST = 1 - PARITY;

genvar slot;
genvar index;

// arriving hits
// Hits outside an event and hits of the other parity are dropped here, because
// they can never update this lane's bank.
wire [SLOTS-1:0]          slot_valid;
wire [SLOTS*HIT_BITS-1:0] slot_hit;

generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
        assign slot_valid[slot] = hit_valid[slot] & hit_tag[8] & (hit_center[slot*5] == PARITY_BIT);
        assign slot_hit[slot*HIT_BITS +: HIT_BITS] = {hit_tag[7:0],
                                                      hit_right[slot*12 +: 12],
                                                      hit_mid[slot*12 +: 12],
                                                      hit_left[slot*12 +: 12],
                                                      hit_center[slot*5+1 +: 4]};
    end
endgenerate

wire [HIT_BITS-1:0] arrival_first;
wire [HIT_BITS-1:0] arrival_second;
wire [1:0]          arrival_count;

generate
    if (SLOTS == 1) begin : g_one_slot
        assign arrival_first = slot_hit;
        assign arrival_second = slot_hit;
        assign arrival_count = {1'b0, slot_valid};
    end else begin : g_two_slots
        assign arrival_first = slot_valid[0] ? slot_hit[0 +: HIT_BITS] : slot_hit[HIT_BITS +: HIT_BITS];
        assign arrival_second = slot_hit[HIT_BITS +: HIT_BITS];
        assign arrival_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
    end
endgenerate

// hit queue
// An arriving hit bypasses an empty queue and goes straight to the difference
// stage, so the queue adds no latency with two filter lanes.
reg  [2:0]                queue_count;
reg                       queue_filled;
wire [DEPTH*HIT_BITS-1:0] queue_hit;
wire [3:0]                waiting = {1'b0, queue_count} + {2'b00, arrival_count};
wire                      head_valid = waiting != 4'd0;
wire [HIT_BITS-1:0]       head_hit = queue_filled ? queue_hit[0 +: HIT_BITS] : arrival_first;

generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_queue
        localparam [2:0] HERE = index;
        localparam [2:0] NEXT = index + 1;
        reg  [HIT_BITS-1:0] hit;
        wire [HIT_BITS-1:0] behind;

        if (index == DEPTH - 1) begin : g_last
            assign behind = hit;
        end else begin : g_inner
            assign behind = queue_hit[(index+1)*HIT_BITS +: HIT_BITS];
        end

        assign queue_hit[index*HIT_BITS +: HIT_BITS] = hit;

        always @(posedge gclk or negedge rst_n) begin
            if (!rst_n)
                hit <= {HIT_BITS{1'b0}};
            else if (queue_count > NEXT)
                hit <= behind;
            else if (queue_count == NEXT)
                hit <= arrival_first;
            else if (SLOTS > 1 && queue_count == HERE)
                hit <= arrival_second;
        end
    end
endgenerate

// queue_filled is queue_count != 0 in a flop of its own, for the head
// multiplexer
always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        queue_count <= 3'd0;
        queue_filled <= 1'b0;
    end else if (head_valid) begin
        queue_count <= waiting[2:0] - 3'd1;
        queue_filled <= waiting[2:0] != 3'd1;
    end
end

// differences and charge
wire [3:0]  head_center = head_hit[3:0];
wire [11:0] head_left = head_hit[15:4];
wire [11:0] head_mid = head_hit[27:16];
wire [11:0] head_right = head_hit[39:28];
wire [7:0]  head_tag = head_hit[47:40];

wire [12:0] right_minus_left = {1'b0, head_right} - {1'b0, head_left};
wire [11:0] left_minus_right = head_left - head_right;
// verilator lint_off UNUSEDSIGNAL
wire [13:0] charge_sum = {2'b00, head_left} + {2'b00, head_mid} + {2'b00, head_right};
// verilator lint_on UNUSEDSIGNAL

reg         diff_valid;
reg         diff_negative;
reg  [11:0] diff_magnitude;
reg  [11:0] diff_mid;
reg  [11:0] diff_charge;
reg  [3:0]  diff_center;
reg  [7:0]  diff_tag;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        diff_valid <= 1'b0;
        diff_negative <= 1'b0;
        diff_magnitude <= 12'd0;
        diff_mid <= 12'd0;
        diff_charge <= 12'd0;
        diff_center <= 4'd0;
        diff_tag <= 8'd0;
    end else begin
        diff_valid <= head_valid;
        diff_negative <= right_minus_left[12];
        diff_magnitude <= right_minus_left[12] ? left_minus_right : right_minus_left[11:0];
        diff_mid <= head_mid;
        diff_charge <= charge_sum[13:2];
        diff_center <= head_center;
        diff_tag <= head_tag;
    end
end

// quotient
wire        quotient_valid;
wire [7:0]  lookup_address;
wire [11:0] quotient_charge;
wire [3:0]  quotient_center;
wire [7:0]  quotient_tag;
wire        divider_busy;

tpp_divider #(
    .PASS_WIDTH (24)
) u_divider (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (diff_valid),
    .in_negative  (diff_negative),
    .in_dividend  (diff_magnitude),
    .in_divisor   (diff_mid),
    .in_pass      ({diff_charge, diff_center, diff_tag}),
    .out_valid    (quotient_valid),
    .out_index    (lookup_address),
    .out_pass     ({quotient_charge, quotient_center, quotient_tag}),
    .busy         (divider_busy)
);

// position table
// Table accesses are refused while a hit of an event is in the lane, so they
// never meet a lookup. The registered lookup valid therefore picks the address
// and the table enable stays out of the address path.
tpp_sram_256x16 u_pos (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (tbl_men | quotient_valid),
    .wen       (tbl_wen & ~quotient_valid),
    .ren       (quotient_valid | ~tbl_wen),
    .addr      (quotient_valid ? lookup_address : tbl_addr),
    .din       (tbl_wdata),
    .rdata     (pos_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
);

// windows
wire [5:0] time_bin = quotient_tag[5:0];
wire [6:0] fit_offset = {1'b0, time_bin} - {1'b0, cfg_fit_start};
wire       in_fit = !fit_offset[6] && fit_offset[5:0] <= {1'b0, cfg_fit_len_m1};
wire       in_q0 = time_bin >= cfg_q0_first && time_bin <= cfg_q0_last;
wire       in_q1 = time_bin >= cfg_q1_first && time_bin <= cfg_q1_last;

reg         access_valid;
reg  [3:0]  access_center;
reg  [1:0]  access_event;
reg  [11:0] access_charge;
reg         access_in_fit;
reg         access_in_q0;
reg         access_in_q1;
reg  [4:0]  access_offset;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        access_valid <= 1'b0;
        access_center <= 4'd0;
        access_event <= 2'd0;
        access_charge <= 12'd0;
        access_in_fit <= 1'b0;
        access_in_q0 <= 1'b0;
        access_in_q1 <= 1'b0;
        access_offset <= 5'd0;
    end else begin
        access_valid <= quotient_valid;
        access_center <= quotient_center;
        access_event <= quotient_tag[7:6];
        access_charge <= quotient_charge;
        access_in_fit <= in_fit;
        access_in_q0 <= in_q0;
        access_in_q1 <= in_q1;
        access_offset <= in_fit ? fit_offset[4:0] : 5'd0;
    end
end

reg         word_valid;
reg  [3:0]  word_center;
reg  [1:0]  word_event;
reg  [11:0] word_charge;
reg         word_in_fit;
reg         word_in_q0;
reg         word_in_q1;
reg  [4:0]  word_offset;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        word_valid <= 1'b0;
        word_center <= 4'd0;
        word_event <= 2'd0;
        word_charge <= 12'd0;
        word_in_fit <= 1'b0;
        word_in_q0 <= 1'b0;
        word_in_q1 <= 1'b0;
        word_offset <= 5'd0;
    end else begin
        word_valid <= access_valid;
        word_center <= access_center;
        word_event <= access_event;
        word_charge <= access_charge;
        word_in_fit <= access_in_fit;
        word_in_q0 <= access_in_q0;
        word_in_q1 <= access_in_q1;
        word_offset <= access_offset;
    end
end

// fit terms, pos_rdata holds the position word of this hit
// The offset is already zero outside the fit window, so only the terms in y
// alone need a mask, applied after the product.
wire signed [5:0]  position = pos_rdata[5:0];
wire signed [5:0]  offset = {1'b0, word_offset};
wire signed [10:0] product_xy = offset * position;
wire signed [10:0] product_yy = position * position;
wire        [9:0]  product_xx = word_offset * word_offset;

// bank slot of the hit, and the slot to write
// The write select carries the accumulation check, so the clock gate of every
// entry is driven from a flop. The check is made a cycle ahead of the update,
// which is safe because acc_enable and acc_event change only while the lane is
// empty, or on an abort, whose register file is never sent.
wire               word_accepted = word_valid & (word_in_fit | word_in_q0 | word_in_q1) & acc_enable
                                 & (word_event == acc_event);
wire [ENTRIES-1:0] word_select;
wire [ENTRIES-1:0] word_write;

generate
    for (index = 0; index < ENTRIES; index = index + 1) begin : g_select
        localparam [3:0] CENTER = index + FIRST;

        assign word_select[index] = word_valid && word_center == CENTER;
        assign word_write[index] = word_accepted && word_center == CENTER;
    end
endgenerate

reg                term_valid;
reg  [ENTRIES-1:0] term_select;
reg  [ENTRIES-1:0] term_write;
reg                term_count;
reg  [4:0]         term_x;
reg  [9:0]         term_xx;
reg  [5:0]         term_y;
reg  [10:0]        term_xy;
reg  [10:0]        term_yy;
reg  [11:0]        term_charge0;
reg  [11:0]        term_charge1;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        term_valid <= 1'b0;
        term_select <= {ENTRIES{1'b0}};
        term_write <= {ENTRIES{1'b0}};
        term_count <= 1'b0;
        term_x <= 5'd0;
        term_xx <= 10'd0;
        term_y <= 6'd0;
        term_xy <= 11'd0;
        term_yy <= 11'd0;
        term_charge0 <= 12'd0;
        term_charge1 <= 12'd0;
    end else begin
        term_valid <= word_valid;
        term_select <= word_select;
        term_write <= word_write;
        term_count <= word_in_fit;
        term_x <= word_offset;
        term_xx <= product_xx;
        term_y <= word_in_fit ? position : 6'd0;
        term_xy <= product_xy;
        term_yy <= word_in_fit ? product_yy : 11'd0;
        term_charge0 <= word_in_q0 ? word_charge : 12'd0;
        term_charge1 <= word_in_q1 ? word_charge : 12'd0;
    end
end

// read, add and write back in one cycle
wire [5:0]  old_count = rf_rd_entry[5:0];
wire [11:0] old_charge0 = rf_rd_entry[17:6];
wire [12:0] old_charge1 = rf_rd_entry[30:18];
wire [8:0]  old_sum_x = rf_rd_entry[39:31];
wire [13:0] old_sum_xx = rf_rd_entry[53:40];
wire [10:0] old_sum_y = rf_rd_entry[64:54];
wire [14:0] old_sum_xy = rf_rd_entry[79:65];
wire [15:0] old_sum_yy = rf_rd_entry[95:80];

wire [12:0] charge0_total = {1'b0, old_charge0} + {1'b0, term_charge0};
wire [13:0] charge1_total = {1'b0, old_charge1} + {2'b00, term_charge1};

wire [5:0]  new_count = old_count + {5'd0, term_count};
wire [11:0] new_charge0 = charge0_total[12] ? 12'd4095 : charge0_total[11:0];
wire [12:0] new_charge1 = charge1_total[13] ? 13'd8191 : charge1_total[12:0];
wire [8:0]  new_sum_x = old_sum_x + {4'd0, term_x};
wire [13:0] new_sum_xx = old_sum_xx + {4'd0, term_xx};
wire [10:0] new_sum_y = old_sum_y + {{5{term_y[5]}}, term_y};
wire [14:0] new_sum_xy = old_sum_xy + {{4{term_xy[10]}}, term_xy};
wire [15:0] new_sum_yy = old_sum_yy + {5'd0, term_yy};

// The upper half of the entry is read through the write select. Both flops
// hold the same slot whenever the entry is written, which is the only time the
// read matters, and each drives half the read multiplexer.
assign rf_rd_select = {term_write, term_select};
assign rf_wr_select = term_write;
assign rf_wr_entry = {new_sum_yy,
                      new_sum_xy,
                      new_sum_y,
                      new_sum_xx,
                      new_sum_x,
                      new_charge1,
                      new_charge0,
                      new_count};

// While the queue holds a hit, another hit entered the difference stage at the
// last edge, so diff_valid covers the queue and the queue count stays off this
// flag.
assign tag_active = (|slot_valid) | diff_valid | divider_busy | access_valid | word_valid | term_valid;

endmodule
