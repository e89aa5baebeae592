module tpp_fit_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         wr0_en,
    input  wire [4:0]   wr0_center,
    input  wire [95:0]  wr0_entry,
    input  wire         wr1_en,
    input  wire [4:0]   wr1_center,
    input  wire [95:0]  wr1_entry,
    // the parity bit of a bank read is implied by the bank
    // verilator lint_off UNUSEDSIGNAL
    input  wire [4:0]   rd0_center,
    // verilator lint_on UNUSEDSIGNAL
    output wire [95:0]  rd0_entry,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [4:0]   rd1_center,
    // verilator lint_on UNUSEDSIGNAL
    output wire [95:0]  rd1_entry,
    input  wire [4:0]   rd2_center,
    output wire [95:0]  rd2_entry,
    output wire [113:0] counts
);

// entry c at [96c +: 96], c = 1 to 19
wire [20*96-1:0] entries;

// write data per bank
wire [95:0] even_data = clear ? {96{1'b0}} : wr0_entry;
wire [95:0] odd_data = clear ? {96{1'b0}} : wr1_entry;

genvar center;

generate
    for (center = 1; center <= 19; center = center + 1) begin : g_entry
        localparam [4:0] CENTER = center;
        reg  [95:0] entry;
        wire        entry_clk;

        // even centers belong to write port 0, odd centers to write port 1
        wire write = (center % 2 == 0) ? wr0_en && wr0_center == CENTER : wr1_en && wr1_center == CENTER;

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
            else
                entry <= (center % 2 == 0) ? even_data : odd_data;
        end

        assign entries[center*96 +: 96] = entry;
        assign counts[(center-1)*6 +: 6] = entry[5:0];
    end
endgenerate

// Index 0 of a read port is never used. It repeats a real entry so that no
// constant enters the read multiplexers.
assign entries[0 +: 96] = entries[96 +: 96];

// banks, index = center / 2
wire [10*96-1:0] even_bank;
wire [10*96-1:0] odd_bank;

generate
    for (center = 0; center < 10; center = center + 1) begin : g_bank
        assign even_bank[center*96 +: 96] = entries[(center == 0 ? 2 : 2*center)*96 +: 96];
        assign odd_bank[center*96 +: 96] = entries[(2*center+1)*96 +: 96];
    end
endgenerate

assign rd0_entry = even_bank[rd0_center[4:1]*96 +: 96];
assign rd1_entry = odd_bank[rd1_center[4:1]*96 +: 96];
assign rd2_entry = entries[rd2_center*96 +: 96];

endmodule
