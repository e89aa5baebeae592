module tpp_fit_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire [8:0]   wr0_select,
    input  wire [95:0]  wr0_entry,
    input  wire [9:0]   wr1_select,
    input  wire [95:0]  wr1_entry,
    input  wire [17:0]  rd0_select,
    output reg  [95:0]  rd0_entry,
    input  wire [19:0]  rd1_select,
    output reg  [95:0]  rd1_entry,
    input  wire [18:0]  rd2_select,
    output reg  [95:0]  rd2_entry,
    output wire [113:0] counts
);

// Centers are numbered 1 to 19. The even bank holds centers 2 to 18 and the
// odd bank centers 1 to 19, center c in slot (c - 1) / 2 of its bank. Every
// select is one-hot (or zero) and registered by its user. A bank read select
// comes in two copies, for the lower and the upper half of the entry.

// entry c at [96(c-1) +: 96]
wire [19*96-1:0] entries;

// write data per bank
wire [95:0] even_data = clear ? {96{1'b0}} : wr0_entry;
wire [95:0] odd_data = clear ? {96{1'b0}} : wr1_entry;

genvar center;

generate
    for (center = 1; center <= 19; center = center + 1) begin : g_entry
        localparam SLOT = (center - 1) / 2;
        localparam EVEN = (center % 2) == 0;
        reg  [95:0] entry;
        wire        entry_clk;
        wire        write;

        if (EVEN) begin : g_even
            assign write = wr0_select[SLOT];
        end else begin : g_odd
            assign write = wr1_select[SLOT];
        end

        // Each entry has its own clock gate, so a flop needs no load multiplexer
        // and every entry of a bank shares the bank's write data.
        tpp_clock_gate u_gate (
            .clk     (clk),
            .enable  (clear | write),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n)
                entry <= {96{1'b0}};
            else if (EVEN)
                entry <= even_data;
            else
                entry <= odd_data;
        end

        assign entries[(center-1)*96 +: 96] = entry;
        assign counts[(center-1)*6 +: 6] = entry[5:0];
    end
endgenerate

// read ports, AND-OR of the one-hot selects
integer slot;

always @* begin
    rd0_entry = {96{1'b0}};
    rd1_entry = {96{1'b0}};
    rd2_entry = {96{1'b0}};
    for (slot = 0; slot < 9; slot = slot + 1) begin
        rd0_entry[47:0] = rd0_entry[47:0] | ({48{rd0_select[slot]}} & entries[(2*slot+1)*96 +: 48]);
        rd0_entry[95:48] = rd0_entry[95:48] | ({48{rd0_select[9+slot]}} & entries[(2*slot+1)*96+48 +: 48]);
    end
    for (slot = 0; slot < 10; slot = slot + 1) begin
        rd1_entry[47:0] = rd1_entry[47:0] | ({48{rd1_select[slot]}} & entries[(2*slot)*96 +: 48]);
        rd1_entry[95:48] = rd1_entry[95:48] | ({48{rd1_select[10+slot]}} & entries[(2*slot)*96+48 +: 48]);
    end
    for (slot = 0; slot < 19; slot = slot + 1)
        rd2_entry = rd2_entry | ({96{rd2_select[slot]}} & entries[slot*96 +: 96]);
end

endmodule
