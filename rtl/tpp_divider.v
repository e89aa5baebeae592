module tpp_divider #(
    parameter PASS_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  in_valid,
    input  wire                  in_negative,
    input  wire [11:0]           in_dividend,
    input  wire [11:0]           in_divisor,
    input  wire [PASS_WIDTH-1:0] in_pass,
    output reg                   out_valid,
    output reg  [7:0]            out_index,
    output reg  [PASS_WIDTH-1:0] out_pass,
    output wire                  busy
);

// one radix-4 digit, for a partial remainder below 4 * divisor
function [1:0] radix4_digit;
    input [13:0] partial;
    input [11:0] divisor;
    input [13:0] triple;
    begin
        if (partial >= triple)
            radix4_digit = 2'd3;
        else if (partial >= {1'b0, divisor, 1'b0})
            radix4_digit = 2'd2;
        else if (partial >= {2'b00, divisor})
            radix4_digit = 2'd1;
        else
            radix4_digit = 2'd0;
    end
endfunction

// the new remainder is below the divisor, so 12 bits of the difference suffice
function [11:0] radix4_remainder;
    input [11:0] partial;
    input [11:0] divisor;
    input [11:0] triple;
    input [1:0]  digit;
    begin
        case (digit)
            2'd3: radix4_remainder = partial - triple;
            2'd2: radix4_remainder = partial - {divisor[10:0], 1'b0};
            2'd1: radix4_remainder = partial - divisor;
            default: radix4_remainder = partial;
        endcase
    end
endfunction

// first digit from 2 * dividend, at most 2 because dividend <= divisor
wire        first_saturate = in_dividend >= in_divisor;
wire        first_digit = {in_dividend, 1'b0} >= {1'b0, in_divisor};
wire [11:0] first_partial = {in_dividend[10:0], 1'b0};
wire [11:0] first_remainder = first_digit ? first_partial - in_divisor : first_partial;
wire [13:0] first_triple = {2'b00, in_divisor} + {1'b0, in_divisor, 1'b0};

reg                  stage1_valid;
reg                  stage1_negative;
reg                  stage1_saturate;
reg                  stage1_quotient;
reg [11:0]           stage1_remainder;
reg [11:0]           stage1_divisor;
reg [13:0]           stage1_triple;
reg [PASS_WIDTH-1:0] stage1_pass;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1_valid <= 1'b0;
        stage1_negative <= 1'b0;
        stage1_saturate <= 1'b0;
        stage1_quotient <= 1'b0;
        stage1_remainder <= 12'd0;
        stage1_divisor <= 12'd0;
        stage1_triple <= 14'd0;
        stage1_pass <= {PASS_WIDTH{1'b0}};
    end else begin
        stage1_valid <= in_valid;
        stage1_negative <= in_negative;
        stage1_saturate <= first_saturate;
        stage1_quotient <= first_digit;
        stage1_remainder <= first_remainder;
        stage1_divisor <= in_divisor;
        stage1_triple <= first_triple;
        stage1_pass <= in_pass;
    end
end

// second digit
wire [13:0] second_partial = {stage1_remainder, 2'b00};
wire [1:0]  second_digit = radix4_digit(second_partial, stage1_divisor, stage1_triple);
wire [11:0] second_remainder = radix4_remainder(second_partial[11:0], stage1_divisor, stage1_triple[11:0], second_digit);

reg                  stage2_valid;
reg                  stage2_negative;
reg                  stage2_saturate;
reg [2:0]            stage2_quotient;
reg [11:0]           stage2_remainder;
reg [11:0]           stage2_divisor;
reg [13:0]           stage2_triple;
reg [PASS_WIDTH-1:0] stage2_pass;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage2_valid <= 1'b0;
        stage2_negative <= 1'b0;
        stage2_saturate <= 1'b0;
        stage2_quotient <= 3'd0;
        stage2_remainder <= 12'd0;
        stage2_divisor <= 12'd0;
        stage2_triple <= 14'd0;
        stage2_pass <= {PASS_WIDTH{1'b0}};
    end else begin
        stage2_valid <= stage1_valid;
        stage2_negative <= stage1_negative;
        stage2_saturate <= stage1_saturate;
        stage2_quotient <= {stage1_quotient, second_digit};
        stage2_remainder <= second_remainder;
        stage2_divisor <= stage1_divisor;
        stage2_triple <= stage1_triple;
        stage2_pass <= stage1_pass;
    end
end

// third digit
wire [13:0] third_partial = {stage2_remainder, 2'b00};
wire [1:0]  third_digit = radix4_digit(third_partial, stage2_divisor, stage2_triple);
wire [11:0] third_remainder = radix4_remainder(third_partial[11:0], stage2_divisor, stage2_triple[11:0], third_digit);

reg                  stage3_valid;
reg                  stage3_negative;
reg                  stage3_saturate;
reg [4:0]            stage3_quotient;
reg [11:0]           stage3_remainder;
reg [11:0]           stage3_divisor;
reg [13:0]           stage3_triple;
reg [PASS_WIDTH-1:0] stage3_pass;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage3_valid <= 1'b0;
        stage3_negative <= 1'b0;
        stage3_saturate <= 1'b0;
        stage3_quotient <= 5'd0;
        stage3_remainder <= 12'd0;
        stage3_divisor <= 12'd0;
        stage3_triple <= 14'd0;
        stage3_pass <= {PASS_WIDTH{1'b0}};
    end else begin
        stage3_valid <= stage2_valid;
        stage3_negative <= stage2_negative;
        stage3_saturate <= stage2_saturate;
        stage3_quotient <= {stage2_quotient, third_digit};
        stage3_remainder <= third_remainder;
        stage3_divisor <= stage2_divisor;
        stage3_triple <= stage2_triple;
        stage3_pass <= stage2_pass;
    end
end

// last digit, saturation and sign
// The quotient leaves offset by 128, as the index of the position table, so
// the table address needs no logic after this register.
wire [1:0]  fourth_digit = radix4_digit({stage3_remainder, 2'b00}, stage3_divisor, stage3_triple);
wire [6:0]  magnitude = stage3_saturate ? 7'd127 : {stage3_quotient, fourth_digit};
wire [7:0]  below = 8'd128 - {1'b0, magnitude};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_index <= 8'd0;
        out_pass <= {PASS_WIDTH{1'b0}};
    end else begin
        out_valid <= stage3_valid;
        out_index <= stage3_negative ? below : {1'b1, magnitude};
        out_pass <= stage3_pass;
    end
end

assign busy = stage1_valid | stage2_valid | stage3_valid | out_valid;

endmodule
