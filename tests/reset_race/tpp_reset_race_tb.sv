// Reset race: rst_n falls at a pclk edge during an APB access, and each register that pclk clocks may see the fall
// on either side of that edge. Two instances of tpp run side by side from one set of inputs. dut_a sees rst_n fall
// 0.1 ns after the edge and dut_b 0.1 ns before it; right after the edge the variant copies one register, all
// registers or all but one from dut_a into dut_b, and dut_b goes on alone. Whatever each register saw, the access
// cut by rst_n must complete, a read that completes without PSLVERR must return the register's value from before
// the reset or its reset value, and the accesses after the pclk side has seen the release must be served normally.
//
// plusargs: +op=read|write (the cut access), +edge=K (the split is at the K-th rising pclk edge after the setup
// phase is driven, 1 to 10), +phase=PS (clk's offset against pclk, in ps), +variant=V (0: no register copied,
// 1: all, 2 + 2i: register i alone, 3 + 2i: all but register i), +release=R (when rst_n rises, 0 to 3)
`timescale 1ns/10ps

module tpp_reset_race_tb;

  localparam real PCLK_NS = 25.0;
  localparam real CLK_NS = 7.5;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [31:0] CTRL_RESET = 32'd63;
  localparam logic [31:0] CTRL_BEFORE = 32'd21;
  localparam logic [31:0] CTRL_CUT = 32'd42;
  localparam logic [31:0] CTRL_AFTER = 32'd7;
  localparam int CUT_LIMIT = 40;
  localparam int ACCESS_LIMIT = 20;
  localparam int SEEN_RELEASE = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_a;
  logic rst_n_b;
  logic presetn;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  wire [31:0] prdata_a;
  wire pready_a;
  wire pslverr_a;
  wire [31:0] prdata_b;
  wire pready_b;
  wire pslverr_b;

  wire [127:0] cand_data_a, cand_data_b;
  wire cand_valid_a, cand_last_a, cand_valid_b, cand_last_b;
  wire [63:0] ro_data_a, ro_data_b, bist_dout_a, bist_dout_b;
  wire ro_valid_a, ro_last_a, ro_valid_b, ro_last_b;
  wire sb_busy_a, sb_taken_a, sb_busy_b, sb_taken_b;
  wire [7:0] scan_out_a, scan_out_b;

  tpp dut_a (
    .clk (clk), .rst_n (rst_n_a), .pclk (pclk), .presetn (presetn),
    .adc_row (210'd0), .adc_valid (1'b0),
    .cand_data (cand_data_a), .cand_valid (cand_valid_a), .cand_last (cand_last_a), .cand_ready (1'b1),
    .ro_data (ro_data_a), .ro_valid (ro_valid_a), .ro_last (ro_last_a), .ro_ready (1'b1),
    .sb_pretrig (1'b0), .sb_accept (1'b0), .sb_clear (1'b0), .sb_busy (sb_busy_a), .sb_taken (sb_taken_a),
    .bist_en (1'b0), .bist_sel (3'd0), .bist_addr (8'd0), .bist_din (64'd0), .bist_bm (64'd0),
    .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_dout (bist_dout_a),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite), .pwdata (pwdata),
    .prdata (prdata_a), .pready (pready_a), .pslverr (pslverr_a),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out_a)
  );

  tpp dut_b (
    .clk (clk), .rst_n (rst_n_b), .pclk (pclk), .presetn (presetn),
    .adc_row (210'd0), .adc_valid (1'b0),
    .cand_data (cand_data_b), .cand_valid (cand_valid_b), .cand_last (cand_last_b), .cand_ready (1'b1),
    .ro_data (ro_data_b), .ro_valid (ro_valid_b), .ro_last (ro_last_b), .ro_ready (1'b1),
    .sb_pretrig (1'b0), .sb_accept (1'b0), .sb_clear (1'b0), .sb_busy (sb_busy_b), .sb_taken (sb_taken_b),
    .bist_en (1'b0), .bist_sel (3'd0), .bist_addr (8'd0), .bist_din (64'd0), .bist_bm (64'd0),
    .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_dout (bist_dout_b),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite), .pwdata (pwdata),
    .prdata (prdata_b), .pready (pready_b), .pslverr (pslverr_b),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out_b)
  );

  `include "race_registers.svh"

  string op;
  int split_edge;
  int phase_ps;
  int variant;
  int release_index;
  string failure = "";

  // rising pclk edges at 12.5 ns + 25 ns * n; clk's at phase + 3.75 ns + 7.5 ns * n
  initial forever #(PCLK_NS / 2.0) pclk = ~pclk;
  initial begin
    #(phase_ps / 1000.0);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    if (failure == "")
      failure = message;
  endfunction

  // one APB transfer on dut_b's answer, driven at falling pclk edges; error is 1 if PREADY never came
  task automatic transfer(input logic write, input logic [31:0] wdata, input int limit, output logic [31:0] rdata,
                          output logic error, output logic timeout);
    int waited;
    @(negedge pclk);
    paddr = CTRL;
    pwrite = write;
    pwdata = write ? wdata : 32'd0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    timeout = 1'b0;
    forever begin
      @(posedge pclk);
      #0.01;
      if (pready_b)
        break;
      waited++;
      if (waited >= limit) begin
        timeout = 1'b1;
        break;
      end
    end
    rdata = prdata_b;
    error = pslverr_b;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic normal_access(input logic write, input logic [31:0] wdata, input logic [31:0] expect_data,
                               input string what);
    logic [31:0] rdata;
    logic error;
    logic timeout;
    transfer(write, wdata, ACCESS_LIMIT, rdata, error, timeout);
    if (timeout)
      fail($sformatf("%s: no PREADY after %0d pclk cycles", what, ACCESS_LIMIT));
    else if (error)
      fail($sformatf("%s: PSLVERR", what));
    else if (!write && rdata !== expect_data)
      fail($sformatf("%s: read %0d, expected %0d", what, rdata, expect_data));
  endtask

  // the split: dut_b sees rst_n fall before the edge, dut_a after it, then the variant's registers follow dut_a
  task automatic split_at_edge();
    real release_delay;
    case (release_index)
      0: release_delay = 3.0;
      1: release_delay = PCLK_NS + 0.1;
      2: release_delay = 2.0 * PCLK_NS - 0.1;
      default: release_delay = 3.0 * PCLK_NS + 9.6;
    endcase
    // the setup phase is driven at this falling edge
    @(negedge pclk);
    repeat (split_edge - 1) @(negedge pclk);
    #(PCLK_NS / 2.0 - 0.1);
    rst_n_b = 1'b0;
    #0.2;
    rst_n_a = 1'b0;
    #0.1;
    if (variant == 1) begin
      for (int index = 0; index < REGISTERS; index++)
        copy_register(index);
    end else if (variant >= 2 && variant % 2 == 0) begin
      copy_register((variant - 2) / 2);
    end else if (variant >= 3) begin
      for (int index = 0; index < REGISTERS; index++)
        if (index != (variant - 3) / 2)
          copy_register(index);
    end
    #(release_delay - 0.2);
    rst_n_b = 1'b1;
  endtask

  logic cut_write;
  logic [31:0] cut_rdata;
  logic cut_error;
  logic cut_timeout;
  string what;

  initial begin
    if (!$value$plusargs("op=%s", op) || !(op == "read" || op == "write"))
      $fatal(1, "RACE FAIL: +op=read or +op=write is needed");
    if (!$value$plusargs("edge=%d", split_edge) || split_edge < 1 || split_edge > 10)
      $fatal(1, "RACE FAIL: +edge=1 to 10 is needed");
    if (!$value$plusargs("phase=%d", phase_ps) || phase_ps < 0 || phase_ps >= 7500)
      $fatal(1, "RACE FAIL: +phase=0 to 7499 (ps) is needed");
    if (!$value$plusargs("variant=%d", variant) || variant < 0 || variant >= 2 + 2 * REGISTERS)
      $fatal(1, "RACE FAIL: +variant=0 to %0d is needed", 1 + 2 * REGISTERS);
    if (!$value$plusargs("release=%d", release_index) || release_index < 0 || release_index > 3)
      $fatal(1, "RACE FAIL: +release=0 to 3 is needed");
    cut_write = op == "write";

    rst_n_a = 1'b0;
    rst_n_b = 1'b0;
    presetn = 1'b0;
    #100.3;
    presetn = 1'b1;
    #0.4;
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    repeat (10) @(posedge pclk);

    normal_access(1'b1, CTRL_BEFORE, 'x, "write before the reset");
    normal_access(1'b0, 'x, CTRL_BEFORE, "read before the reset");

    // the cut access and the split run side by side
    fork
      transfer(cut_write, CTRL_CUT, CUT_LIMIT + split_edge, cut_rdata, cut_error, cut_timeout);
      split_at_edge();
    join
    if (cut_timeout)
      fail($sformatf("cut %s: no PREADY within %0d pclk cycles of the reset", op, CUT_LIMIT));
    else if (!cut_write && !cut_error && cut_rdata !== CTRL_BEFORE && cut_rdata !== CTRL_RESET)
      fail($sformatf("cut read: %0d without PSLVERR", cut_rdata));

    wait (rst_n_b === 1'b1);
    repeat (SEEN_RELEASE) @(posedge pclk);
    normal_access(1'b0, 'x, CTRL_RESET, "first read after the release");
    normal_access(1'b1, CTRL_AFTER, 'x, "write after the release");
    normal_access(1'b0, 'x, CTRL_AFTER, "read after the release");

    if (variant == 0)
      what = "none copied";
    else if (variant == 1)
      what = "all copied";
    else
      what = {variant % 2 == 0 ? "only " : "all but ", register_name((variant - 2) / 2)};
    if (failure == "")
      $display("RACE PASS op=%0s edge=%0d phase=%0d variant=%0d release=%0d", op, split_edge, phase_ps, variant,
               release_index);
    else
      $display("RACE FAIL op=%0s edge=%0d phase=%0d variant=%0d (%0s) release=%0d: %0s", op, split_edge, phase_ps,
               variant, what, release_index, failure);
    $finish;
  end

  initial begin
    #20us;
    $display("RACE FAIL op=%0s edge=%0d phase=%0d variant=%0d release=%0d: time limit", op, split_edge, phase_ps,
             variant, release_index);
    $finish;
  end

endmodule
