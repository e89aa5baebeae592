module tpp_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         bist_en,
    input  wire [2:0]   bist_sel,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din,
    input  wire [63:0]  bist_bm,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    output reg  [63:0]  bist_dout,

    output reg          bist_on,
    output wire [3:0]   eb_men,
    output wire [1:0]   pos_men,
    output reg          sram_wen,
    output reg          sram_ren,
    output reg  [7:0]   sram_addr,
    output reg  [63:0]  sram_din,
    output reg  [63:0]  sram_bm,

    output wire [1:0]   eb_select,
    input  wire [63:0]  eb_rdata,
    input  wire [15:0]  pos0_rdata,
    input  wire [15:0]  pos1_rdata
);

    // pin registers
    // The pins are taken only while BIST is entered or on, and the last exit cycle loads them once more,
    // so the registers hold without clock edges in functional operation. There is one gate for each eight
    // registers, so that each gate drives its registers directly: the pins are held from the mean clock
    // arrival, and registers clocked later need hold delay on pins that can toggle in every cycle. Each
    // gate here is also open during reset, so that a two-state simulation starting in reset clocks the
    // reset values in.
    reg [2:0] select;
    reg       men;
    wire      pin_enable = bist_en | bist_on | ~rst_n;
    wire [17:0] pin_clk;

    genvar slice;
    generate
        for (slice = 0; slice < 18; slice = slice + 1) begin : g_pin_gate
            tpp_clock_gate u_gate (
                .clk     (clk),
                .enable  (pin_enable),
                .scan_en (scan_en),
                .gclk    (pin_clk[slice])
            );
        end

        for (slice = 0; slice < 8; slice = slice + 1) begin : g_data
            always @(posedge pin_clk[slice] or negedge rst_n) begin
                if (!rst_n)
                    sram_din[8*slice +: 8] <= 8'd0;
                else
                    sram_din[8*slice +: 8] <= bist_din[8*slice +: 8];
            end

            always @(posedge pin_clk[8 + slice] or negedge rst_n) begin
                if (!rst_n)
                    sram_bm[8*slice +: 8] <= 8'd0;
                else
                    sram_bm[8*slice +: 8] <= bist_bm[8*slice +: 8];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_on <= 1'b0;
        else
            bist_on <= bist_en;
    end

    always @(posedge pin_clk[16] or negedge rst_n) begin
        if (!rst_n)
            sram_addr <= 8'd0;
        else
            sram_addr <= bist_addr;
    end

    always @(posedge pin_clk[17] or negedge rst_n) begin
        if (!rst_n) begin
            select <= 3'd0;
            men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
        end else begin
            select <= bist_sel;
            men <= bist_men;
            sram_wen <= bist_wen;
            sram_ren <= bist_ren;
        end
    end

    // select decode
    wire access = bist_on & men;

    assign eb_men[0] = access & (select == 3'd0);
    assign eb_men[1] = access & (select == 3'd1);
    assign eb_men[2] = access & (select == 3'd2);
    assign eb_men[3] = access & (select == 3'd3);
    assign pos_men[0] = access & (select == 3'd4);
    assign pos_men[1] = access & (select == 3'd5);

    // return path, follows the read through the macro and its capture register
    reg       read1;
    reg       read2;
    reg [2:0] select1;
    reg [2:0] select2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1 <= 1'b0;
            read2 <= 1'b0;
            select1 <= 3'd0;
            select2 <= 3'd0;
        end else begin
            read1 <= access & sram_ren & (select <= 3'd5);
            read2 <= read1;
            select1 <= select;
            select2 <= select1;
        end
    end

    reg [63:0] read_data;

    assign eb_select = select2[1:0];

    always @(*) begin
        if (!select2[2])
            read_data = eb_rdata;
        else if (select2 == 3'd4)
            read_data = {48'd0, pos0_rdata};
        else
            read_data = {48'd0, pos1_rdata};
    end

    wire dout_clk;

    tpp_clock_gate u_dout_gate (
        .clk     (clk),
        .enable  (read2 | ~rst_n),
        .scan_en (scan_en),
        .gclk    (dout_clk)
    );

    always @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n)
            bist_dout <= 64'd0;
        else
            bist_dout <= read_data;
    end

endmodule
