module tpp_filter_lane #(
    parameter LANE = 0,
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [4:0]   in_channel,
    input  wire [9:0]   in_sample,
    input  wire [8:0]   in_tag,
    input  wire [223:0] cfg_nl,
    // each lane reads only its own channels
    // verilator lint_off UNUSEDSIGNAL
    input  wire [251:0] cfg_ped,
    input  wire [188:0] cfg_gain,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [7:0]   cfg_alpha,
    input  wire [7:0]   cfg_lambda_long,
    input  wire [7:0]   cfg_lambda_short,
    output reg          out_valid,
    output reg  [4:0]   out_channel,
    output reg  [11:0]  out_sample,
    output reg  [8:0]   out_tag,
    output wire         tag_active
);

localparam STEPS = (21 + LANES - 1) / LANES;
localparam [4:0] LANE_COUNT = LANES[4:0];
localparam [4:0] LANE_OFFSET = LANE[4:0];

// rounding drops the low bits
// verilator lint_off UNUSEDSIGNAL
wire [20:0] gain_product;
wire [17:0] tail_round;
wire [20:0] long_term;
wire [20:0] short_term;
wire [24:0] long_decay;
wire [24:0] short_decay;
// verilator lint_on UNUSEDSIGNAL

// per-channel settings and tail state of this lane, by channel / LANES
wire [STEPS*12-1:0] lane_ped;
wire [STEPS*9-1:0]  lane_gain;
wire [STEPS*16-1:0] long_bank;
wire [STEPS*16-1:0] short_bank;

reg        next_valid;
reg [4:0]  next_index;
reg [16:0] long_next;
reg [16:0] short_next;

wire [15:0] long_write = long_next[16] ? 16'hffff : long_next[15:0];
wire [15:0] short_write = short_next[16] ? 16'hffff : short_next[15:0];

genvar k;
generate
    for (k = 0; k < STEPS; k = k + 1) begin : g_channel
        if (LANES * k + LANE <= 20) begin : g_used
            reg [15:0] long_state;
            reg [15:0] short_state;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    long_state <= 16'd0;
                    short_state <= 16'd0;
                end else if (next_valid && next_index == k) begin
                    long_state <= long_write;
                    short_state <= short_write;
                end
            end

            assign lane_ped[12*k +: 12] = cfg_ped[12*(LANES*k+LANE) +: 12];
            assign lane_gain[9*k +: 9] = cfg_gain[9*(LANES*k+LANE) +: 9];
            assign long_bank[16*k +: 16] = long_state;
            assign short_bank[16*k +: 16] = short_state;
        end else begin : g_unused
            assign lane_ped[12*k +: 12] = 12'd0;
            assign lane_gain[9*k +: 9] = 9'd0;
            assign long_bank[16*k +: 16] = 16'd0;
            assign short_bank[16*k +: 16] = 16'd0;
        end
    end
endgenerate

// input register
reg       raw_valid;
reg [4:0] raw_index;
reg [9:0] raw_sample;
reg [8:0] raw_tag;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        raw_valid <= 1'b0;
        raw_index <= 5'd0;
        raw_sample <= 10'd0;
        raw_tag <= 9'd0;
    end else begin
        raw_valid <= in_valid;
        raw_index <= in_channel / LANE_COUNT;
        raw_sample <= in_sample;
        raw_tag <= in_tag;
    end
end

// nonlinearity
wire [6:0]  nl_value = cfg_nl[7*raw_sample[9:5] +: 7];
wire [11:0] nl_sum = {2'b00, raw_sample} + {{5{nl_value[6]}}, nl_value};
wire [9:0]  linear = nl_sum[11] ? 10'd0 : (nl_sum[10] ? 10'd1023 : nl_sum[9:0]);

