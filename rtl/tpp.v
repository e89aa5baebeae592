`ifndef TPP_FILTER_LANES
`define TPP_FILTER_LANES 2
`endif

module tpp #(
    parameter FILTER_LANES = `TPP_FILTER_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [209:0] adc_row,
    input  wire         adc_valid,

    output wire [127:0] cand_data,
    output wire         cand_valid,
    output wire         cand_last,
    input  wire         cand_ready,

    output wire [63:0]  ro_data,
    output wire         ro_valid,
    output wire         ro_last,
    input  wire         ro_ready,

    input  wire         sb_pretrig,
    input  wire         sb_accept,
    input  wire         sb_clear,
    output wire         sb_busy,
    output wire         sb_taken,

    input  wire         bist_en,
    input  wire [2:0]   bist_sel,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din,
    input  wire [63:0]  bist_bm,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    output wire [63:0]  bist_dout,

    // byte lanes and the two top data bits are not decoded
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    // verilator lint_on UNUSEDSIGNAL
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]   scan_out
);

    localparam LANES = FILTER_LANES;
    localparam P = (FILTER_LANES == 2) ? 1 : 2;

    // chains are stitched in the flow
    assign scan_out = 8'd0;

    // resets
    wire rst_clk_n;
    wire rst_pclk_n;
    wire clk_domain_up_p;

    tpp_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_clk_n)
    );

    tpp_reset_sync u_rst_pclk (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (rst_pclk_n)
    );

    // the pclk side's view of the clk domain's reset, synchronized when rst_n falls as well as when it rises
    tpp_domain_monitor u_rst_mon (
        .pclk       (pclk),
        .rst_pclk_n (rst_pclk_n),
        .rst_n_in   (rst_n),
        .up         (clk_domain_up_p)
    );

    // processing clock
    // One gate for each unit, so that each gate can stand among its own registers and open late in the
    // tree, close to their clock arrival.
    wire proc_enable;
    wire gclk_cluster;

    tpp_clock_gate u_cluster_gate (
        .clk     (clk),
        .enable  (proc_enable),
        .scan_en (scan_en),
        .gclk    (gclk_cluster)
    );

    wire gclk_hit0;

    tpp_clock_gate u_hit0_gate (
        .clk     (clk),
        .enable  (proc_enable),
        .scan_en (scan_en),
        .gclk    (gclk_hit0)
    );

    wire gclk_hit1;

    tpp_clock_gate u_hit1_gate (
        .clk     (clk),
        .enable  (proc_enable),
        .scan_en (scan_en),
        .gclk    (gclk_hit1)
    );

    wire gclk_regfile;

    tpp_clock_gate u_regfile_gate (
        .clk     (clk),
        .enable  (proc_enable),
        .scan_en (scan_en),
        .gclk    (gclk_regfile)
    );

    wire gclk_selector;

    tpp_clock_gate u_selector_gate (
        .clk     (clk),
        .enable  (proc_enable),
        .scan_en (scan_en),
        .gclk    (gclk_selector)
    );

    // configuration
    wire [5:0]   cfg_nbins_m1;
    wire [13:0]  cfg_threshold;
    wire [5:0]   cfg_min_hits;
    wire [5:0]   cfg_fit_start;
    wire [4:0]   cfg_fit_len_m1;
    wire [5:0]   cfg_q0_first;
    wire [5:0]   cfg_q0_last;
    wire [5:0]   cfg_q1_first;
    wire [5:0]   cfg_q1_last;
    wire [7:0]   cfg_alpha;
    wire [7:0]   cfg_lambda_long;
    wire [7:0]   cfg_lambda_short;
    wire [4:0]   cfg_xtalk;
    wire [223:0] cfg_nl;
    wire [251:0] cfg_ped;
    wire [188:0] cfg_gain;

    // row input
    wire [8:0]         seq_tag;
    wire               row_accept;
    wire               overrun;
    wire [209:0]       row_data;
    wire [8:0]         row_tag;
    wire [LANES-1:0]   lane_valid;
    wire [LANES*5-1:0] lane_channel;
    wire [LANES*10-1:0] lane_sample;
    wire [LANES*9-1:0] lane_tag;
    wire               adc_active;

    tpp_adc_in #(
        .LANES (LANES)
    ) u_adc_in (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .scan_en      (scan_en),
        .adc_row      (adc_row),
        .adc_valid    (adc_valid),
        .seq_tag      (seq_tag),
        .row_accept   (row_accept),
        .overrun      (overrun),
        .row_data     (row_data),
        .row_tag      (row_tag),
        .lane_valid   (lane_valid),
        .lane_channel (lane_channel),
        .lane_sample  (lane_sample),
        .lane_tag     (lane_tag),
        .tag_active   (adc_active)
    );

    // filter lanes
    wire [LANES-1:0]    filter_valid;
    wire [LANES*5-1:0]  filter_channel;
    wire [LANES*12-1:0] filter_sample;
    wire [LANES*9-1:0]  filter_tag;
    wire [LANES-1:0]    filter_active;

    genvar j;

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_filter
            tpp_filter_lane #(
                .LANE  (j),
                .LANES (LANES)
            ) u_filter_lane (
                .clk              (clk),
                .rst_n            (rst_clk_n),
                .in_valid         (lane_valid[j]),
                .in_channel       (lane_channel[5*j +: 5]),
                .in_sample        (lane_sample[10*j +: 10]),
                .in_tag           (lane_tag[9*j +: 9]),
                .cfg_nl           (cfg_nl),
                .cfg_ped          (cfg_ped),
                .cfg_gain         (cfg_gain),
                .cfg_alpha        (cfg_alpha),
                .cfg_lambda_long  (cfg_lambda_long),
                .cfg_lambda_short (cfg_lambda_short),
                .out_valid        (filter_valid[j]),
                .out_channel      (filter_channel[5*j +: 5]),
                .out_sample       (filter_sample[12*j +: 12]),
                .out_tag          (filter_tag[9*j +: 9]),
                .tag_active       (filter_active[j])
            );
        end
    endgenerate

    // crosstalk
    wire               xt_valid;
    wire [4:0]         xt_first;
    wire [LANES-1:0]   xt_mask;
    wire [LANES*12-1:0] xt_data;
    wire [8:0]         xt_tag;
    wire               xt_last;
    wire               crosstalk_active;

    tpp_crosstalk #(
        .LANES (LANES)
    ) u_crosstalk (
        .clk        (clk),
        .rst_n      (rst_clk_n),
        .in_valid   (filter_valid),
        .in_channel (filter_channel),
        .in_sample  (filter_sample),
        .in_tag     (filter_tag),
        .cfg_xtalk  (cfg_xtalk),
        .xt_valid   (xt_valid),
        .xt_first   (xt_first),
        .xt_mask    (xt_mask),
        .xt_data    (xt_data),
        .xt_tag     (xt_tag),
        .xt_last    (xt_last),
        .tag_active (crosstalk_active)
    );

    // cluster finder
    wire [P-1:0]    hit0_valid;
    wire [P*5-1:0]  hit0_center;
    wire [P*12-1:0] hit0_left;
    wire [P*12-1:0] hit0_mid;
    wire [P*12-1:0] hit0_right;
    wire [8:0]      hit0_tag;
    wire [P-1:0]    hit1_valid;
    wire [P*5-1:0]  hit1_center;
    wire [P*12-1:0] hit1_left;
    wire [P*12-1:0] hit1_mid;
    wire [P*12-1:0] hit1_right;
    wire [8:0]      hit1_tag;
    wire            cluster_active;

    tpp_cluster #(
        .LANES (LANES)
    ) u_cluster (
        .clk           (gclk_cluster),
        .rst_n         (rst_clk_n),
        .xt_valid      (xt_valid),
        .xt_first      (xt_first),
        .xt_mask       (xt_mask),
        .xt_data       (xt_data),
        .xt_tag        (xt_tag),
        .xt_last       (xt_last),
        .cfg_threshold (cfg_threshold),
        .hit0_valid    (hit0_valid),
        .hit0_center   (hit0_center),
        .hit0_left     (hit0_left),
        .hit0_mid      (hit0_mid),
        .hit0_right    (hit0_right),
        .hit0_tag      (hit0_tag),
        .hit1_valid    (hit1_valid),
        .hit1_center   (hit1_center),
        .hit1_left     (hit1_left),
        .hit1_mid      (hit1_mid),
        .hit1_right    (hit1_right),
        .hit1_tag      (hit1_tag),
        .tag_active    (cluster_active)
    );

    // table access and memory test
    wire        table_lock;
    wire        tbl_men;
    wire        tbl_wen;
    wire [7:0]  tbl_addr;
    wire [15:0] tbl_wdata;
    wire        bist_on;
    wire [3:0]  eb_bist_men;
    wire [1:0]  pos_bist_men;
    wire        sram_bist_wen;
    wire        sram_bist_ren;
    wire [7:0]  sram_bist_addr;
    wire [63:0] sram_bist_din;
    wire [63:0] sram_bist_bm;
    wire [63:0]  eb_rdata;
    wire [1:0]   eb_select;
    wire [15:0] pos0_rdata;
    wire [15:0] pos1_rdata;

    // hit lanes
    wire        acc_enable;
    wire [1:0]  acc_event;
    wire [17:0] rf_rd0_select;
    wire [95:0] rf_rd0_entry;
    wire [8:0]  rf_wr0_select;
    wire [95:0] rf_wr0_entry;
    wire [19:0] rf_rd1_select;
    wire [95:0] rf_rd1_entry;
    wire [9:0]  rf_wr1_select;
    wire [95:0] rf_wr1_entry;
    wire        hit0_active;
    wire        hit1_active;

    tpp_hit_lane #(
        .PARITY (0),
        .SLOTS  (P)
    ) u_hit_lane0 (
        .clk            (clk),
        .gclk           (gclk_hit0),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .hit_valid      (hit0_valid),
        .hit_center     (hit0_center),
        .hit_left       (hit0_left),
        .hit_mid        (hit0_mid),
        .hit_right      (hit0_right),
        .hit_tag        (hit0_tag),
        .cfg_fit_start  (cfg_fit_start),
        .cfg_fit_len_m1 (cfg_fit_len_m1),
        .cfg_q0_first   (cfg_q0_first),
        .cfg_q0_last    (cfg_q0_last),
        .cfg_q1_first   (cfg_q1_first),
        .cfg_q1_last    (cfg_q1_last),
        .acc_enable     (acc_enable),
        .acc_event      (acc_event),
        .rf_rd_select   (rf_rd0_select),
        .rf_rd_entry    (rf_rd0_entry),
        .rf_wr_select   (rf_wr0_select),
        .rf_wr_entry    (rf_wr0_entry),
        .tbl_men        (tbl_men),
        .tbl_wen        (tbl_wen),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .bist_en        (bist_on),
        .bist_men       (pos_bist_men[0]),
        .bist_wen       (sram_bist_wen),
        .bist_ren       (sram_bist_ren),
        .bist_addr      (sram_bist_addr),
        .bist_din       (sram_bist_din[15:0]),
        .bist_bm        (sram_bist_bm[15:0]),
        .pos_rdata      (pos0_rdata),
        .tag_active     (hit0_active)
    );

    // the second copy of the table is only written over the bus
    tpp_hit_lane #(
        .PARITY (1),
        .SLOTS  (P)
    ) u_hit_lane1 (
        .clk            (clk),
        .gclk           (gclk_hit1),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .hit_valid      (hit1_valid),
        .hit_center     (hit1_center),
        .hit_left       (hit1_left),
        .hit_mid        (hit1_mid),
        .hit_right      (hit1_right),
        .hit_tag        (hit1_tag),
        .cfg_fit_start  (cfg_fit_start),
        .cfg_fit_len_m1 (cfg_fit_len_m1),
        .cfg_q0_first   (cfg_q0_first),
        .cfg_q0_last    (cfg_q0_last),
        .cfg_q1_first   (cfg_q1_first),
        .cfg_q1_last    (cfg_q1_last),
        .acc_enable     (acc_enable),
        .acc_event      (acc_event),
        .rf_rd_select   (rf_rd1_select),
        .rf_rd_entry    (rf_rd1_entry),
        .rf_wr_select   (rf_wr1_select),
        .rf_wr_entry    (rf_wr1_entry),
        .tbl_men        (tbl_men & tbl_wen),
        .tbl_wen        (tbl_wen),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .bist_en        (bist_on),
        .bist_men       (pos_bist_men[1]),
        .bist_wen       (sram_bist_wen),
        .bist_ren       (sram_bist_ren),
        .bist_addr      (sram_bist_addr),
        .bist_din       (sram_bist_din[15:0]),
        .bist_bm        (sram_bist_bm[15:0]),
        .pos_rdata      (pos1_rdata),
        .tag_active     (hit1_active)
    );

    // register file
    wire         regfile_clear;
    wire [18:0]  rf_rd2_select;
    wire [95:0]  rf_rd2_entry;
    wire [113:0] counts;

    tpp_fit_regfile u_fit_regfile (
        .clk        (gclk_regfile),
        .rst_n      (rst_clk_n),
        .scan_en    (scan_en),
        .clear      (regfile_clear),
        .wr0_select (rf_wr0_select),
        .wr0_entry  (rf_wr0_entry),
        .wr1_select (rf_wr1_select),
        .wr1_entry  (rf_wr1_entry),
        .rd0_select (rf_rd0_select),
        .rd0_entry  (rf_rd0_entry),
        .rd1_select (rf_rd1_select),
        .rd1_entry  (rf_rd1_entry),
        .rd2_select (rf_rd2_select),
        .rd2_entry  (rf_rd2_entry),
        .counts     (counts)
    );

    // selector
    wire        list_start;
    wire        list_done;
    wire [1:0]  evt_buffer;
    wire [6:0]  evt_bins;
    wire [15:0] evt_number;

    tpp_selector u_selector (
        .clk          (gclk_selector),
        .rst_n        (rst_clk_n),
        .counts       (counts),
        .cfg_min_hits (cfg_min_hits),
        .start        (list_start),
        .evt_buffer   (evt_buffer),
        .evt_bins     (evt_bins),
        .evt_number   (evt_number),
        .rd_select    (rf_rd2_select),
        .rd_entry     (rf_rd2_entry),
        .cand_ready   (cand_ready),
        .cand_data    (cand_data),
        .cand_valid   (cand_valid),
        .cand_last    (cand_last),
        .done         (list_done)
    );

    // event buffer
    wire [1:0] wr_buffer;
    wire       wr_busy;
    wire       rd_start;
    wire [1:0] rd_buffer;
    wire [6:0] rd_bins;
    wire       rd_done;

    tpp_event_buffer u_event_buffer (
        .clk        (clk),
        .rst_n      (rst_clk_n),
        .scan_en    (scan_en),
        .row_accept (row_accept),
        .row_data   (row_data),
        .row_tag    (row_tag),
        .wr_buffer  (wr_buffer),
        .wr_busy    (wr_busy),
        .rd_start   (rd_start),
        .rd_buffer  (rd_buffer),
        .rd_bins    (rd_bins),
        .rd_done    (rd_done),
        .ro_ready   (ro_ready),
        .ro_data    (ro_data),
        .ro_valid   (ro_valid),
        .ro_last    (ro_last),
        .bist_en    (bist_on),
        .bist_men   (eb_bist_men),
        .bist_wen   (sram_bist_wen),
        .bist_ren   (sram_bist_ren),
        .bist_addr  (sram_bist_addr),
        .bist_din   (sram_bist_din),
        .bist_bm    (sram_bist_bm),
        .bist_select (eb_select),
        .bist_rdata  (eb_rdata)
    );

    // sequencer
    wire        tag_active = adc_active | (|filter_active) | crosstalk_active | cluster_active | hit0_active | hit1_active;
    wire [3:0]  free_mask;
    wire [2:0]  queued;
    wire        acquiring;
    wire        list_pending;
    wire        reading;
    wire [15:0] events;
    wire        pretrig_ignored;
    wire [1:0]  decision_ignored;

    // sb_taken: a started event, one cycle after the sequencer takes its pretrigger. Its register stands
    // here, out of the sequencer, so that synthesis cannot merge it with regfile_clear, which has the
    // same next state: merged, the one register sat by the register file, far from the west pins, and
    // missed the output budget by 1.15 ns (run 11).
    wire sb_take;
    reg  sb_taken_q;

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n)
            sb_taken_q <= 1'b0;
        else
            sb_taken_q <= sb_take;
    end

    assign sb_taken = sb_taken_q;

    tpp_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_clk_n),
        .sb_pretrig       (sb_pretrig),
        .sb_accept        (sb_accept),
        .sb_clear         (sb_clear),
        .sb_busy          (sb_busy),
        .sb_take          (sb_take),
        .row_accept       (row_accept),
        .seq_tag          (seq_tag),
        .tag_active       (tag_active),
        .bist_on          (bist_on),
        .cfg_nbins_m1     (cfg_nbins_m1),
        .wr_buffer        (wr_buffer),
        .wr_busy          (wr_busy),
        .acc_enable       (acc_enable),
        .acc_event        (acc_event),
        .regfile_clear    (regfile_clear),
        .proc_enable      (proc_enable),
        .list_start       (list_start),
        .evt_buffer       (evt_buffer),
        .evt_bins         (evt_bins),
        .evt_number       (evt_number),
        .list_done        (list_done),
        .rd_start         (rd_start),
        .rd_buffer        (rd_buffer),
        .rd_bins          (rd_bins),
        .rd_done          (rd_done),
        .table_lock       (table_lock),
        .free_mask        (free_mask),
        .queued           (queued),
        .acquiring        (acquiring),
        .list_pending     (list_pending),
        .reading          (reading),
        .events           (events),
        .pretrig_ignored  (pretrig_ignored),
        .decision_ignored (decision_ignored)
    );

    // bus interface
    wire        apb_req;
    wire [11:2] apb_addr;
    wire [29:0] apb_wdata;
    wire        apb_write;
    wire        apb_down_seen;
    wire        apb_down_taken;
    wire        apb_ack;
    wire [31:0] apb_rdata;
    wire        apb_err;

    tpp_apb u_apb (
        .pclk          (pclk),
        .rst_n         (rst_pclk_n),
        .clk_domain_up (clk_domain_up_p),
        .paddr         (paddr[11:2]),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .pwdata        (pwdata[29:0]),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .req           (apb_req),
        .req_addr      (apb_addr),
        .req_wdata     (apb_wdata),
        .req_write     (apb_write),
        .ack           (apb_ack),
        .ack_rdata     (apb_rdata),
        .ack_err       (apb_err),
        .down_seen     (apb_down_seen),
        .down_taken    (apb_down_taken)
    );

    tpp_config u_config (
        .clk              (clk),
        .rst_n            (rst_clk_n),
        .scan_en    (scan_en),
        .req              (apb_req),
        .front_down       (apb_down_seen),
        .down_taken       (apb_down_taken),
        .req_addr         (apb_addr),
        .req_wdata        (apb_wdata),
        .req_write        (apb_write),
        .ack              (apb_ack),
        .ack_rdata        (apb_rdata),
        .ack_err          (apb_err),
        .cfg_nbins_m1     (cfg_nbins_m1),
        .cfg_threshold    (cfg_threshold),
        .cfg_min_hits     (cfg_min_hits),
        .cfg_fit_start    (cfg_fit_start),
        .cfg_fit_len_m1   (cfg_fit_len_m1),
        .cfg_q0_first     (cfg_q0_first),
        .cfg_q0_last      (cfg_q0_last),
        .cfg_q1_first     (cfg_q1_first),
        .cfg_q1_last      (cfg_q1_last),
        .cfg_alpha        (cfg_alpha),
        .cfg_lambda_long  (cfg_lambda_long),
        .cfg_lambda_short (cfg_lambda_short),
        .cfg_xtalk        (cfg_xtalk),
        .cfg_nl           (cfg_nl),
        .cfg_ped          (cfg_ped),
        .cfg_gain         (cfg_gain),
        .sb_busy          (sb_busy),
        .free_mask        (free_mask),
        .queued           (queued),
        .acquiring        (acquiring),
        .list_pending     (list_pending),
        .reading          (reading),
        .bist_on          (bist_on),
        .events           (events),
        .overrun          (overrun),
        .pretrig_ignored  (pretrig_ignored),
        .decision_ignored (decision_ignored),
        .table_lock       (table_lock),
        .tbl_men          (tbl_men),
        .tbl_wen          (tbl_wen),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .pos_rdata        (pos0_rdata)
    );

    tpp_bist u_bist (
        .clk        (clk),
        .rst_n      (rst_clk_n),
        .scan_en    (scan_en),
        .bist_en    (bist_en),
        .bist_sel   (bist_sel),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_dout  (bist_dout),
        .bist_on    (bist_on),
        .eb_men     (eb_bist_men),
        .pos_men    (pos_bist_men),
        .sram_wen   (sram_bist_wen),
        .sram_ren   (sram_bist_ren),
        .sram_addr  (sram_bist_addr),
        .sram_din   (sram_bist_din),
        .sram_bm    (sram_bist_bm),
        .eb_select  (eb_select),
        .eb_rdata   (eb_rdata),
        .pos0_rdata (pos0_rdata),
        .pos1_rdata (pos1_rdata)
    );

endmodule
