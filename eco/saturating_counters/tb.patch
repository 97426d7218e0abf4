diff -ru a/tb/dru_ref_model.sv b/tb/dru_ref_model.sv
--- a/tb/dru_ref_model.sv
+++ b/tb/dru_ref_model.sv
@@ -30,9 +30,11 @@
   localparam int KIND_RETURN      = 2;
   localparam int KIND_RETURN_CALL = 3;
 
-  localparam bit [31:0] ID_VALUE   = 32'h5044_0110;
+  // Registers of revision 2, whose counters saturate
+  localparam bit [31:0] ID_VALUE   = 32'h5044_0210;
   localparam bit [31:0] CTRL_RESET = 32'h0000_010F;
   localparam bit [31:0] CTRL_MASK  = 32'h0000_010F;
+  localparam bit [31:0] COUNT_FULL = 32'hFFFF_FFFF;
 
   // Core cycles an event may take to reach the counters
   localparam int COUNT_SLACK = 12;
@@ -482,6 +484,8 @@
       end
       if (low < count_base[counter]) low = count_base[counter];
       high = count_base[counter] + events_between(counter, base_cycle[counter] - COUNT_SLACK, read_cycle + 2, 1);
+      if (low > COUNT_FULL) low = COUNT_FULL;
+      if (high > COUNT_FULL) high = COUNT_FULL;
     endfunction
 
     function void counter_written(int counter, bit [31:0] value, int write_cycle);
diff -ru a/tb/pistachio_dru_tb.sv b/tb/pistachio_dru_tb.sv
--- a/tb/pistachio_dru_tb.sv
+++ b/tb/pistachio_dru_tb.sv
@@ -149,6 +149,7 @@
   int           seed = 1;
   int           cycle = 0;
   int           axi_cycle = 0;
+  int           axi_edge_parity = 0;
   int           bench_errors = 0;
   bit [31:0]    rng;
   bit [31:0]    noise = 32'h2F6B_1D35;
@@ -209,6 +210,7 @@
   bit [1:0]     write_resp = 0;
   bit [31:0]    last_read = 0;
   int           reads_done = 0;
+  int           write_cycle = -1;
   int           lanes_seen = 0;
 
   // Figures
@@ -393,6 +395,8 @@
   function automatic void axi_sample();
     int        index;
     bit [31:0] merged;
