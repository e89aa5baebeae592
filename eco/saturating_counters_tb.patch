--- a/tb/tpp_tb.sv
+++ b/tb/tpp_tb.sv
@@ -46,6 +46,14 @@
   localparam int RO_TOGGLE = 1;
   localparam int RO_FIRST = 2;
 
+  localparam logic [11:0] COUNTER_BASE = 12'h024;
+  localparam int OVERRUNS = 0;
+  localparam int PRETRIG_IGNORED = 1;
+  localparam int DECISION_IGNORED = 2;
+  localparam int EVENTS = 3;
+  localparam int COUNTER_MAX = 'hFFFF;
+  localparam int READ_OFFSET_LIMIT = 40;
+
   logic clk;
   logic rst_n;
   logic pclk;
@@ -203,6 +211,14 @@
   int apb_posted;
   int apb_done;
   int apb_checks;
+  logic [31:0] apb_read_data;
+  realtime pclk_fall_time;
+
+  string counter_names[4];
+  int counts[4];
+  int read_offsets[3];
+  longint accepted_row_cycle;
+  realtime read_phase;
 
   function automatic void fail(string message);
     failures++;
@@ -266,6 +282,9 @@
     forever #12.5 pclk = ~pclk;
   end
 
+  always @(negedge pclk)
+    pclk_fall_time = $realtime;
+
   initial begin
     #50ms;
     $display("BENCH FAIL time limit reached");
@@ -489,6 +508,7 @@
     end
     data = prdata;
     error = pslverr;
+    apb_read_data = data;
     @(negedge pclk);
     psel = 1'b0;
     penable = 1'b0;
@@ -748,6 +768,279 @@
     tick();
   endtask
 
