module tpp_crosstalk #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [LANES-1:0]    in_valid,
    // channel and tag are the same for every lane of a group
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*5-1:0]  in_channel,
    input  wire [LANES*12-1:0] in_sample,
    input  wire [LANES*9-1:0]  in_tag,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [4:0]          cfg_xtalk,
    output reg                 xt_valid,
    output reg  [4:0]          xt_first,
    output reg  [LANES-1:0]    xt_mask,
    output reg  [LANES*12-1:0] xt_data,
    output reg  [8:0]          xt_tag,
    output reg                 xt_last,
    output wire                tag_active
);

localparam [4:0] LAST_FIRST = 5'd21 - LANES[4:0];

wire [4:0] in_first = in_channel[4:0];

// samples of lanes beyond channel 20 count as zero
reg [LANES*12-1:0] in_masked;
integer j;

always @* begin
    for (j = 0; j < LANES; j = j + 1)
        in_masked[12*j +: 12] = in_valid[j] ? in_sample[12*j +: 12] : 12'd0;
end

// hold one group until its right neighbour arrives
reg                hold_valid;
reg [4:0]          hold_first;
reg [LANES-1:0]    hold_mask;
reg [LANES*12-1:0] hold_y;
reg [11:0]         hold_left;
reg [8:0]          hold_tag;
reg                hold_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hold_valid <= 1'b0;
        hold_first <= 5'd0;
        hold_mask <= {LANES{1'b0}};
        hold_y <= {LANES*12{1'b0}};
        hold_left <= 12'd0;
        hold_tag <= 9'd0;
        hold_last <= 1'b0;
    end else begin
        hold_valid <= in_valid[0];
        hold_first <= in_first;
        hold_mask <= in_valid;
        hold_y <= in_masked;
        hold_left <= (in_first == 5'd0) ? 12'd0 : hold_y[12*(LANES-1) +: 12];
        hold_tag <= in_tag[8:0];
        hold_last <= (in_first >= LAST_FIRST);
    end
end

// group k + 1 is at the input while group k is held
wire [11:0] right_edge = hold_last ? 12'd0 : in_sample[11:0];
wire [LANES*12+23:0] row_window = {right_edge, hold_y, hold_left};

reg [LANES*10-1:0] share;
reg [12:0] neighbour_sum;

// rounding drops the low bits
// verilator lint_off UNUSEDSIGNAL
reg [17:0] share_full;
// verilator lint_on UNUSEDSIGNAL

always @* begin
    for (j = 0; j < LANES; j = j + 1) begin
        neighbour_sum = {1'b0, row_window[12*j +: 12]} + {1'b0, row_window[12*(j+2) +: 12]};
        share_full = cfg_xtalk * neighbour_sum + 18'd128;
        share[10*j +: 10] = share_full[17:8];
    end
end

reg                sub_valid;
reg [4:0]          sub_first;
reg [LANES-1:0]    sub_mask;
reg [LANES*12-1:0] sub_y;
reg [LANES*10-1:0] sub_share;
reg [8:0]          sub_tag;
reg                sub_last;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sub_valid <= 1'b0;
        sub_first <= 5'd0;
        sub_mask <= {LANES{1'b0}};
        sub_y <= {LANES*12{1'b0}};
        sub_share <= {LANES*10{1'b0}};
        sub_tag <= 9'd0;
        sub_last <= 1'b0;
    end else begin
        sub_valid <= hold_valid;
        sub_first <= hold_first;
        sub_mask <= hold_mask;
        sub_y <= hold_y;
        sub_share <= share;
        sub_tag <= hold_tag;
        sub_last <= hold_last;
    end
end

// subtract and clamp
reg [LANES*12-1:0] cleaned;
reg [12:0] clean_diff;

always @* begin
    for (j = 0; j < LANES; j = j + 1) begin
        clean_diff = {1'b0, sub_y[12*j +: 12]} - {3'b000, sub_share[10*j +: 10]};
        cleaned[12*j +: 12] = clean_diff[12] ? 12'd0 : clean_diff[11:0];
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        xt_valid <= 1'b0;
        xt_first <= 5'd0;
        xt_mask <= {LANES{1'b0}};
        xt_data <= {LANES*12{1'b0}};
        xt_tag <= 9'd0;
        xt_last <= 1'b0;
    end else begin
        xt_valid <= sub_valid;
        xt_first <= sub_first;
        xt_mask <= sub_mask;
        xt_data <= cleaned;
        xt_tag <= sub_tag;
        xt_last <= sub_last;
    end
end

assign tag_active = (hold_valid && hold_tag[8])
                 || (sub_valid && sub_tag[8])
                 || (xt_valid && xt_tag[8]);

endmodule
