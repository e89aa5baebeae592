module tpp_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req,
    input  wire         front_down,
    output reg          down_taken,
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

    // the front end has seen this domain's reset and holds no request (tpp_apb, down_seen)
    wire front_down_sync;

    tpp_sync #(
        .WIDTH (1)
    ) u_sync_down (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (front_down),
        .q     (front_down_sync)
    );

    reg [15:0] overruns;
    reg [15:0] pretrig_ignored_count;
    reg [15:0] decision_ignored_count;
    reg        armed;
    reg        pos_read1;
    reg        pos_read2;

    // A request left over from before a reset is not served: the bus must be seen idle once the synchronizer
    // output is valid, and after the front end has shown that it saw this reset, since until then it can still
    // raise a request that it will end with PSLVERR when the reset reaches it.
    // down_taken says that this side has taken down_seen since its reset; it is also the answer to the front end,
    // which holds down_seen until it has taken this through its own synchronizer (tpp_apb, u_sync_taken)
    reg [1:0] warm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            down_taken <= 1'b0;
        else if (front_down_sync)
            down_taken <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= 2'd0;
        end else begin
            warm <= {warm[0], 1'b1};
        end
    end

    wire serve = req_sync & armed;

    // request capture
    // The pclk side holds address, data and direction until the acknowledge returns. They are copied
    // once, in the first cycle of the synchronized request, so that only these loads see the crossing.
    reg        bus_valid;
    reg [9:0]  bus_word;
    reg [29:0] bus_wdata;
    reg        bus_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
            bus_word <= 10'd0;
            bus_wdata <= 30'd0;
            bus_write <= 1'b0;
        end else begin
            bus_valid <= serve;
            if (serve) begin
                bus_word <= req_addr;
                bus_wdata <= req_wdata;
                bus_write <= req_write;
            end
        end
    end

    // crossing check
    // The pclk side must hold the request unchanged from the edge at which the first synchronizer stage can
    // take it until the edge that copies it, through a presetn as well. These registers feed only the check.
    reg [40:0] held_last;
    reg [40:0] held_before;

    always @(posedge clk) begin
        held_last <= {req_write, req_wdata, req_addr};
        held_before <= held_last;
        if (serve)
            assert (({req_write, req_wdata, req_addr} == held_last) && (held_last == held_before))
                else $error("APB request changed while the clk domain was taking it");
    end

    // address decode
    wire [4:0] index = bus_word[4:0];
    wire is_low = bus_word[9:4] == 6'd0;
    wire is_nl = bus_word[9:5] == 5'd1;
    wire is_chan = (bus_word[9:5] == 5'd2) & (index <= 5'd20);
    wire is_pos = bus_word[9:8] == 2'd1;
    wire is_config = is_low & (index >= 5'd1) & (index <= 5'd5);
    wire is_status = is_low & ((index == 5'd0) | ((index >= 5'd8) & (index <= 5'd12)));
    wire mapped = is_config | is_status | is_nl | is_chan;

    reg        select_valid;
    reg        select_pos;
    reg        select_error;
    reg [5:0]  select_config;
    reg [4:0]  select_status;
    reg [31:0] select_nl;
    reg [20:0] select_chan;
    integer    slot;
    integer    entry;

    // The decode is used only in the cycle after bus_valid, so it is clocked only then.
    wire select_clk;

    tpp_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (bus_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_valid <= 1'b0;
        else
            select_valid <= bus_valid;
    end

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_pos <= 1'b0;
            select_error <= 1'b0;
            select_config <= 6'd0;
            select_status <= 5'd0;
            select_nl <= 32'd0;
            select_chan <= 21'd0;
        end else begin
            select_pos <= is_pos;
            select_error <= ~mapped | (bus_write & is_status);
            for (slot = 0; slot < 6; slot = slot + 1)
                select_config[slot] <= is_low & (index == slot[4:0]);
            for (slot = 0; slot < 5; slot = slot + 1)
                select_status[slot] <= is_low & (index == slot[4:0] + 5'd8);
            for (slot = 0; slot < 32; slot = slot + 1)
                select_nl[slot] <= is_nl & (index == slot[4:0]);
            for (slot = 0; slot < 21; slot = slot + 1)
                select_chan[slot] <= is_chan & (index == slot[4:0]);
        end
    end

    // read multiplexer
    wire [31:0] ctrl_word = {26'd0, cfg_nbins_m1};
    wire [31:0] cluster_word = {10'd0, cfg_min_hits, 2'd0, cfg_threshold};
    wire [31:0] fit_word = {19'd0, cfg_fit_len_m1, 2'd0, cfg_fit_start};
    wire [31:0] qwin_word = {2'd0, cfg_q1_last, 2'd0, cfg_q1_first, 2'd0, cfg_q0_last, 2'd0, cfg_q0_first};
    wire [31:0] filter_word = {3'd0, cfg_xtalk, cfg_lambda_short, cfg_lambda_long, cfg_alpha};
    wire [31:0] status_word = {20'd0, bist_on, reading, list_pending, acquiring, queued, free_mask, sb_busy};

    reg [31:0] read_value;

    always @(*) begin
        read_value = {32{select_config[0]}} & 32'h54505031;
        read_value = read_value | ({32{select_config[1]}} & ctrl_word);
        read_value = read_value | ({32{select_config[2]}} & cluster_word);
        read_value = read_value | ({32{select_config[3]}} & fit_word);
        read_value = read_value | ({32{select_config[4]}} & qwin_word);
        read_value = read_value | ({32{select_config[5]}} & filter_word);
        read_value = read_value | ({32{select_status[0]}} & status_word);
        read_value = read_value | ({32{select_status[1]}} & {16'd0, overruns});
        read_value = read_value | ({32{select_status[2]}} & {16'd0, pretrig_ignored_count});
        read_value = read_value | ({32{select_status[3]}} & {16'd0, decision_ignored_count});
        read_value = read_value | ({32{select_status[4]}} & {16'd0, events});
        for (entry = 0; entry < 32; entry = entry + 1)
            read_value = read_value | ({32{select_nl[entry]}} & {25'd0, cfg_nl[7*entry +: 7]});
        for (entry = 0; entry < 21; entry = entry + 1) begin
            read_value[11:0] = read_value[11:0] | ({12{select_chan[entry]}} & cfg_ped[12*entry +: 12]);
            read_value[24:16] = read_value[24:16] | ({9{select_chan[entry]}} & cfg_gain[9*entry +: 9]);
        end
    end

    // The read word is registered once before the answer, because the multiplexer gathers the channel
    // tables from the filter lanes' side of the block. The answer leaves one clk cycle later.
    reg        read_valid;
    reg        read_error;
    reg [31:0] read_word;

    wire read_clk;

    tpp_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (select_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= select_valid & ~select_pos;
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_error <= 1'b0;
            read_word <= 32'd0;
        end else begin
            read_error <= select_error;
            read_word <= (select_error | bus_write) ? 32'd0 : read_value;
        end
    end

    wire pos_refused = table_lock | bist_on;
    wire pos_access = select_valid & select_pos & ~pos_refused;
    wire reg_write = select_valid & ~select_pos & bus_write & ~select_error;

    // table access in the same cycle as the lock test, so that a pretrigger taken in that cycle refuses it
    assign tbl_men = pos_access;
    assign tbl_wen = bus_write;
    assign tbl_addr = bus_word[7:0];
    assign tbl_wdata = bus_wdata[15:0];

    // handshake
    // An answer is dropped if the request fell meanwhile, which a reset of the pclk side can do.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            ack <= 1'b0;
            pos_read1 <= 1'b0;
            pos_read2 <= 1'b0;
        end else begin
            pos_read1 <= pos_access & ~bus_write;
            pos_read2 <= pos_read1;
            if (!req_sync && warm[1] && down_taken)
                armed <= 1'b1;
            else if (serve)
                armed <= 1'b0;
            if (!req_sync) begin
                ack <= 1'b0;
            end else if (select_valid && select_pos) begin
                ack <= (bus_write | pos_refused) & ~armed;
            end else if (read_valid) begin
                ack <= ~armed;
            end else if (pos_read2) begin
                ack <= ~armed;
            end
        end
    end

    // The answer has no reset: the pclk side can still take it after rst_n has fallen, until the acknowledge's
    // fall has passed the pclk synchronizer, so rst_n must not clear it. Its loads come only from registers
    // that are already low when rst_n falls after an acknowledge, and it is written before each acknowledge.
    always @(posedge clk) begin
        if (req_sync) begin
            if (select_valid && select_pos) begin
                ack_err <= pos_refused;
                ack_rdata <= 32'd0;
            end else if (read_valid) begin
                ack_err <= read_error;
                ack_rdata <= read_word;
            end else if (pos_read2) begin
                ack_rdata <= {16'd0, pos_rdata};
            end
        end
    end

    // configuration registers
    // Each register and table entry has its own clock gate, opened by its write, so the flops hold
    // without a load multiplexer and see no clock edge between writes. Every gate in this block is also
    // open while reset is asserted, because a two-state simulation that starts in reset sees no reset
    // edge, and the flops behind a closed gate would keep their start values.
    wire [4:0]  word_write;
    wire [31:0] nl_write;
    wire [20:0] chan_write;
    wire [4:0]  word_clk;
    wire [31:0] nl_clk;
    wire [20:0] chan_clk;

    assign word_write = ({5{reg_write}} & select_config[5:1]) | {5{~rst_n}};
    assign nl_write = ({32{reg_write}} & select_nl) | {32{~rst_n}};
    assign chan_write = ({21{reg_write}} & select_chan) | {21{~rst_n}};

    genvar gate;
    generate
        for (gate = 0; gate < 5; gate = gate + 1) begin : g_word_gate
            tpp_clock_gate u_gate (
                .clk     (clk),
                .enable  (word_write[gate]),
                .scan_en (scan_en),
                .gclk    (word_clk[gate])
            );
        end

        for (gate = 0; gate < 32; gate = gate + 1) begin : g_nl
            tpp_clock_gate u_gate (
                .clk     (clk),
                .enable  (nl_write[gate]),
                .scan_en (scan_en),
                .gclk    (nl_clk[gate])
            );

            always @(posedge nl_clk[gate] or negedge rst_n) begin
                if (!rst_n)
                    cfg_nl[7*gate +: 7] <= 7'd0;
                else
                    cfg_nl[7*gate +: 7] <= bus_wdata[6:0];
            end
        end

        for (gate = 0; gate < 21; gate = gate + 1) begin : g_chan
            tpp_clock_gate u_gate (
                .clk     (clk),
                .enable  (chan_write[gate]),
                .scan_en (scan_en),
                .gclk    (chan_clk[gate])
            );

            always @(posedge chan_clk[gate] or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_ped[12*gate +: 12] <= 12'd0;
                    cfg_gain[9*gate +: 9] <= 9'd256;
                end else begin
                    cfg_ped[12*gate +: 12] <= bus_wdata[11:0];
                    cfg_gain[9*gate +: 9] <= bus_wdata[24:16];
                end
            end
        end
    endgenerate

    always @(posedge word_clk[0] or negedge rst_n) begin
        if (!rst_n)
            cfg_nbins_m1 <= 6'd63;
        else
            cfg_nbins_m1 <= bus_wdata[5:0];
    end

    always @(posedge word_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_threshold <= 14'd0;
            cfg_min_hits <= 6'd1;
        end else begin
            cfg_threshold <= bus_wdata[13:0];
            cfg_min_hits <= bus_wdata[21:16];
        end
    end

    always @(posedge word_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_fit_start <= 6'd0;
            cfg_fit_len_m1 <= 5'd31;
        end else begin
            cfg_fit_start <= bus_wdata[5:0];
            cfg_fit_len_m1 <= bus_wdata[12:8];
        end
    end

    always @(posedge word_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_q0_first <= 6'd0;
            cfg_q0_last <= 6'd31;
            cfg_q1_first <= 6'd32;
            cfg_q1_last <= 6'd63;
        end else begin
            cfg_q0_first <= bus_wdata[5:0];
            cfg_q0_last <= bus_wdata[13:8];
            cfg_q1_first <= bus_wdata[21:16];
            cfg_q1_last <= bus_wdata[29:24];
        end
    end

    always @(posedge word_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            cfg_alpha <= 8'd0;
            cfg_lambda_long <= 8'd0;
            cfg_lambda_short <= 8'd0;
            cfg_xtalk <= 5'd0;
        end else begin
            cfg_alpha <= bus_wdata[7:0];
            cfg_lambda_long <= bus_wdata[15:8];
            cfg_lambda_short <= bus_wdata[23:16];
            cfg_xtalk <= bus_wdata[28:24];
        end
    end

    // counters
    wire [2:0] count_clk;
    wire       overruns_full = &overruns;
    wire       pretrig_ignored_full = &pretrig_ignored_count;
    wire       decision_ignored_near = &decision_ignored_count[15:1];
    wire       decision_ignored_full = decision_ignored_near & decision_ignored_count[0];

    // a step of two from 0xFFFE ends at 0xFFFF
    wire [1:0] decision_step = decision_ignored_near ? {1'b0, |decision_ignored} : decision_ignored;

    tpp_clock_gate u_overrun_gate (
        .clk     (clk),
        .enable  ((overrun | ~rst_n) & ~overruns_full),
        .scan_en (scan_en),
        .gclk    (count_clk[0])
    );

    tpp_clock_gate u_pretrig_gate (
        .clk     (clk),
        .enable  ((pretrig_ignored | ~rst_n) & ~pretrig_ignored_full),
        .scan_en (scan_en),
        .gclk    (count_clk[1])
    );

    tpp_clock_gate u_decision_gate (
        .clk     (clk),
        .enable  (((decision_ignored != 2'd0) | ~rst_n) & ~decision_ignored_full),
        .scan_en (scan_en),
        .gclk    (count_clk[2])
    );

    always @(posedge count_clk[0] or negedge rst_n) begin
        if (!rst_n)
            overruns <= 16'd0;
        else
            overruns <= overruns + 16'd1;
    end

    always @(posedge count_clk[1] or negedge rst_n) begin
        if (!rst_n)
            pretrig_ignored_count <= 16'd0;
        else
            pretrig_ignored_count <= pretrig_ignored_count + 16'd1;
    end

    always @(posedge count_clk[2] or negedge rst_n) begin
        if (!rst_n)
            decision_ignored_count <= 16'd0;
        else
            decision_ignored_count <= decision_ignored_count + {14'd0, decision_step};
    end

endmodule