+    bit [31:0] held;
+    longint    low, high;
 
     if (axi_state == 2) begin
       if (powered_up && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
@@ -451,16 +455,20 @@
     if (s_axi_wvalid && s_axi_wready) w_done = 1;
     if (axi_write_busy && aw_done && w_done && b_due < 0) begin
       b_due = axi_cycle + 1;
+      write_cycle = cycle;
       write_resp = listed(write_op.addr) ? 2'd0 : 2'd2;
       for (int i = 0; i < 4; i++) merged[8*i +: 8] = write_op.strb[i] ? write_op.data[8*i +: 8] : model.ctrl[8*i +: 8];
       if (write_op.addr == 12'h004) model.ctrl = merged & CTRL_MASK;
       index = counter_index(write_op.addr);
       // A partial counter write keeps the unwritten bytes, which are exact only
-      // while counting is off.
+      // while counting is off or when the model's bounds meet, as they do on a
+      // saturated counter.
       if (index >= 0) begin
+        model.counter_bounds(index, cycle, low, high);
+        held = (low == high) ? 32'(low) : model.count_base[index];
         for (int i = 0; i < 4; i++)
-          merged[8*i +: 8] = write_op.strb[i] ? write_op.data[8*i +: 8] : model.count_base[index][8*i +: 8];
-        if (write_op.strb != 4'hF && model.ctrl[8])
+          merged[8*i +: 8] = write_op.strb[i] ? write_op.data[8*i +: 8] : held[8*i +: 8];
+        if (write_op.strb != 4'hF && model.ctrl[8] && low != high)
           bench_fail($sformatf("stimulus: partial write of counter %h while counting", write_op.addr));
         model.counter_written(index, merged, cycle);
       end
@@ -902,7 +910,10 @@
     forever begin
       @(posedge core_clk);
       cycle++;
-      if (axi_clk) axi_cycle++;
+      if (axi_clk) begin
+        axi_cycle++;
+        axi_edge_parity = cycle % 2;
+      end
       core_state = domain_state(cycle, core_fall, core_rise, core_first);
       axi_state = domain_state(axi_cycle, axi_fall, axi_rise, axi_first);
       #(drive_delay);
@@ -1570,6 +1581,262 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Saturating counters
+  // ---------------------------------------------------------------------------
+
+  string     counter_name[3] = '{"decode", "exec", "dropped"};
+  bit [15:0] deltas_seen[3] = '{default: 0};
+  int        exact_reads = 0;
+
+  function automatic bit [11:0] counter_addr(int counter);
+    return 12'h010 + 12'(4 * counter);
+  endfunction
+
+  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
+    bit [31:0] value;
+    for (int i = 0; i < 4; i++) value[8*i +: 8] = strb[i] ? data[8*i +: 8] : old_value[8*i +: 8];
+    return value;
+  endfunction
+
+  // Events of a counter that the AXI side adds at one axi_clk edge. An event
+  // seen in cycle x moves the free-running count at edge x + 1, and the next
+  // axi_clk edge after that samples it.
+  function automatic int sampled_events(int counter, int event_cycle);
+    int sample_edge;
+    sample_edge = event_cycle + 2;
+    if (sample_edge % 2 != axi_edge_parity) sample_edge++;
+    return model.events_between(counter, sample_edge - 3, sample_edge - 2, 0);
+  endfunction
+
+  task automatic expect_counter(int counter, bit [31:0] expected, string step);
+    bit [31:0] value;
+    read_register(counter_addr(counter), value);
+    exact_reads++;
+    if (value != expected)
+      bench_fail($sformatf("%s counter read %h after %s, expected %h", counter_name[counter], value, step,
+                           expected));
+  endtask
+
+  // Address and data together, so that the write lands on a known edge
+  function automatic void axi_write_paired(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
+    axi_op_t op;
+    op = '{write: 1, addr: addr, data: data, strb: strb, aw_first: 0, w_first: 0};
+    axi_queue.push_back(op);
+  endfunction
+
+  task automatic preload(int counter, bit [31:0] value);
+    axi_write(counter_addr(counter), value);
+    axi_idle();
+    wait_cycles(16);
+    expect_counter(counter, value, "preload");
+  endtask
+
+  // Execute redirects on a block that is not in the queue, all dropped
+  function automatic void stray_exec(int ports);
+    exec_drive = '0;
+    for (int port = 0; port < ports; port++)
+      set_exec(port, model.commit + 8'd160, 3'(port), 1, fe.rand_pc(), 2'd0);
+    exec0_valid = exec_drive[0];
+    exec1_valid = exec_drive[1];
+    exec2_valid = exec_drive[2];
+    exec3_valid = exec_drive[3];
+    exec_freeze = cycle + 1;
+  endfunction
+
+  // Just after a rising edge and the main loop's own drive
+  task automatic after_edge();
+    @(posedge core_clk);
+    #(drive_delay * 1.5);
+  endtask
+
+  // A redirect of the counter's source, held on the west port
+  task automatic hold_redirect(int counter);
+    int index;
+    int waited;
+
+    redirect_rate = 0;
+    if (counter == 0) fe.forced.push_back(make_recipe(RECIPE_TARGET, FORM_B, 0, 0));
+    else begin
+      // Commit stops so that the block is not freed by its update before
+      // arbitration, which would drop the redirect.
+      commit_on = 0;
+      wait_cycles(4);
+      exec_drive = '0;
+      for (waited = 0; waited < 200 && exec_drive == 0; waited++) begin
+        after_edge();
+        index = -1;
+        foreach (delivered[i])
+          if (index < 0 && delivered[i].cycle < cycle && model.in_ftq(delivered[i].qidx) &&
+              model.distance(delivered[i].qidx) > 0 && model.distance(delivered[i].qidx) <= 128)
+            index = i;
+        if (index >= 0) exec_on_block(0, index);
+      end
+      exec0_valid = exec_drive[0];
+      exec_freeze = cycle + 1;
+    end
+
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+    end while (waited < 300 && !(redirect_valid && (redirect_source != 0) == (counter != 0)));
+    if (waited >= 300) bench_fail($sformatf("stimulus: no %s redirect held", counter_name[counter]));
+    commit_on = 1;
+    wait_cycles(3);
+  endtask
+
+  // Events that the AXI side adds in one axi_clk cycle. The decode and exec
+  // counters take one at most, since two redirect transfers are two core
+  // cycles apart. Dropped redirects come four a cycle from the execute
+  // ports, so up to eight fall in one axi_clk cycle.
+  task automatic counter_events(int counter, int size);
+    int event_cycle;
+    int seen;
+
+    if (counter == 2) begin
+      @(posedge axi_clk);
+      #(drive_delay * 1.5);
+      event_cycle = cycle + 1;
+      stray_exec(size > 4 ? 4 : size);
+      if (size > 4) begin
+        after_edge();
+        stray_exec(size - 4);
+      end
+    end else begin
+      hold_redirect(counter);
+      after_edge();
+      redirect_ready = 1;
+      event_cycle = cycle;
+    end
+    wait_cycles(16);
+
+    seen = sampled_events(counter, event_cycle);
+    if (seen != size)
+      bench_fail($sformatf("stimulus: %0d %s events in one axi_clk cycle, planned %0d", seen,
+                           counter_name[counter], size));
+    if (seen > 0 && seen < 16) deltas_seen[counter][seen] = 1;
+  endtask
+
+  // A byte write to the counter, with events that the AXI side samples at
+  // the edge of the write. The write lands on the second axi_clk edge from
+  // here. The events move the free-running count in the core cycles before
+  // that edge and never on it, because the datasheet leaves open which
+  // axi_clk cycle an event on the edge itself belongs to.
+  task automatic write_with_events(int counter, bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
+    int lost;
+    int after;
+
+    axi_idle();
+    if (counter != 2) hold_redirect(counter);
+    @(posedge axi_clk);
+    #(drive_delay * 1.5);
+    axi_write_paired(counter_addr(counter), data, strb);
+    if (counter == 2) stray_exec(4);
+    after_edge();
+    if (counter == 2) stray_exec(4);
+    after_edge();
+    if (counter != 2) redirect_ready = 1;
+    axi_idle();
+    wait_cycles(16);
+
+    lost = model.events_between(counter, write_cycle - 2, write_cycle - 1, 0);
+    after = model.events_between(counter, write_cycle, cycle, 0);
+    if (lost == 0 || after != 0)
+      bench_fail($sformatf("stimulus: %0d %s events in the cycle of the write and %0d after it", lost,
+                           counter_name[counter], after));
+    expect_counter(counter, merge_bytes(old_value, data, strb), "a write with events of the same cycle");
+  endtask
+
+  task automatic saturate_counter(int counter);
+    int        largest;
+    bit [31:0] low_byte;
+
+    largest = (counter == 2) ? 8 : 1;
+
+    // Past the top with each size of event
+    for (int size = 1; size <= largest; size++) begin
+      preload(counter, COUNT_FULL - 32'(2 * size) + 32'd1);
+      counter_events(counter, size);
+      expect_counter(counter, COUNT_FULL - 32'(size) + 32'd1, "events below the top");
+      counter_events(counter, size);
+      expect_counter(counter, COUNT_FULL, "events past the top");
+      counter_events(counter, size);
+      expect_counter(counter, COUNT_FULL, "events on a full counter");
+    end
+
+    // Byte write on the full counter, then counting from the written value
+    axi_write(counter_addr(counter), 32'h5A00_C300, 4'b1010);
+    axi_idle();
+    wait_cycles(16);
+    expect_counter(counter, 32'h5AFF_C3FF, "a byte write on a full counter");
+    counter_events(counter, largest);
+    expect_counter(counter, 32'h5AFF_C3FF + 32'(largest), "events after a byte write");
+
+    // Full again, then a byte write that loses the events of its cycle. The
+    // written byte leaves the counter two event sizes short of the carry.
+    preload(counter, COUNT_FULL - 32'(largest) + 32'd1);
+    counter_events(counter, largest);
+    expect_counter(counter, COUNT_FULL, "events past the top");
+    low_byte = 32'h100 - 32'(2 * largest);
+    write_with_events(counter, COUNT_FULL, low_byte, 4'b0001);
+    counter_events(counter, largest);
+    expect_counter(counter, {24'hFF_FFFF, low_byte[7:0]} + 32'(largest), "events after the write");
+    counter_events(counter, largest);
+    expect_counter(counter, COUNT_FULL, "events past the top");
+  endtask
+
+  task automatic expect_all(bit [31:0] expected, string step);
+    for (int counter = 0; counter < 3; counter++) expect_counter(counter, expected, step);
+  endtask
+
+  function automatic string delta_list(int counter);
+    string text;
+    text = "";
+    for (int size = 1; size < 16; size++)
+      if (deltas_seen[counter][size]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", size)};
+    return (text == "") ? "none" : text;
+  endfunction
+
+  task automatic test_saturate();
+    bit [31:0] value;
+
+    fe.p_error = 0;
+    exec_on = 0;
+    read_register(12'h000, value);
+    wait_cycles(100);
+
+    for (int counter = 0; counter < 3; counter++) saturate_counter(counter);
+    redirect_rate = 100;
+    expect_all(COUNT_FULL, "saturation");
+
+    // Core reset alone keeps the counters, and they stay full after it
+    core_reset(6, 0.3, 0.6);
+    while (core_state != 0) @(posedge core_clk);
+    wait_cycles(20);
+    expect_all(COUNT_FULL, "a core reset");
+    counter_events(2, 8);
+    expect_counter(2, COUNT_FULL, "events after a core reset");
+
+    // AXI reset alone clears them, and counting starts again from zero
+    quiesce();
+    axi_idle();
+    axi_reset(4, 0.3, 0.6);
+    while (axi_state != 0) @(posedge core_clk);
+    wait_cycles(20);
+    expect_all(32'd0, "an AXI reset");
+    counter_events(2, 8);
+    expect_counter(2, 32'd8, "events after an AXI reset");
+    read_register(12'h004, value);
+    read_register(12'h000, value);
+
+    $display("saturate: %0d exact counter reads; events per axi_clk cycle near the top: decode %s, exec %s, dropped %s",
+             exact_reads, delta_list(0), delta_list(1), delta_list(2));
+    // Sizes 1 for decode and exec, 1 to 8 for dropped
+    if (deltas_seen[0] != 16'h0002 || deltas_seen[1] != 16'h0002 || deltas_seen[2] != 16'h01FE)
+      bench_fail("stimulus: an event size was not made");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run control
   // ---------------------------------------------------------------------------
 
@@ -1600,6 +1867,7 @@
       "core_reset": test_core_reset();
       "axi_reset":  test_axi_reset();
       "axi":        test_axi();
+      "saturate":   test_saturate();
       default: begin
         $display("unknown test %s", test_name);
         bench_errors++;
