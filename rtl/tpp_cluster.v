module tpp_cluster #(
    parameter LANES = 2
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    xt_valid,
    input  wire [4:0]              xt_first,
    input  wire [LANES-1:0]        xt_mask,
    input  wire [LANES*12-1:0]     xt_data,
    input  wire [8:0]              xt_tag,
    // verilator lint_off UNUSEDSIGNAL
    input  wire                    xt_last,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [13:0]             cfg_threshold,
    output reg  [LANES-2:0]        hit0_valid,
    output reg  [(LANES-1)*5-1:0]  hit0_center,
    output reg  [(LANES-1)*12-1:0] hit0_left,
    output reg  [(LANES-1)*12-1:0] hit0_mid,
    output reg  [(LANES-1)*12-1:0] hit0_right,
    output wire [8:0]              hit0_tag,
    output reg  [LANES-2:0]        hit1_valid,
    output reg  [(LANES-1)*5-1:0]  hit1_center,
    output reg  [(LANES-1)*12-1:0] hit1_left,
    output reg  [(LANES-1)*12-1:0] hit1_mid,
    output reg  [(LANES-1)*12-1:0] hit1_right,
    output wire [8:0]              hit1_tag,
    output wire                    tag_active
);

// The slots per hit lane are one with two filter lanes and two with three,
// which is LANES - 1 for both supported values.

// last two samples of the previous group
reg [23:0] previous;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        previous <= 24'd0;
    else
        previous <= xt_data[LANES*12-1 -: 24];
end

// centers xt_first - 1 + m, m = 0 .. LANES-1, whose right neighbour is in this group
wire [LANES*12+23:0] window = {xt_data, previous};

reg [LANES-1:0]    flag;
reg [LANES*5-1:0]  center;
reg [LANES*12-1:0] left;
reg [LANES*12-1:0] mid;
reg [LANES*12-1:0] right;
reg [13:0]         charge;
reg [5:0]          center_plus;
integer m;

always @* begin
    for (m = 0; m < LANES; m = m + 1) begin
        left[12*m +: 12] = window[12*m +: 12];
        mid[12*m +: 12] = window[12*(m+1) +: 12];
        right[12*m +: 12] = window[12*(m+2) +: 12];
        center_plus = {1'b0, xt_first} + m[5:0];
        center[5*m +: 5] = center_plus[4:0] - 5'd1;
        charge = {2'b00, left[12*m +: 12]} + {2'b00, mid[12*m +: 12]} + {2'b00, right[12*m +: 12]};
        flag[m] = xt_valid
               && xt_mask[m]
               && (center_plus >= 6'd2)
               && (mid[12*m +: 12] > left[12*m +: 12])
               && (mid[12*m +: 12] >= right[12*m +: 12])
               && (charge > cfg_threshold);
    end
end

// route to the even and odd hit lanes, lower center in slot 0
reg [8:0] hit_tag;

assign hit0_tag = hit_tag;
assign hit1_tag = hit_tag;

generate
    if (LANES == 2) begin : g_two
        // xt_first is even, so m = 0 is odd and m = 1 is even
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hit0_valid <= 1'b0;
                hit0_center <= 5'd0;
                hit0_left <= 12'd0;
                hit0_mid <= 12'd0;
                hit0_right <= 12'd0;
                hit1_valid <= 1'b0;
                hit1_center <= 5'd0;
                hit1_left <= 12'd0;
                hit1_mid <= 12'd0;
                hit1_right <= 12'd0;
            end else begin
                hit0_valid <= flag[1];
                hit0_center <= center[9:5];
                hit0_left <= left[23:12];
                hit0_mid <= mid[23:12];
                hit0_right <= right[23:12];
                hit1_valid <= flag[0];
                hit1_center <= center[4:0];
                hit1_left <= left[11:0];
                hit1_mid <= mid[11:0];
                hit1_right <= right[11:0];
            end
        end
    end else begin : g_three
        // centers m = 0 and m = 2 share a parity and go to one lane, m = 1 to the other
        wire pair_odd = !xt_first[0];
        wire [1:0] pair_valid = {flag[0] && flag[2], flag[0] || flag[2]};
        wire [9:0] pair_center = {center[14:10], flag[0] ? center[4:0] : center[14:10]};
        wire [23:0] pair_left = {left[35:24], flag[0] ? left[11:0] : left[35:24]};
        wire [23:0] pair_mid = {mid[35:24], flag[0] ? mid[11:0] : mid[35:24]};
        wire [23:0] pair_right = {right[35:24], flag[0] ? right[11:0] : right[35:24]};
        wire [1:0] single_valid = {1'b0, flag[1]};

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hit0_valid <= 2'd0;
                hit0_center <= 10'd0;
                hit0_left <= 24'd0;
                hit0_mid <= 24'd0;
                hit0_right <= 24'd0;
                hit1_valid <= 2'd0;
                hit1_center <= 10'd0;
                hit1_left <= 24'd0;
                hit1_mid <= 24'd0;
                hit1_right <= 24'd0;
            end else begin
                hit0_valid <= pair_odd ? single_valid : pair_valid;
                hit0_center <= pair_odd ? {5'd0, center[9:5]} : pair_center;
                hit0_left <= pair_odd ? {12'd0, left[23:12]} : pair_left;
                hit0_mid <= pair_odd ? {12'd0, mid[23:12]} : pair_mid;
                hit0_right <= pair_odd ? {12'd0, right[23:12]} : pair_right;
                hit1_valid <= pair_odd ? pair_valid : single_valid;
                hit1_center <= pair_odd ? pair_center : {5'd0, center[9:5]};
                hit1_left <= pair_odd ? pair_left : {12'd0, left[23:12]};
                hit1_mid <= pair_odd ? pair_mid : {12'd0, mid[23:12]};
                hit1_right <= pair_odd ? pair_right : {12'd0, right[23:12]};
            end
        end
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        hit_tag <= 9'd0;
    else
        hit_tag <= xt_tag;
end

assign tag_active = ((|hit0_valid) || (|hit1_valid)) && hit_tag[8];

endmodule
