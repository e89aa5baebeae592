module tpp_ro_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        word_valid,
    input  wire        word_last,
    input  wire [63:0] word_data,
    output wire        word_ready,

    input  wire        ro_ready,
    output reg  [63:0] ro_data,
    output reg         ro_valid,
    output reg         ro_last,
    output reg         rd_done
);

    // skid register
    reg        skid_valid;
    reg        skid_last;
    reg [63:0] skid_data;

    assign word_ready = ~skid_valid;
    wire take = word_valid & ~skid_valid;

    // The skid register loads every word taken from the fifo, whether or not the output register also takes
    // it, so that ro_ready does not reach its 65 enables.
    // clocked only by a take, and during reset for a two-state simulation
    wire skid_clk;

    tpp_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_last <= 1'b0;
            skid_data <= 64'd0;
        end else begin
            skid_last <= word_last;
            skid_data <= word_data;
        end
    end

    // next states for ro_ready high and low
    wire [64:0] held_word = {ro_last, ro_data};
    wire [64:0] new_word = take ? {word_last, word_data} : held_word;
    wire [64:0] word_ready_next = skid_valid ? {skid_last, skid_data} : new_word;
    wire [64:0] word_stalled_next = ro_valid ? held_word : new_word;
    wire        valid_ready_next = skid_valid | take;
    wire        valid_stalled_next = ro_valid | take;
    wire        skid_stalled_next = ro_valid & (skid_valid | take);

    // ro_ready arrives late in the cycle, so it only selects between the two prepared next states
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            ro_last <= 1'b0;
            ro_data <= 64'd0;
            skid_valid <= 1'b0;
            rd_done <= 1'b0;
        end else begin
            rd_done <= ro_valid & ro_ready & ro_last;
            ro_valid <= ro_ready ? valid_ready_next : valid_stalled_next;
            skid_valid <= ro_ready ? 1'b0 : skid_stalled_next;
            {ro_last, ro_data} <= ro_ready ? word_ready_next : word_stalled_next;
        end
    end

endmodule