reg             lin_valid;
reg [4:0]       lin_index;
reg [STEPS-1:0] lin_select;
reg [9:0]       lin_sample;
reg [8:0]       lin_tag;
integer         step;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        lin_valid <= 1'b0;
        lin_index <= 5'd0;
        lin_select <= {STEPS{1'b0}};
        lin_sample <= 10'd0;
        lin_tag <= 9'd0;
    end else begin
        lin_valid <= raw_valid;
        lin_index <= raw_index;
        for (step = 0; step < STEPS; step = step + 1)
            lin_select[step] <= (raw_index == step[4:0]);
        lin_sample <= linear;
        lin_tag <= raw_tag;
    end
end

// pedestal, gain and tail state read
reg [11:0] pedestal;
reg [8:0]  gain;
reg [15:0] long_read;
reg [15:0] short_read;
integer    slot;

always @(*) begin
    pedestal = 12'd0;
    gain = 9'd0;
    long_read = 16'd0;
    short_read = 16'd0;
    for (slot = 0; slot < STEPS; slot = slot + 1) begin
        pedestal = pedestal | ({12{lin_select[slot]}} & lane_ped[12*slot +: 12]);
        gain = gain | ({9{lin_select[slot]}} & lane_gain[9*slot +: 9]);
        long_read = long_read | ({16{lin_select[slot]}} & long_bank[16*slot +: 16]);
        short_read = short_read | ({16{lin_select[slot]}} & short_bank[16*slot +: 16]);
    end
end

wire [12:0] ped_diff = {1'b0, lin_sample, 2'b00} - {1'b0, pedestal};

reg        ped_valid;
reg [4:0]  ped_index;
reg [11:0] ped_sample;
reg [8:0]  ped_tag;
reg [8:0]  ped_gain;
reg [16:0] ped_tail_sum;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ped_valid <= 1'b0;
        ped_index <= 5'd0;
        ped_sample <= 12'd0;
        ped_tag <= 9'd0;
        ped_gain <= 9'd0;
        ped_tail_sum <= 17'd0;
    end else begin
        ped_valid <= lin_valid;
        ped_index <= lin_index;
        ped_sample <= ped_diff[12] ? 12'd0 : ped_diff[11:0];
        ped_tag <= lin_tag;
        ped_gain <= gain;
        ped_tail_sum <= long_read + short_read;
    end
end

// gain, tail correction
assign gain_product = ped_sample * ped_gain + 21'd128;
assign tail_round = {1'b0, ped_tail_sum} + 18'd8;

reg        mul_valid;
reg [4:0]  mul_index;
reg [8:0]  mul_tag;
reg [12:0] mul_gain;
reg [13:0] mul_tail;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        mul_valid <= 1'b0;
        mul_index <= 5'd0;
        mul_tag <= 9'd0;
        mul_gain <= 13'd0;
        mul_tail <= 14'd0;
    end else begin
        mul_valid <= ped_valid;
        mul_index <= ped_index;
        mul_tag <= ped_tag;
        mul_gain <= gain_product[20:8];
        mul_tail <= tail_round[17:4];
    end
end

// tail cancellation
wire [11:0] gain_sat = mul_gain[12] ? 12'd4095 : mul_gain[11:0];
wire        cancel_positive = ({2'b00, gain_sat} > mul_tail);
wire [11:0] cancel_diff = gain_sat - mul_tail[11:0];

reg [4:0] out_index;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_channel <= 5'd0;
        out_index <= 5'd0;
        out_sample <= 12'd0;
        out_tag <= 9'd0;
    end else begin
        out_valid <= mul_valid;
        out_channel <= mul_index * LANE_COUNT + LANE_OFFSET;
        out_index <= mul_index;
        out_sample <= cancel_positive ? cancel_diff : 12'd0;
        out_tag <= mul_tag;
    end
end

assign tag_active = (raw_valid && raw_tag[8])
                 || (lin_valid && lin_tag[8])
                 || (ped_valid && ped_tag[8])
                 || (mul_valid && mul_tag[8])
                 || (out_valid && out_tag[8]);

// tail state update
// The state of a channel is written back four cycles after its y. Rows are at least 12 cycles
// apart, so the next sample of the channel reads it in the pedestal stage five cycles later at the earliest.
reg             add_valid;
reg [4:0]       add_index;
reg [STEPS-1:0] add_select;
reg [11:0]      add_sample;
reg [19:0]      add_product;
integer         position;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        add_valid <= 1'b0;
        add_index <= 5'd0;
        add_select <= {STEPS{1'b0}};
        add_sample <= 12'd0;
        add_product <= 20'd0;
    end else begin
        add_valid <= out_valid;
        add_index <= out_index;
        for (position = 0; position < STEPS; position = position + 1)
            add_select[position] <= (out_index == position[4:0]);
        add_sample <= out_sample;
        add_product <= cfg_alpha * out_sample;
    end
end

reg [15:0] long_state_read;
reg [15:0] short_state_read;
integer    entry;

always @(*) begin
    long_state_read = 16'd0;
    short_state_read = 16'd0;
    for (entry = 0; entry < STEPS; entry = entry + 1) begin
        long_state_read = long_state_read | ({16{add_select[entry]}} & long_bank[16*entry +: 16]);
        short_state_read = short_state_read | ({16{add_select[entry]}} & short_bank[16*entry +: 16]);
    end
end

// (256 - ALPHA) * y is taken as 256 * y - ALPHA * y, and SL + ((x + 8) >> 4) as (16 * SL + x + 8) >> 4
assign long_term = {1'b0, long_state_read, 4'd0}
                 + {1'b0, add_product}
                 + 21'd8;
assign short_term = {1'b0, short_state_read, 4'd0}
                  + {1'b0, add_sample, 8'd0}
                  - {1'b0, add_product}
                  + 21'd8;

reg        sum_valid;
reg [4:0]  sum_index;
reg [16:0] long_sum;
reg [16:0] short_sum;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sum_valid <= 1'b0;
        sum_index <= 5'd0;
        long_sum <= 17'd0;
        short_sum <= 17'd0;
    end else begin
        sum_valid <= add_valid;
        sum_index <= add_index;
        long_sum <= long_term[20:4];
        short_sum <= short_term[20:4];
    end
end

assign long_decay = cfg_lambda_long * long_sum + 25'd128;
assign short_decay = cfg_lambda_short * short_sum + 25'd128;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        next_valid <= 1'b0;
        next_index <= 5'd0;
        long_next <= 17'd0;
        short_next <= 17'd0;
    end else begin
        next_valid <= sum_valid;
        next_index <= sum_index;
        long_next <= long_decay[24:8];
        short_next <= short_decay[24:8];
    end
end

endmodule
