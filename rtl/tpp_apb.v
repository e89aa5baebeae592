module tpp_apb (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        clk_domain_up,

    input  wire [11:2] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [29:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         req,
    output reg  [11:2] req_addr,
    output reg  [29:0] req_wdata,
    output reg         req_write,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_err
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    reg [1:0] state;
    reg       psel_q;
    reg       penable_q;

    wire ack_sync;

    tpp_sync #(
        .WIDTH (1)
    ) u_sync_ack (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // an abandoned request may still be acknowledged after a reset, so a new
    // request waits until the synchronizer shows the acknowledgment itself
    reg [1:0] warm;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= 2'd0;
        end else begin
            warm <= {warm[0], 1'b1};
        end
    end

    wire start = (state == IDLE) & psel_q & ((warm[1] & ~ack_sync) | ~clk_domain_up);

    // pin registers, address and data held from the start until the acknowledgment
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            psel_q <= 1'b0;
            penable_q <= 1'b0;
            req_addr <= 10'd0;
            req_wdata <= 30'd0;
            req_write <= 1'b0;
        end else begin
            psel_q <= psel;
            penable_q <= penable;
            if ((state != WAIT) && !start) begin
                req_addr <= paddr;
                req_wdata <= pwdata;
                req_write <= pwrite;
            end
        end
    end

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            req <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (clk_domain_up) begin
                            req <= 1'b1;
                            state <= WAIT;
                        end else begin
                            pready <= 1'b1;
                            pslverr <= 1'b1;
                            prdata <= 32'd0;
                            state <= DONE;
                        end
                    end
                end
                WAIT: begin
                    if (!clk_domain_up) begin
                        req <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        prdata <= 32'd0;
                        state <= DONE;
                    end else if (ack_sync) begin
                        req <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= ack_err;
                        prdata <= ack_rdata;
                        state <= DONE;
                    end
                end
                default: begin
                    // the pin registers still show the finished access for two cycles
                    if (!penable_q)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
