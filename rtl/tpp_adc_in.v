module tpp_adc_in #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [209:0]        adc_row,
    input  wire                adc_valid,
    input  wire [8:0]          seq_tag,
    output reg                 row_accept,
    output reg                 overrun,
    output reg  [209:0]        row_data,
    output reg  [8:0]          row_tag,
    output wire [LANES-1:0]    lane_valid,
    output wire [LANES*5-1:0]  lane_channel,
    output wire [LANES*10-1:0] lane_sample,
    output wire [LANES*9-1:0]  lane_tag,
    output wire                tag_active
);

localparam STEPS = (21 + LANES - 1) / LANES;
localparam [3:0] LAST_STEP = STEPS[3:0] - 4'd1;
localparam [4:0] LANE_COUNT = LANES[4:0];

// loaded at an accepted row, so the next row is accepted 12 cycles later
localparam [3:0] SPACING_LOAD = 4'd10;

reg       spacing_ok;
reg [3:0] spacing_count;
reg       busy;
reg [3:0] step;

wire accept = adc_valid && spacing_ok;
wire distribute = row_accept || busy;
wire last_step = (step == LAST_STEP);

// row register and spacing rule
// The row register is clocked only by an accepted row, once in 12 cycles at most. It has one gate for
// each eight bits, so that each gate drives its registers directly and they are clocked close to the free
// registers: the inputs are held from the mean clock arrival, and registers clocked later need hold
// delay on every row bit, whose pins toggle in every cycle. The gates are also open during reset, so that
// a two-state simulation starting in reset clocks the reset values in.
wire row_enable = accept | ~rst_n;
wire tag_clk;

genvar slice;
generate
    for (slice = 0; slice < 27; slice = slice + 1) begin : g_row
        localparam integer LOW = 8 * slice;
        localparam integer WIDTH = (slice == 26) ? 2 : 8;
        wire slice_clk;

        tpp_clock_gate u_gate (
            .clk     (clk),
            .enable  (row_enable),
            .scan_en (scan_en),
            .gclk    (slice_clk)
        );

        always @(posedge slice_clk or negedge rst_n) begin
            if (!rst_n)
                row_data[LOW +: WIDTH] <= {WIDTH{1'b0}};
            else
                row_data[LOW +: WIDTH] <= adc_row[LOW +: WIDTH];
        end
    end
endgenerate

tpp_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (row_accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (tag_clk)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        row_accept <= 1'b0;
        overrun <= 1'b0;
        spacing_ok <= 1'b1;
        spacing_count <= 4'd0;
    end else begin
        row_accept <= accept;
        overrun <= adc_valid && !spacing_ok;
        if (accept) begin
            spacing_ok <= 1'b0;
            spacing_count <= SPACING_LOAD;
        end else if (!spacing_ok) begin
            if (spacing_count == 4'd0)
                spacing_ok <= 1'b1;
            else
                spacing_count <= spacing_count - 4'd1;
        end
    end
end

// step through the row
always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n)
        row_tag <= 9'd0;
    else
        row_tag <= seq_tag;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        busy <= 1'b0;
        step <= 4'd0;
    end else if (distribute) begin
        busy <= !last_step;
        step <= last_step ? 4'd0 : step + 4'd1;
    end
end

// the first step goes out in the action cycle, before row_tag is loaded
wire [8:0] step_tag = row_accept ? seq_tag : row_tag;

assign tag_active = (row_accept && seq_tag[8]) || (busy && row_tag[8]);

genvar lane;
genvar k;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        localparam [4:0] OFFSET = lane;
        wire [STEPS*10-1:0] samples;
        wire [4:0] channel = step * LANE_COUNT + OFFSET;

        for (k = 0; k < STEPS; k = k + 1) begin : g_step
            if (LANES * k + lane <= 20) begin : g_used
                assign samples[10*k +: 10] = row_data[10*(LANES*k+lane) +: 10];
            end else begin : g_unused
                assign samples[10*k +: 10] = 10'd0;
            end
        end

        assign lane_valid[lane] = distribute && (channel <= 5'd20);
        assign lane_channel[5*lane +: 5] = channel;
        assign lane_sample[10*lane +: 10] = samples[10*step +: 10];
        assign lane_tag[9*lane +: 9] = step_tag;
    end
endgenerate

endmodule