+  // counter saturation
+
+  function automatic int saturated(int count);
+    return count > COUNTER_MAX ? COUNTER_MAX : count;
+  endfunction
+
+  task automatic post_counter_access(logic [7:0] flags, int counter, int delay, int hold, int abandon);
+    apb_item_t item;
+
+    item.flags = flags;
+    item.address = COUNTER_BASE + 12'(4 * counter);
+    item.data = '0;
+    item.delay = 16'(delay);
+    item.hold = 16'(hold);
+    item.abandon = 16'(abandon);
+    apb_items.push_back(item);
+    apb_posted++;
+  endtask
+
+  task automatic post_presetn_pulse();
+    logic [7:0] flags;
+
+    flags = '0;
+    flags[APB_ABANDON] = 1'b1;
+    flags[APB_IGNORE] = 1'b1;
+    post_counter_access(flags, OVERRUNS, 0, 4, 2);
+  endtask
+
+  // bist_en is held high so that no pretrigger is taken, and with no event started every accept and clear is
+  // ignored
+  task automatic counter_inputs(bit row, bit pretrig, bit accept, bit clear);
+    logic [7:0] flags;
+
+    flags = '0;
+    flags[DRIVE_ROW] = row;
+    flags[DRIVE_PRETRIG] = pretrig;
+    flags[DRIVE_ACCEPT] = accept;
+    flags[DRIVE_CLEAR] = clear;
+    drive(flags, 0);
+
+    if (row && accepted_row_cycle >= 0 && cycle + 1 - accepted_row_cycle < 12)
+      counts[OVERRUNS] = saturated(counts[OVERRUNS] + 1);
+    else if (row)
+      accepted_row_cycle = cycle + 1;
+    if (pretrig)
+      counts[PRETRIG_IGNORED] = saturated(counts[PRETRIG_IGNORED] + 1);
+    counts[DECISION_IGNORED] = saturated(counts[DECISION_IGNORED] + int'(accept) + int'(clear));
+  endtask
+
+  task automatic counter_step(int counter, int amount);
+    case (counter)
+      OVERRUNS: counter_inputs(1'b1, 1'b0, 1'b0, 1'b0);
+      PRETRIG_IGNORED: counter_inputs(1'b0, 1'b1, 1'b0, 1'b0);
+      default: counter_inputs(1'b0, 1'b0, 1'b1, amount > 1);
+    endcase
+  endtask
+
+  task automatic count_to(int overruns, int pretriggers, int decisions);
+    while (counts[OVERRUNS] < overruns || counts[PRETRIG_IGNORED] < pretriggers ||
+           counts[DECISION_IGNORED] < decisions) begin
+      tick();
+      counter_inputs(counts[OVERRUNS] < overruns, counts[PRETRIG_IGNORED] < pretriggers,
+                     counts[DECISION_IGNORED] < decisions, decisions - counts[DECISION_IGNORED] > 1);
+    end
+  endtask
+
+  task automatic count_past(int cycles);
+    repeat (cycles) begin
+      tick();
+      counter_inputs(1'b1, 1'b1, 1'b1, 1'b1);
+    end
+  endtask
+
+  task automatic reset_counts();
+    counts = '{default: 0};
+    accepted_row_cycle = -1;
+  endtask
+
+  task automatic set_bist(bit on);
+    repeat (4) tick();
+    bist_en = on;
+    bist_expect_valid = 1'b0;
+    bist_due.delete();
+    bist_data.delete();
+    repeat (4) tick();
+  endtask
+
+  task automatic check_counters(string when, int delay);
+    repeat (2) tick();
+    for (int counter = OVERRUNS; counter <= EVENTS; counter++) begin
+      post_counter_access('0, counter, counter == OVERRUNS ? delay : 0, 0, 0);
+      wait_until("apb accesses", APB_TIMEOUT * 8, apb_done, apb_posted);
+      if (apb_read_data !== 32'(counts[counter]))
+        fail($sformatf("%s %s: read %h, expected %h", counter_names[counter], when, apb_read_data,
+                       counts[counter]));
+    end
+  endtask
+
+  // reads start at one phase of clk to pclk, so that each samples the counters a fixed number of cycles after
+  // it is posted
+  task automatic align_read();
+    realtime phase;
+    int waited;
+
+    waited = 0;
+    do begin
+      tick();
+      phase = $realtime - pclk_fall_time;
+      waited++;
+      if (waited > 64) begin
+        fail("no clk edge at the phase to pclk of the first counter read");
+        $finish;
+      end
+    end while (read_phase >= 0 && (phase > read_phase + 0.001 || phase < read_phase - 0.001));
+    if (read_phase < 0)
+      read_phase = phase;
+  endtask
+
+  task automatic read_with_step(int counter, int amount, int offset, output logic [31:0] data);
+    int waited;
+
+    // twelve quiet cycles, so that the row ahead of an overrun step is accepted
+    repeat (12) tick();
+    align_read();
+    post_counter_access('0, counter, 0, 0, 0);
+    waited = 0;
+    while (waited < offset || apb_done < apb_posted) begin
+      tick();
+      waited++;
+      if (counter == OVERRUNS && waited == offset - 1)
+        counter_inputs(1'b1, 1'b0, 1'b0, 1'b0);
+      if (waited == offset)
+        counter_step(counter, amount);
+      if (waited > APB_TIMEOUT * 8) begin
+        fail($sformatf("%s read did not complete", counter_names[counter]));
+        $finish;
+      end
+    end
+    data = apb_read_data;
+  endtask
+
+  task automatic check_step_read(int counter, int amount, int offset, int expected, string when);
+    logic [31:0] data;
+
+    read_with_step(counter, amount, offset, data);
+    if (data !== 32'(expected))
+      fail($sformatf("%s %s: read %h, expected %h", counter_names[counter], when, data, expected));
+  endtask
+
+  // the first step offset that a read no longer sees is the cycle it samples, in which it returns the count
+  // before the step
+  task automatic find_read_offset(int counter);
+    logic [31:0] data;
+    int previous;
+
+    read_offsets[counter] = 0;
+    for (int offset = 2; offset <= READ_OFFSET_LIMIT && read_offsets[counter] == 0; offset++) begin
+      previous = counts[counter];
+      read_with_step(counter, 1, offset, data);
+      if (offset == 2 && data !== 32'(previous + 1))
+        fail($sformatf("%s read with a step 2 cycles after it: read %h, expected %h", counter_names[counter],
+                       data, previous + 1));
+      else if (data === 32'(previous))
+        read_offsets[counter] = offset;
+      else if (data !== 32'(previous + 1))
+        fail($sformatf("%s read with a step %0d cycles after it: read %h, expected %h or %h",
+                       counter_names[counter], offset, data, previous, previous + 1));
+    end
+    if (read_offsets[counter] == 0) begin
+      fail($sformatf("%s: every read within %0d cycles saw the step", counter_names[counter],
+                     READ_OFFSET_LIMIT));
+      $finish;
+    end
+  endtask
+
+  task automatic saturation();
+    logic [7:0] flags;
+
+    watchdog_cycles = cycle + 400000;
+    counter_names = '{"OVERRUNS", "PRETRIG_IGNORED", "DECISION_IGNORED", "EVENTS"};
+    read_offsets = '{default: 0};
+    read_phase = -1.0;
+    reset_counts();
+    set_bist(1'b1);
+
+    // read cycles
+    for (int counter = OVERRUNS; counter <= DECISION_IGNORED; counter++)
+      find_read_offset(counter);
+    if (read_offsets[PRETRIG_IGNORED] != read_offsets[OVERRUNS] ||
+        read_offsets[DECISION_IGNORED] != read_offsets[OVERRUNS])
+      fail($sformatf("counter reads sample %0d, %0d and %0d cycles after they are posted, expected one offset",
+                     read_offsets[OVERRUNS], read_offsets[PRETRIG_IGNORED], read_offsets[DECISION_IGNORED]));
+    $display("counter reads sample %0d cycles after they are posted", read_offsets[OVERRUNS]);
+    check_counters("after the read cycle search", 0);
+
+    // up to 0xfffe across presetn
+    count_to('h8000, 'h8000, 'h8000);
+    post_presetn_pulse();
+    count_to(COUNTER_MAX - 1, COUNTER_MAX - 1, COUNTER_MAX - 1);
+    check_counters("at 0xfffe after presetn", 0);
+
+    // reads in the saturating cycle
+    check_step_read(OVERRUNS, 1, read_offsets[OVERRUNS], COUNTER_MAX - 1, "read in the cycle it saturates");
+    check_step_read(PRETRIG_IGNORED, 1, read_offsets[PRETRIG_IGNORED], COUNTER_MAX - 1,
+                    "read in the cycle it saturates");
+    check_step_read(DECISION_IGNORED, 2, read_offsets[DECISION_IGNORED], COUNTER_MAX - 1,
+                    "read in the cycle a step of two from 0xfffe saturates it");
+    check_counters("saturated", 0);
+
+    // past saturation
+    for (int counter = OVERRUNS; counter <= DECISION_IGNORED; counter++)
+      check_step_read(counter, counter == DECISION_IGNORED ? 2 : 1, read_offsets[counter] - 1, COUNTER_MAX,
+                      "read a cycle after a step past saturation");
+    count_past(64);
+    post_presetn_pulse();
+    count_past(64);
+    check_counters("past saturation and presetn", 0);
+
+    // rst_n while saturated
+    set_bist(1'b0);
+    rst_n = 1'b0;
+    reset_counts();
+    flags = '0;
+    flags[APB_ERROR] = 1'b1;
+    post_counter_access(flags, OVERRUNS, 4, 0, 0);
+    wait_until("apb accesses", APB_TIMEOUT * 8, apb_done, apb_posted);
+    repeat (4) tick();
+    rst_n = 1'b1;
+    check_counters("first read after rst_n", 4);
+
+    // from zero, then two from 0xfffd
+    set_bist(1'b1);
+    count_to(30, 40, COUNTER_MAX - 2);
+    check_counters("counting again after rst_n", 0);
+    check_step_read(DECISION_IGNORED, 2, read_offsets[DECISION_IGNORED] - 1, COUNTER_MAX,
+                    "read a cycle after a step of two from 0xfffd");
+    repeat (8) begin
+      tick();
+      counter_inputs(1'b0, 1'b0, 1'b1, 1'b1);
+      tick();
+      counter_inputs(1'b0, 1'b0, 1'b1, 1'b0);
+    end
+    check_counters("past saturation by steps of one and two", 0);
+
+    // rst_n, then inputs from its release
+    set_bist(1'b0);
+    rst_n = 1'b0;
+    reset_counts();
+    repeat (8) tick();
+    rst_n = 1'b1;
+
+    // sampled at the edge that leaves reset, so not counted
+    tick();
+    flags = '0;
+    flags[DRIVE_ROW] = 1'b1;
+    flags[DRIVE_ACCEPT] = 1'b1;
+    flags[DRIVE_CLEAR] = 1'b1;
+    drive(flags, 0);
+    repeat (6) begin
+      tick();
+      counter_inputs(1'b1, 1'b0, 1'b1, 1'b1);
+    end
+    check_counters("with inputs from the first cycle after rst_n", 0);
+
+    // one from 0xfffe in a read
+    set_bist(1'b1);
+    count_to(0, 16, COUNTER_MAX - 1);
+    check_step_read(DECISION_IGNORED, 1, read_offsets[DECISION_IGNORED], COUNTER_MAX - 1,
+                    "read in the cycle a step of one saturates it");
+    check_counters("after a step of one from 0xfffe", 0);
+    set_bist(1'b0);
+  endtask
+
   task automatic report();
     if (last_row_cycles.size() != 0)
       fail($sformatf("%0d events reached end of drift without a candidate list", last_row_cycles.size()));
@@ -845,15 +1138,19 @@
       cand_expect[i] = '0;
     for (int i = 0; i < RO_DEPTH; i++)
       ro_expect[i] = '0;
-    $readmemh({"tests/cases/", test, "/steps.hex"}, steps);
-    $readmemh({"tests/cases/", test, "/rows.hex"}, rows);
-    $readmemh({"tests/cases/", test, "/cand.hex"}, cand_expect);
-    $readmemh({"tests/cases/", test, "/ro.hex"}, ro_expect);
+
+    // the saturation test makes its own stimulus
+    if (test != "saturation") begin
+      $readmemh({"tests/cases/", test, "/steps.hex"}, steps);
+      $readmemh({"tests/cases/", test, "/rows.hex"}, rows);
+      $readmemh({"tests/cases/", test, "/cand.hex"}, cand_expect);
+      $readmemh({"tests/cases/", test, "/ro.hex"}, ro_expect);
+    end
     while (cand_total < CAND_DEPTH && cand_expect[cand_total][129])
       cand_total++;
     while (ro_total < RO_DEPTH && ro_expect[ro_total][65])
       ro_total++;
-    if (steps[0][191:184] != OP_SETUP) begin
+    if (steps[0][191:184] != OP_SETUP && test != "saturation") begin
       $display("BENCH FAIL no stimulus for test %s", test);
       $finish;
     end
@@ -872,7 +1169,10 @@
 
     if (test == "resets")
       reset_while_taken();
-    run_program();
+    if (test == "saturation")
+      saturation();
+    else
+      run_program();
     report();
     $finish;
   end
