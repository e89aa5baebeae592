module tpp_config (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req,
    input  wire [11:2]  req_addr,
    input  wire [29:0]  req_wdata,
    input  wire         req_write,
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_err,

    output reg  [5:0]   cfg_nbins_m1,
    output reg  [13:0]  cfg_threshold,
    output reg  [5:0]   cfg_min_hits,
    output reg  [5:0]   cfg_fit_start,
    output reg  [4:0]   cfg_fit_len_m1,
    output reg  [5:0]   cfg_q0_first,
    output reg  [5:0]   cfg_q0_last,
    output reg  [5:0]   cfg_q1_first,
    output reg  [5:0]   cfg_q1_last,
    output reg  [7:0]   cfg_alpha,
    output reg  [7:0]   cfg_lambda_long,
    output reg  [7:0]   cfg_lambda_short,
    output reg  [4:0]   cfg_xtalk,
    output reg  [223:0] cfg_nl,
    output reg  [251:0] cfg_ped,
    output reg  [188:0] cfg_gain,

    input  wire         sb_busy,
    input  wire [3:0]   free_mask,
    input  wire [2:0]   queued,
    input  wire         acquiring,
    input  wire         list_pending,
    input  wire         reading,
    input  wire         bist_on,
    input  wire [15:0]  events,
    input  wire         overrun,
    input  wire         pretrig_ignored,
    input  wire [1:0]   decision_ignored,

    input  wire         table_lock,
    output wire         tbl_men,
    output wire         tbl_wen,
    output wire [7:0]   tbl_addr,
    output wire [15:0]  tbl_wdata,
    input  wire [15:0]  pos_rdata
);

    wire req_sync;

    tpp_sync #(
        .WIDTH (1)
    ) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    reg [15:0] overruns;
    reg [15:0] pretrig_ignored_count;
    reg [15:0] decision_ignored_count;
    reg        armed;
    reg        pos_read1;
    reg        pos_read2;

    // a request left over from before a reset is not served, so the bus must
    // be seen idle once the synchronizer output is valid
    reg [1:0] warm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= 2'd0;
        end else begin
            warm <= {warm[0], 1'b1};
        end
    end

    wire serve = req_sync & armed;

    // address decode
    wire [9:0] word = req_addr[11:2];
    wire [4:0] index = word[4:0];
    wire is_nl = word[9:5] == 5'd1;
    wire is_chan = (word[9:5] == 5'd2) & (index <= 5'd20);
    wire is_pos = word[9:8] == 2'd1;
    wire pos_refused = table_lock | bist_on;

    reg [31:0] read_value;
    reg        mapped;
    reg        read_only;

    always @(*) begin
        read_value = 32'd0;
        mapped = 1'b1;
        read_only = 1'b0;
        case (word)
            10'd0: begin
                read_value = 32'h54505031;
                read_only = 1'b1;
            end
            10'd1: read_value = {26'd0, cfg_nbins_m1};
            10'd2: read_value = {10'd0, cfg_min_hits, 2'd0, cfg_threshold};
            10'd3: read_value = {19'd0, cfg_fit_len_m1, 2'd0, cfg_fit_start};
            10'd4: read_value = {2'd0, cfg_q1_last, 2'd0, cfg_q1_first, 2'd0, cfg_q0_last, 2'd0, cfg_q0_first};
            10'd5: read_value = {3'd0, cfg_xtalk, cfg_lambda_short, cfg_lambda_long, cfg_alpha};
            10'd8: begin
                read_value = {20'd0, bist_on, reading, list_pending, acquiring, queued, free_mask, sb_busy};
                read_only = 1'b1;
            end
            10'd9: begin
                read_value = {16'd0, overruns};
                read_only = 1'b1;
            end
            10'd10: begin
                read_value = {16'd0, pretrig_ignored_count};
                read_only = 1'b1;
            end
            10'd11: begin
                read_value = {16'd0, decision_ignored_count};
                read_only = 1'b1;
            end
            10'd12: begin
                read_value = {16'd0, events};
                read_only = 1'b1;
            end
            default: begin
                if (is_nl)
                    read_value = {25'd0, cfg_nl[7*index +: 7]};
                else if (is_chan)
                    read_value = {7'd0, cfg_gain[9*index +: 9], 4'd0, cfg_ped[12*index +: 12]};
                else
                    mapped = 1'b0;
            end
        endcase
    end

    wire error = ~mapped | (req_write & read_only);
    wire pos_access = serve & is_pos & ~pos_refused;
    wire reg_write = serve & ~is_pos & req_write & ~error;

    // table access in the serving cycle, so that a pretrigger taken in the same cycle refuses it
    assign tbl_men = pos_access;
    assign tbl_wen = req_write;
    assign tbl_addr = word[7:0];
    assign tbl_wdata = req_wdata[15:0];

    // handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            ack <= 1'b0;
            ack_rdata <= 32'd0;
            ack_err <= 1'b0;
            pos_read1 <= 1'b0;
            pos_read2 <= 1'b0;
        end else begin
            pos_read1 <= pos_access & ~req_write;
            pos_read2 <= pos_read1;
            if (!req_sync && warm[1])
                armed <= 1'b1;
            else if (serve)
                armed <= 1'b0;
            if (!req_sync) begin
                ack <= 1'b0;
            end else if (serve && is_pos) begin
                ack <= req_write | pos_refused;
                ack_err <= pos_refused;
                ack_rdata <= 32'd0;
            end else if (serve) begin
                ack <= 1'b1;
                ack_err <= error;
                ack_rdata <= (error | req_write) ? 32'd0 : read_value;
            end else if (pos_read2) begin
                // a request dropped by a reset meanwhile is not answered
                ack <= ~armed;
                ack_rdata <= {16'd0, pos_rdata};
            end
        end
    end

    // configuration registers
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_nbins_m1 <= 6'd63;
            cfg_threshold <= 14'd0;
            cfg_min_hits <= 6'd1;
            cfg_fit_start <= 6'd0;
            cfg_fit_len_m1 <= 5'd31;
            cfg_q0_first <= 6'd0;
            cfg_q0_last <= 6'd31;
            cfg_q1_first <= 6'd32;
            cfg_q1_last <= 6'd63;
            cfg_alpha <= 8'd0;
            cfg_lambda_long <= 8'd0;
            cfg_lambda_short <= 8'd0;
            cfg_xtalk <= 5'd0;
            cfg_nl <= 224'd0;
            cfg_ped <= 252'd0;
            for (k = 0; k < 21; k = k + 1)
                cfg_gain[9*k +: 9] <= 9'd256;
        end else if (reg_write) begin
            case (word)
                10'd1: begin
                    cfg_nbins_m1 <= req_wdata[5:0];
                end
                10'd2: begin
                    cfg_threshold <= req_wdata[13:0];
                    cfg_min_hits <= req_wdata[21:16];
                end
                10'd3: begin
                    cfg_fit_start <= req_wdata[5:0];
                    cfg_fit_len_m1 <= req_wdata[12:8];
                end
                10'd4: begin
                    cfg_q0_first <= req_wdata[5:0];
                    cfg_q0_last <= req_wdata[13:8];
                    cfg_q1_first <= req_wdata[21:16];
                    cfg_q1_last <= req_wdata[29:24];
                end
                10'd5: begin
                    cfg_alpha <= req_wdata[7:0];
                    cfg_lambda_long <= req_wdata[15:8];
                    cfg_lambda_short <= req_wdata[23:16];
                    cfg_xtalk <= req_wdata[28:24];
                end
                default: begin
                    for (k = 0; k < 32; k = k + 1) begin
                        if (is_nl && index == k)
                            cfg_nl[7*k +: 7] <= req_wdata[6:0];
                    end
                    for (k = 0; k < 21; k = k + 1) begin
                        if (!is_nl && index == k) begin
                            cfg_ped[12*k +: 12] <= req_wdata[11:0];
                            cfg_gain[9*k +: 9] <= req_wdata[24:16];
                        end
                    end
                end
            endcase
        end
    end

    // counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overruns <= 16'd0;
            pretrig_ignored_count <= 16'd0;
            decision_ignored_count <= 16'd0;
        end else begin
            overruns <= overruns + {15'd0, overrun};
            pretrig_ignored_count <= pretrig_ignored_count + {15'd0, pretrig_ignored};
            decision_ignored_count <= decision_ignored_count + {14'd0, decision_ignored};
        end
    end

endmodule
