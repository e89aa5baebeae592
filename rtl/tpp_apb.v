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
    input  wire        ack_err,
    output reg         down_seen,
    input  wire        down_taken
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    reg [1:0] state;
    reg       psel_q;
    reg       penable_q;
    reg       follow;
    reg       current;

    wire ack_sync;

    tpp_sync #(
        .WIDTH (1)
    ) u_sync_ack (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    wire taken_sync;

    tpp_sync #(
        .WIDTH (1)
    ) u_sync_taken (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (down_taken),
        .q     (taken_sync)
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

    // clk_domain_up changes only at pclk edges (tpp_domain_monitor), so that the start, the state, the request
    // and the answer all take one value of it at an edge. A request waits while down_seen is high.
    wire start = (state == IDLE) & psel_q & ((current & ~ack_sync & ~down_seen) | ~clk_domain_up);

    // down_seen tells the clk side that this side has seen the clk domain in reset, or is in reset itself, and
    // holds no request: the clk side serves nothing after its own reset until it has taken this through its
    // synchronizer (tpp_config, down_taken), so that it never serves a request that was raised before this side
    // saw the reset and that this side then ends with PSLVERR. down_seen stays high until the clk side's answer,
    // down_taken, has come back through u_sync_taken while the view shows the clk domain up, so the clk side
    // takes it whatever the clock ratio and the spacing of the two resets. down_taken is cleared by the clk domain's
    // reset, which reaches u_sync_taken within a pclk period of the view's first stage, and the view stays down
    // for at least two pclk edges after that: a high seen while the view is up is the answer to this reset.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            down_seen <= 1'b1;
        else if (!clk_domain_up)
            down_seen <= 1'b1;
        else if (taken_sync)
            down_seen <= 1'b0;
    end

    // pin registers
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            psel_q <= 1'b0;
            penable_q <= 1'b0;
        end else begin
            psel_q <= psel;
            penable_q <= penable;
        end
    end

    // held request
    // Address, data and direction have no reset, because presetn can fall while the clk domain is copying a
    // request. Their load enable is a single flop that is already low while a request is raised, so a reset
    // cannot disturb them. They follow the pins again from the fourth edge after a reset and are unknown
    // until then, and a request is raised only after they have followed the pins for a cycle.
    always @(posedge pclk) begin
        if (follow) begin
            req_addr <= paddr;
            req_wdata <= pwdata;
            req_write <= pwrite;
        end
    end

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            req <= 1'b0;
            follow <= 1'b0;
            current <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            // the request is high only in WAIT, the one state in which the clk side can answer it
            req <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            follow <= warm[1];
            current <= follow;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (clk_domain_up) begin
                            req <= 1'b1;
                            follow <= 1'b0;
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
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        prdata <= 32'd0;
                        state <= DONE;
                    end else if (ack_sync) begin
                        pready <= 1'b1;
                        pslverr <= ack_err;
                        prdata <= ack_rdata;
                        state <= DONE;
                    end else begin
                        req <= 1'b1;
                        follow <= 1'b0;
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
