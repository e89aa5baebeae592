// APB timing around the clk domain's reset, measured on the RTL: each case prints one line that scripts/apb_timing.py
// tabulates. Transfers follow AMBA APB: the bench drives a transfer's phases half a pclk period after a rising
// edge, samples PREADY 1 ns before each rising edge, and holds PSEL and PENABLE through the edge that completes a
// transfer, lowering them 0.1 ns after it unless the next transfer's setup phase begins there. A transfer's setup
// phase begins at rising pclk edge s when its setup values are first sampled at edge s + 1.
//
// plusargs: +mode=ratio|release|held|stop|both|presetn, +clk_ps=P (clk period, ps), +phase=PS (clk's offset, ps),
//   +offset=PS (both: rst_n's rise after a pclk edge, ps), +kind=0..4, +width=PS, +step=PS (presetn)
//   ratio:   rst_n pulses low for a width and at an offset from a pclk edge, then three reads of CTRL follow one
//            another, the first set up at the K-th pclk edge after rst_n rises; prints one RATIO line a case
//   release: rst_n is low for 200 ns and rises at an offset from a pclk edge; a read of CTRL is set up at edge J
//            (J = 0 is the last pclk edge before the rise, 1 the first after), alone or right after another read;
//            prints one RELEASE line a case
//   held:    rst_n is low throughout; reads alone and right after another read; prints HELD lines with the wait
//            states of each
//   stop:    pclk stops low for 1 us between transfers, with or without an rst_n pulse while it is stopped, and
//            three reads of CTRL follow one another from the K-th pclk edge after it restarts; prints STOP lines
//   both:    rst_n and presetn fall together and stay low for about 130 ns; rst_n rises at the offset after a
//            pclk edge, and presetn D ns after it (D from -52 to +52 ns, 0.4 ns steps: either order). Three reads
//            of CTRL follow a write of it, the first read set up at edge K = 0, 1 or 2 in turn (0: the first pclk edge
//            after presetn rises); prints one BOTH line a case
//   presetn: presetn alone pulses low for +width through an access of one kind (0 read of the table entry POS[167],
//            1 read of CTRL, 2 read of STATUS, 3 write of CTRL, 4 write of POS[167]), falling from 13 ns after the
//            access's setup edge to a pclk period after its undisturbed end in steps of +step; the master drops
//            PSEL and PENABLE at the fall. A read of FIT follows, then reads of CTRL, CLUSTER, FIT and POS[167];
//            prints two PLAIN lines with the access's undisturbed length in pclk cycles, and one PRESETN line a case
`timescale 1ns/1ps

module tpp_apb_timing_tb;

  localparam real PCLK_NS = 25.0;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [31:0] CTRL_RESET = 32'd63;
  localparam logic [31:0] CTRL_BEFORE = 32'd21;
  // a transfer that has no PREADY after this many access cycles is counted as hung
  localparam int HANG_LIMIT = 60;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  wire [127:0] cand_data;
  wire cand_valid, cand_last;
  wire [63:0] ro_data, bist_dout;
  wire ro_valid, ro_last;
  wire sb_busy, sb_taken;
  wire [7:0] scan_out;

  tpp dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .adc_row (210'd0), .adc_valid (1'b0),
    .cand_data (cand_data), .cand_valid (cand_valid), .cand_last (cand_last), .cand_ready (1'b1),
    .ro_data (ro_data), .ro_valid (ro_valid), .ro_last (ro_last), .ro_ready (1'b1),
    .sb_pretrig (1'b0), .sb_accept (1'b0), .sb_clear (1'b0), .sb_busy (sb_busy), .sb_taken (sb_taken),
    .bist_en (1'b0), .bist_sel (3'd0), .bist_addr (8'd0), .bist_din (64'd0), .bist_bm (64'd0),
    .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_dout (bist_dout),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite), .pwdata (pwdata),
    .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  string mode;
  int clk_ps;
  int phase_ps;

  int offset_ps;

  // rising pclk edges at 12.5 ns + 25 ns * n, counted from 1
  // pclk stops low while pclk_run is 0
  int edges = 0;
  logic pclk_run = 1'b1;
  initial forever begin
    #(PCLK_NS / 2.0);
    if (pclk_run || pclk)
      pclk = ~pclk;
  end
  always @(posedge pclk) edges++;
  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps) || clk_ps < 1000)
      $fatal(1, "APB TIMING FAIL: +clk_ps=P (ps, 1000 or more) is needed");
    if (!$value$plusargs("phase=%d", phase_ps) || phase_ps < 0 || phase_ps >= clk_ps)
      $fatal(1, "APB TIMING FAIL: +phase=0 to clk_ps - 1 is needed");
    #(phase_ps / 1000.0);
    forever #(clk_ps / 2000.0) clk = ~clk;
  end

  // waits for rising pclk edge number target, then for the falling edge after it; the edge must not have passed
  task automatic after_edge(input int target);
    if (edges > target)
      $fatal(1, "APB TIMING FAIL: edge %0d has passed (now %0d)", target, edges);
    while (edges < target) begin
      @(posedge pclk);
      #0.1;
    end
    @(negedge pclk);
  endtask

  // One transfer whose setup phase begins at edge setup_edge. It returns just after the completing edge,
  // done_edge, with PSEL and PENABLE low, so that a transfer right after it can begin its setup phase at done_edge.
  task automatic transfer(input int setup_edge, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic hung, output int waits,
                          output int done_edge);
    access(setup_edge, CTRL, write, wdata, rdata, error, hung, waits, done_edge);
  endtask

  // the same at any address
  task automatic access(input int setup_edge, input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic hung, output int waits,
                        output int done_edge);
    after_edge(setup_edge);
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 32'd0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    hung = 1'b0;
    // PREADY is sampled 1 ns before each rising edge of the access phase
    forever begin
      #(PCLK_NS / 2.0 - 1.0);
      if (pready)
        break;
      waits++;
      if (waits >= HANG_LIMIT) begin
        hung = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #0.1;
    done_edge = edges;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic full_reset();
    psel = 1'b0;
    penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.3;
    presetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    #0.1;
  endtask

  function automatic string outcome(input logic hung, input logic error, input logic [31:0] rdata);
    if (hung)
      return "hang";
    if (error)
      return "pslverr";
    if (rdata === CTRL_RESET)
      return "served";
    return $sformatf("read_%0d", rdata);
  endfunction

  // ratio: the short-pulse cases
  task automatic ratio_cases();
    real widths[4] = '{2.0, 20.0, 60.0, 200.0};
    real offsets[4] = '{1.3, 7.7, 13.9, 19.1};
    logic [31:0] rdata;
    logic error, hung;
    int waits, done, rise_edge;
    string result;
    foreach (widths[w])
      foreach (offsets[o])
        for (int k = 1; k <= 8; k++) begin
          full_reset();
          transfer(edges + 1, 1'b1, CTRL_BEFORE, rdata, error, hung, waits, done);
          @(posedge pclk);
          #(offsets[o]);
          rst_n = 1'b0;
          #(widths[w]);
          rst_n = 1'b1;
          // the edges counted so far are those at or before the rise
          rise_edge = edges;
          result = "";
          done = rise_edge + k;
          for (int n = 0; n < 3; n++) begin
            transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
            result = {result, n ? " " : "", outcome(hung, error, rdata)};
            if (hung)
              break;
          end
          $display("RATIO clk_ps=%0d phase=%0d width=%0.1f offset=%0.1f setup=%0d: %0s", clk_ps, phase_ps,
                   widths[w], offsets[o], k, result);
        end
  endtask

  // release: the setup edge against the rise, alone and right after another read
  task automatic release_cases();
    logic [31:0] rdata;
    logic error, hung;
    int waits, done, rise_edge;
    real rise;
    for (int step = 0; step < 10; step++)
      for (int first = -6; first <= 5; first++)
        for (int follow = 0; follow < 2; follow++) begin
          full_reset();
          transfer(edges + 1, 1'b1, CTRL_BEFORE, rdata, error, hung, waits, done);
          @(posedge pclk);
          #1.0;
          rst_n = 1'b0;
          rise_edge = edges + 10;
          rise = 0.5 + 2.4 * step;
          fork
            begin
              // rst_n rises inside the period after edge rise_edge
              while (edges < rise_edge) begin
                @(posedge pclk);
                #0.1;
              end
              #(rise - 0.1);
              rst_n = 1'b1;
            end
            begin
              transfer(rise_edge + first, 1'b0, 'x, rdata, error, hung, waits, done);
              if (!follow) begin
                $display("RELEASE clk_ps=%0d phase=%0d rise=%0.1f setup=%0d after_another=0: %0s waits=%0d",
                         clk_ps, phase_ps, rise, first, outcome(hung, error, rdata), waits);
              end else if (!hung) begin
                // the second read's setup phase begins at the edge that completed the first
                int setup = done - rise_edge;
                transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
                $display("RELEASE clk_ps=%0d phase=%0d rise=%0.1f setup=%0d after_another=1: %0s waits=%0d",
                         clk_ps, phase_ps, rise, setup, outcome(hung, error, rdata), waits);
              end
            end
          join
        end
  endtask

  task automatic held_cases();
    logic [31:0] rdata;
    logic error, hung;
    int waits, done;
    full_reset();
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    #0.1;
    for (int n = 0; n < 4; n++) begin
      // alone: idle cycles before it
      transfer(edges + 3, 1'b0, 'x, rdata, error, hung, waits, done);
      $display("HELD clk_ps=%0d phase=%0d after_another=0: %0s waits=%0d", clk_ps, phase_ps,
               outcome(hung, error, rdata), waits);
      transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
      $display("HELD clk_ps=%0d phase=%0d after_another=1: %0s waits=%0d", clk_ps, phase_ps,
               outcome(hung, error, rdata), waits);
      transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
      $display("HELD clk_ps=%0d phase=%0d after_another=1: %0s waits=%0d", clk_ps, phase_ps,
               outcome(hung, error, rdata), waits);
      // one idle cycle before it
      transfer(done + 1, 1'b0, 'x, rdata, error, hung, waits, done);
      $display("HELD clk_ps=%0d phase=%0d after_idle=1: %0s waits=%0d", clk_ps, phase_ps,
               outcome(hung, error, rdata), waits);
    end
  endtask

  // stop: pclk halts between transfers
  task automatic stop_cases();
    logic [31:0] rdata;
    logic error, hung;
    int waits, done, restart_edge;
    string result, expect_read;
    for (int pulse = 0; pulse < 3; pulse++)
      for (int k = 1; k <= 4; k++) begin
        full_reset();
        transfer(edges + 1, 1'b1, CTRL_BEFORE, rdata, error, hung, waits, done);
        transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
        result = outcome(hung, error, rdata);
        // the clock stops low after the next falling edge
        @(negedge pclk);
        pclk_run = 1'b0;
        #300;
        // 0: no reset; 1: a 2 ns pulse; 2: rst_n low until the third pclk edge after the restart
        if (pulse > 0)
          rst_n = 1'b0;
        if (pulse == 1) begin
          #2;
          rst_n = 1'b1;
        end
        #700;
        restart_edge = edges;
        pclk_run = 1'b1;
        result = {result, " |"};
        done = restart_edge + k;
        fork
          if (pulse == 2) begin
            while (edges < restart_edge + 3) begin
              @(posedge pclk);
              #0.1;
            end
            #5;
            rst_n = 1'b1;
          end
          for (int n = 0; n < 3; n++) begin
            transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
            result = {result, " ", outcome(hung, error, rdata)};
            if (hung)
              break;
          end
        join
        $display("STOP clk_ps=%0d phase=%0d pulse=%0d setup=%0d: %0s", clk_ps, phase_ps, pulse, k, result);
      end
  endtask

  // both: the two resets released close together, in either order
  task automatic both_cases();
    logic [31:0] rdata;
    logic error, hung;
    int waits, done, release_edge, k;
    real delta, rise_p;
    string result;
    k = 0;
    for (int step = -130; step <= 130; step++) begin
      delta = 0.4 * step;
      full_reset();
      transfer(edges + 1, 1'b1, CTRL_BEFORE, rdata, error, hung, waits, done);
      // both fall together 10.1 ns after a pclk edge; rst_n rises at the offset after the edge 6 periods later
      @(posedge pclk);
      #10.1;
      rst_n = 1'b0;
      presetn = 1'b0;
      rise_p = 6.0 * PCLK_NS - 10.1 + offset_ps / 1000.0 + delta;
      fork
        begin
          #(6.0 * PCLK_NS - 10.1 + offset_ps / 1000.0);
          rst_n = 1'b1;
        end
        begin
          #(rise_p);
          presetn = 1'b1;
          // the edges counted so far are those at or before presetn's rise
          release_edge = edges;
          result = "";
          done = release_edge + 1 + k;
          for (int n = 0; n < 3; n++) begin
            transfer(done, 1'b0, 'x, rdata, error, hung, waits, done);
            result = {result, n ? " " : "", outcome(hung, error, rdata)};
            if (hung)
              break;
          end
        end
      join
      $display("BOTH clk_ps=%0d phase=%0d offset=%0d delta=%0.1f setup=%0d: %0s", clk_ps, phase_ps, offset_ps,
               delta, k, result);
      k = (k + 1) % 3;
    end
  endtask

  // presetn: presetn pulses alone through an access of one kind; the access is abandoned if the pulse cuts it,
  // and a read of FIT follows, then reads of every register that either access could reach
  localparam logic [11:0] CLUSTER = 12'h008;
  localparam logic [11:0] FIT = 12'h00c;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] POS = 12'h69c;
  localparam logic [31:0] CLUSTER_VALUE = 32'h0003_0155;
  localparam logic [31:0] FIT_VALUE = 32'h0000_0116;
  localparam logic [31:0] POS_VALUE = 32'h0000_34f8;
  localparam logic [31:0] CTRL_NEW = 32'd42;
  localparam logic [31:0] POS_NEW = 32'h0000_5a3c;
  string kind_names[5] = '{"read_pos", "read_ctrl", "read_status", "write_ctrl", "write_pos"};
  logic [11:0] kind_addr[5] = '{POS, CTRL, STATUS, CTRL, POS};
  logic kind_write[5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  logic [31:0] kind_wdata[5] = '{32'd0, 32'd0, 32'd0, CTRL_NEW, POS_NEW};

  // AMBA APB: PRESETn resets the master as well, which drops PSEL and PENABLE at once. The other pins are free
  // while PSEL is low: with cut_addr set the master moves PADDR to the next access's at once and keeps PWRITE and
  // PWDATA until that access's setup phase.
  logic cut_armed = 1'b0;
  logic cut_seen = 1'b0;
  logic cut_addr = 1'b0;
  always @(negedge presetn)
    if (cut_armed) begin
      psel = 1'b0;
      penable = 1'b0;
      cut_seen = 1'b1;
      if (cut_addr)
        paddr = FIT;
    end

  // An access set up at edge setup_edge that presetn may cut; cut is 1 when presetn fell before its completing edge.
  task automatic cut_access(input int setup_edge, input int kind, output logic cut, output int done_edge);
    int waits;
    cut = 1'b1;
    done_edge = 0;
    after_edge(setup_edge);
    if (cut_seen)
      return;
    paddr = kind_addr[kind];
    pwrite = kind_write[kind];
    pwdata = kind_wdata[kind];
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    if (cut_seen)
      return;
    penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_NS / 2.0 - 1.0);
      if (cut_seen)
        return;
      if (pready)
        break;
      waits++;
      if (waits >= HANG_LIMIT)
        break;
      @(negedge pclk);
      if (cut_seen)
        return;
    end
    @(posedge pclk);
    #0.1;
    if (cut_seen)
      return;
    cut = 1'b0;
    done_edge = edges;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic string value(input logic hung, input logic error, input logic [31:0] rdata);
    if (hung)
      return "hang";
    if (error)
      return "pslverr";
    return $sformatf("%08h", rdata);
  endfunction

  task automatic presetn_cases(input int kind, input int width_ps, input int step_ps);
    logic [31:0] rdata;
    logic error, hung, cut;
    int waits, done, setup, start_edge, rise_edge, k, count;
    real offset, span;
    string result;
    // the access's own length, undisturbed, alone and right after another
    full_reset();
    access(edges + 1, POS, 1'b1, POS_VALUE, rdata, error, hung, waits, done);
    start_edge = edges + 2;
    access(start_edge, kind_addr[kind], kind_write[kind], kind_wdata[kind], rdata, error, hung, waits, done);
    $display("PLAIN clk_ps=%0d phase=%0d kind=%0s alone=%0d", clk_ps, phase_ps, kind_names[kind], done - start_edge);
    start_edge = done;
    access(start_edge, kind_addr[kind], kind_write[kind], kind_wdata[kind], rdata, error, hung, waits, done);
    $display("PLAIN clk_ps=%0d phase=%0d kind=%0s after_another=%0d", clk_ps, phase_ps, kind_names[kind],
             done - start_edge);
    // presetn falls from 13 ns after the setup edge, when PSEL is already high, to a pclk period after the access's
    // undisturbed end, in steps of step_ps; the FIT read is set up at the K-th pclk edge after presetn rises, with
    // the pins held until then or PADDR moved at presetn's fall, in turn
    span = (done - start_edge + 1) * PCLK_NS;
    count = 0;
    for (offset = 13.037; offset < span; offset += step_ps / 1000.0) begin
      k = count % 4 + 1;
      cut_addr = (count / 4) % 2;
      count++;
      full_reset();
      access(edges + 1, CTRL, 1'b1, CTRL_BEFORE, rdata, error, hung, waits, done);
      access(done, CLUSTER, 1'b1, CLUSTER_VALUE, rdata, error, hung, waits, done);
      access(done, FIT, 1'b1, FIT_VALUE, rdata, error, hung, waits, done);
      access(done, POS, 1'b1, POS_VALUE, rdata, error, hung, waits, done);
      start_edge = done + 2;
      cut_seen = 1'b0;
      cut_armed = 1'b1;
      fork
        begin
          while (edges < start_edge) begin
            @(posedge pclk);
            #0.01;
          end
          #(offset - 0.01);
          presetn = 1'b0;
          #(width_ps / 1000.0);
          presetn = 1'b1;
          // the edges counted so far are those at or before presetn's rise
          rise_edge = edges;
        end
        cut_access(start_edge, kind, cut, done);
      join
      cut_armed = 1'b0;
      setup = rise_edge + k;
      if (!cut && done > setup)
        setup = done;
      access(setup, FIT, 1'b0, 'x, rdata, error, hung, waits, done);
      result = $sformatf("%0s first=%0s cycles=%0d |", cut ? "cut" : "done", value(hung, error, rdata),
                         done - setup);
      if (!hung) begin
        access(done, CTRL, 1'b0, 'x, rdata, error, hung, waits, done);
        result = {result, " ctrl=", value(hung, error, rdata)};
      end
      if (!hung) begin
        access(done, CLUSTER, 1'b0, 'x, rdata, error, hung, waits, done);
        result = {result, " cluster=", value(hung, error, rdata)};
      end
      if (!hung) begin
        access(done, FIT, 1'b0, 'x, rdata, error, hung, waits, done);
        result = {result, " fit=", value(hung, error, rdata)};
      end
      if (!hung) begin
        access(done, POS, 1'b0, 'x, rdata, error, hung, waits, done);
        result = {result, " pos=", value(hung, error, rdata)};
      end
      $display("PRESETN clk_ps=%0d phase=%0d kind=%0s width=%0.1f offset=%0.3f setup=%0d idle=%0s: %0s", clk_ps,
               phase_ps, kind_names[kind], width_ps / 1000.0, offset, k, cut_addr ? "addr" : "held", result);
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      $fatal(1, "APB TIMING FAIL: +mode=ratio, release, held, stop or both is needed");
    #1;
    if (mode == "ratio")
      ratio_cases();
    else if (mode == "release")
      release_cases();
    else if (mode == "held")
      held_cases();
    else if (mode == "stop")
      stop_cases();
    else if (mode == "both") begin
      if (!$value$plusargs("offset=%d", offset_ps) || offset_ps < 0 || offset_ps >= 25000)
        $fatal(1, "APB TIMING FAIL: +offset=0 to 24999 (ps) is needed with +mode=both");
      both_cases();
    end
    else if (mode == "presetn") begin
      int kind, width_ps, step_ps;
      if (!$value$plusargs("kind=%d", kind) || kind < 0 || kind > 4)
        $fatal(1, "APB TIMING FAIL: +kind=0 to 4 is needed with +mode=presetn");
      if (!$value$plusargs("width=%d", width_ps) || width_ps < 100)
        $fatal(1, "APB TIMING FAIL: +width=PS (100 or more) is needed with +mode=presetn");
      if (!$value$plusargs("step=%d", step_ps) || step_ps < 100)
        $fatal(1, "APB TIMING FAIL: +step=PS (100 or more) is needed with +mode=presetn");
      presetn_cases(kind, width_ps, step_ps);
    end
    else
      $fatal(1, "APB TIMING FAIL: unknown mode %0s", mode);
    $display("APB TIMING DONE mode=%0s clk_ps=%0d phase=%0d", mode, clk_ps, phase_ps);
    $finish;
  end

endmodule
