module tpp_event_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         row_accept,
    input  wire [209:0] row_data,
    // only the in-event bit and the time bin are stored
    // verilator lint_off UNUSEDSIGNAL
    input  wire [8:0]   row_tag,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]   wr_buffer,
    output reg          wr_busy,

    input  wire         rd_start,
    input  wire [1:0]   rd_buffer,
    // 64 bins wrap to zero in the low six bits
    // verilator lint_off UNUSEDSIGNAL
    input  wire [6:0]   rd_bins,
    // verilator lint_on UNUSEDSIGNAL
    output wire         rd_done,

    input  wire         ro_ready,
    output wire [63:0]  ro_data,
    output wire         ro_valid,
    output wire         ro_last,

    input  wire         bist_en,
    input  wire [3:0]   bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din,
    input  wire [63:0]  bist_bm,
    input  wire [1:0]   bist_select,
    output wire [63:0]  bist_rdata
);

    // write staging, one word per cycle after the row's action cycle
    reg [1:0] write_word;
    reg [1:0] write_buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_busy <= 1'b0;
            write_word <= 2'd0;
            write_buffer <= 2'd0;
        end else if (row_accept) begin
            wr_busy <= 1'b1;
            write_word <= 2'd0;
            write_buffer <= wr_buffer;
        end else if (wr_busy) begin
            write_word <= write_word + 2'd1;
            if (write_word == 2'd3)
                wr_busy <= 1'b0;
        end
    end

    wire write = wr_busy & row_tag[8];
    wire [7:0] write_addr = {row_tag[5:0], write_word};
    reg [63:0] write_data;

    always @(*) begin
        case (write_word)
            2'd0: write_data = {4'd0, row_data[59:0]};
            2'd1: write_data = {4'd0, row_data[119:60]};
            2'd2: write_data = {4'd0, row_data[179:120]};
            default: write_data = {28'd0, row_tag[5:0], row_data[209:180]};
        endcase
    end

    // read engine
    reg       reading;
    reg [1:0] read_buffer;
    reg [7:0] read_addr;
    reg [7:0] last_addr;
    reg       flight1_valid;
    reg       flight1_last;
    reg       flight2_valid;
    reg       flight2_last;
    reg [2:0] fifo_count;

    // four words cover the two reads in flight and the one waiting for the output stage
    wire [2:0] committed = fifo_count + {2'd0, flight1_valid} + {2'd0, flight2_valid};
    wire read = reading & (committed < 3'd4);
    wire read_last = read_addr == last_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_buffer <= 2'd0;
            read_addr <= 8'd0;
            last_addr <= 8'd0;
        end else if (rd_start) begin
            reading <= 1'b1;
            read_buffer <= rd_buffer;
            read_addr <= 8'd0;
            last_addr <= {rd_bins[5:0] - 6'd1, 2'd3};
        end else if (read) begin
            read_addr <= read_addr + 8'd1;
            if (read_last)
                reading <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight1_valid <= 1'b0;
            flight1_last <= 1'b0;
            flight2_valid <= 1'b0;
            flight2_last <= 1'b0;
        end else begin
            flight1_valid <= read;
            flight1_last <= read & read_last;
            flight2_valid <= flight1_valid;
            flight2_last <= flight1_last;
        end
    end

    // memories
    wire [255:0] rdata;
    wire [3:0]   write_men = {4{write}} & (4'd1 << write_buffer);
    wire [3:0]   read_men = {4{read}} & (4'd1 << read_buffer);

    tpp_sram_256x64 u_eb0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (write_men[0] | read_men[0]),
        .wen       (write_men[0]),
        .ren       (read_men[0]),
        .addr      (write_men[0] ? write_addr : read_addr),
        .din       (write_data),
        .rdata     (rdata[63:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    tpp_sram_256x64 u_eb1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (write_men[1] | read_men[1]),
        .wen       (write_men[1]),
        .ren       (read_men[1]),
        .addr      (write_men[1] ? write_addr : read_addr),
        .din       (write_data),
        .rdata     (rdata[127:64]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    tpp_sram_256x64 u_eb2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (write_men[2] | read_men[2]),
        .wen       (write_men[2]),
        .ren       (read_men[2]),
        .addr      (write_men[2] ? write_addr : read_addr),
        .din       (write_data),
        .rdata     (rdata[191:128]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    tpp_sram_256x64 u_eb3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (write_men[3] | read_men[3]),
        .wen       (write_men[3]),
        .ren       (read_men[3]),
        .addr      (write_men[3] ? write_addr : read_addr),
        .din       (write_data),
        .rdata     (rdata[255:192]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    // BIST read data leaves the column as one word, to keep the bus out of the streets
    assign bist_rdata = rdata[64*bist_select +: 64];

    // fifo
    reg [259:0] fifo;
    reg [1:0]   fifo_write;
    reg [1:0]   fifo_read;

    wire [64:0] fifo_in = {flight2_last, rdata[64*read_buffer +: 64]};
    wire [64:0] fifo_head = fifo[65*fifo_read +: 65];
    wire        fifo_nonempty = fifo_count != 3'd0;
    wire        stage_ready;
    wire        pop = fifo_nonempty & stage_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_write <= 2'd0;
        else if (flight2_valid)
            fifo_write <= fifo_write + 2'd1;
    end

    // one clock gate for each slot, opened by its write and during reset
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_slot
            localparam [1:0] SLOT = entry;
            wire slot_clk;

            tpp_clock_gate u_gate (
                .clk     (clk),
                .enable  ((flight2_valid & (fifo_write == SLOT)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n)
                    fifo[65*entry +: 65] <= 65'd0;
                else
                    fifo[65*entry +: 65] <= fifo_in;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_read <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_count <= fifo_count + {2'd0, flight2_valid} - {2'd0, pop};
        end
    end

    // output stage at the ro pins
    tpp_ro_stage u_ro_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .word_valid (fifo_nonempty),
        .word_last  (fifo_head[64]),
        .word_data  (fifo_head[63:0]),
        .word_ready (stage_ready),
        .ro_ready   (ro_ready),
        .ro_data    (ro_data),
        .ro_valid   (ro_valid),
        .ro_last    (ro_last),
        .rd_done    (rd_done)
    );

endmodule
