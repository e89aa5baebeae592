module tpp_sram_256x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [15:0] din,
    output reg  [15:0] rdata,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [15:0] bist_din,
    input  wire [15:0] bist_bm
);

    reg bist_en_q;
    reg bist_en_qq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_en_qq <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            bist_en_qq <= bist_en_q;
        end
    end

    // no access in the cycle before and after the macro's port switch
    wire switching = (bist_en != bist_en_q) | (bist_en_q != bist_en_qq);
    wire macro_men = men & ~switching;
    wire macro_bist_men = bist_men & ~switching;

    wire gate_enable = macro_men | macro_bist_men | (bist_en != bist_en_qq);
    wire macro_clk;

    tpp_clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    wire [15:0] macro_dout;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // read data capture
    reg read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= (macro_men & ren) | (macro_bist_men & bist_ren);
        end
    end

    // clocked only after a read, and during reset for a two-state simulation
    wire capture_clk;

    tpp_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_q | ~rst_n),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= {16{1'b0}};
        else
            rdata <= macro_dout;
    end

endmodule
