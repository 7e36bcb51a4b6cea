diff --git a/rtl/spine/spine_input.sv b/rtl/spine/spine_input.sv
index c0ecd5d..beb1d25 100644
--- a/rtl/spine/spine_input.sv
+++ b/rtl/spine/spine_input.sv
@@ -163,6 +163,7 @@ module spine_input (
   logic [2:0] after_started;
   logic       after_begin;
   logic       ready_next;
+  logic       ready_flop;
 
   always_comb begin
     after_begin    = (next_position == 8'd0);
@@ -201,7 +202,7 @@ module spine_input (
       credits    <= 2'd2;
       started    <= '0;
       row_open   <= 2'b11;
-      cell_ready <= 1'b0;
+      ready_flop <= 1'b0;
     end else begin
       mode       <= next_mode;
       position   <= next_position;
@@ -209,10 +210,14 @@ module spine_input (
       credits    <= next_credits;
       started    <= next_started;
       row_open   <= {limit_allows(next_row + 8'd1), limit_allows(next_row)};
-      cell_ready <= ready_next & core_ready & ~bist_active;
+      ready_flop <= ready_next & core_ready & ~bist_active;
     end
   end
 
+  // The reset register clears the stage one edge after it rises, so the port drops ready from that rise on,
+  // and no beat is taken at the edge that clears the port register.
+  assign cell_ready = ready_flop & ~core_reset;
+
   // PARTITION PORT REGISTER
   always_ff @(posedge clk) begin
     if (clear) begin
diff --git a/rtl/spine/spine_regs.sv b/rtl/spine/spine_regs.sv
index 7bdfb33..214890c 100644
--- a/rtl/spine/spine_regs.sv
+++ b/rtl/spine/spine_regs.sv
@@ -66,6 +66,8 @@ module spine_regs (
   );
 
   logic        reg_hold;
+  logic        take;
+  logic        request_taken;
   logic        request_toggle;
   logic        request_pending;
   logic        acknowledge_seen;
@@ -82,7 +84,12 @@ module spine_regs (
 
   assign reg_hold = reg_reset | core_reset_seen;
 
-  assign launch = reg_req & ~request_pending & ~reg_ack & acknowledge_enable & core_ready_seen & ~reg_hold;
+  // A request is taken, and its fields registered, at the first edge that samples it after the previous
+  // acknowledge, whatever the core's state. It is launched with those fields once the core is ready, and
+  // launched again after a core reset that cleared it before its acknowledge.
+  assign take = reg_req & ~request_taken & ~reg_ack;
+
+  assign launch = (take | request_taken) & ~request_pending & acknowledge_enable & core_ready_seen & ~reg_hold;
 
   assign response = request_pending & acknowledge_enable & core_ready_seen & ~reg_hold
                   & (acknowledge_synced != acknowledge_seen);
@@ -110,13 +117,24 @@ module spine_regs (
     end
   end
 
-  // Access fields, held from launch to response
+  // Taken request, held to its response
+  always_ff @(posedge clk_reg) begin
+    if (reg_reset) begin
+      request_taken <= 1'b0;
+    end else if (take) begin
+      request_taken <= 1'b1;
+    end else if (response) begin
+      request_taken <= 1'b0;
+    end
+  end
+
+  // Access fields, held from take to response
   always_ff @(posedge clk_reg) begin
     if (reg_reset) begin
       field_write   <= 1'b0;
       field_address <= '0;
       field_data    <= '0;
-    end else if (launch) begin
+    end else if (take) begin
       field_write   <= reg_we;
       field_address <= reg_addr;
       field_data    <= reg_wdata[15:0];
diff --git a/rtl/spine/spine_seed_finder.sv b/rtl/spine/spine_seed_finder.sv
index b91ccbe..978abc7 100644
--- a/rtl/spine/spine_seed_finder.sv
+++ b/rtl/spine/spine_seed_finder.sv
@@ -53,7 +53,8 @@ module spine_seed_finder (
   end
 
   // THRESHOLD
-  // The threshold is taken between rows, so one row never mixes two values.
+  // The threshold is taken between rows, so one row never mixes two values. It also loads on the step of
+  // word 7, the row's last decision, because back-to-back rows leave no cycle between them.
   logic        row_open;
   logic [15:0] threshold;
 
@@ -66,7 +67,7 @@ module spine_seed_finder (
   end
 
   always_ff @(posedge clk) begin
-    if (!row_open && !(step && word_index != 3'd7)) begin
+    if (step ? (word_index == 3'd7) : !row_open) begin
       threshold <= seed_threshold;
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index b1a837e..bc14f08 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,8 +40,8 @@ The following are checked in every run, besides the cluster beats:
 
 - ``clus_valid``, ``clus_last`` and ``clus_data`` hold while ``clus_ready`` is low, and no beat comes that was not
   expected;
-- every ``cellN_ready`` and ``clus_valid`` are low from the ninth ``clk_core`` cycle of a core reset, and every
-  ``cellN_ready`` is low in the 16 cycles after its release;
+- every ``cellN_ready`` is low from the second ``clk_core`` edge after ``rst_core_n`` falls and ``clus_valid``
+  from the third, to the end of the reset, and every ``cellN_ready`` is low in the 16 cycles after its release;
 - ``reg_ack`` is known, lasts one cycle, comes only while a request is raised, never during a core reset (from the
   fifth ``clk_reg`` cycle on) or within 16 ``clk_core`` cycles of its release, and ``reg_rdata`` is 0 except in
   the acknowledge cycle of a read;
@@ -107,7 +107,8 @@ Runs
      - A BIST start is raised, and one ``clk_reg`` cycle later ``rst_core_n`` is pulsed for 40 ns during event 2.
        A zero-energy event is offered from the release, so its first beat is taken in the first ready cycle. The
        held request must be acknowledged once and run the BIST once (no ERRORS bit 9). The configuration is then
-       reloaded and the case is offered again from the first event not yet sent.
+       reloaded and the case is offered again from the first event not yet sent. Then the ready and the register
+       parts below.
    * - ``+test=reset_reg +case=mixed``
      - While traffic runs, a BIST_CONTROL write of inject fields is cut by a 40 ns ``rst_reg_n`` pulse asserted in
        each ``clk_reg`` cycle of the access in turn, including its acknowledge cycle and the one after. A second
@@ -121,7 +122,7 @@ Runs
        ignore writes, back-to-back accesses. With the workload templates loaded, five workload events run while
        the templates2 set is written, and every write must be refused (ERRORS bit 8) with the events unchanged.
        The set is then loaded while idle and the four templates2 events must match. Counters are checked after
-       each part.
+       each part. Then the threshold part below.
    * - ``+test=overflow +case=overflow``
      - ID first. Events with nine seeds in quadrant 2 alone (and eight in quadrant 0, the last two of each
        quadrant tested in one beat), with more than eight in every quadrant, and with exactly eight in every
@@ -130,6 +131,26 @@ Runs
        time and together, and writing ones to every other bit leaves them. With all four set, a register-port
        reset alone must keep them and a core reset alone must clear them (40 ns each). Then the sweep below.
 
+The reset_core run goes on with two parts:
+
+- Ready: eight core resets of 40 ns at phases 0.1 to 0.8 of the ``clk_core`` period, four while idle and four in
+  the first event, with the streams offering beats through the first two edges of each. The reset watch above
+  checks every ``cellN_ready`` from the second edge; the part fails unless some ``cellN_ready`` was high at the
+  first edge of every reset. The whole case then runs.
+- Register fields: a read of SEED_THRESHOLD (0x155) with the next access chained to its acknowledge (a read of
+  ID, or a write of 0x177), and ``rst_core_n`` pulsed for 40 ns one to six ``clk_reg`` cycles after the read is
+  raised, at two phases: 24 pairs. Then four writes of 0x111 cut by a core reset within one ``clk_reg`` period
+  after the edge that takes them. After each take edge the host drives another access on the fields (a read of
+  0xF0A, or a write of 0x222). The read must return 0x155 or, when carried out after the reset, 0x040; the
+  chained read must return the ID and SEED_THRESHOLD must read 0x177 or 0x111 afterwards. The part fails unless a
+  read was acknowledged inside the reset with each kind of chained access.
+
+The registers run ends with a threshold part: the first two workload events back to back, and SEED_THRESHOLD
+written to 0xFFFF 100 core cycles after the first event's first beat. The write must be acknowledged before any
+stream begins the second event, which must then give one empty beat, since no cell exceeds 0xFFFF. The first
+event straddles the write and may use either value in each row, so its clusters are not compared; EVENTS_IN and
+EVENTS_OUT must have grown by two.
+
 The overflow run ends with a sweep of an ERRORS clear over the lattice event of its case, which has a seed on
 every even row and column of every quadrant, so that each quadrant finds seeds beyond the eighth in bursts until
 row 31 arrives. For each step the streams wait at the event boundary and are released on the core edge that
diff --git a/tb/gemshorn_tb.sv b/tb/gemshorn_tb.sv
index a251be0..4cfdc96 100644
--- a/tb/gemshorn_tb.sv
+++ b/tb/gemshorn_tb.sv
@@ -184,6 +184,7 @@ module gemshorn_tb;
   longint      core_reset_reg_edges = 0;
   realtime     core_release_time = 0;
   longint      first_ready_edge [4] = '{default: 0};
+  int          ready_first_edge = 0;  // core resets with a cell ready high at the first edge after the fall
 
   // REGISTER HOST
   bit          host_we    [256];
@@ -192,6 +193,7 @@ module gemshorn_tb;
   bit          host_chain [256];
   logic [31:0] host_rdata [256];
   bit          host_acked [256];
+  bit          host_ack_in_reset [256];
   int          host_issued = 0;
   int          host_started = 0;
   int          host_done = 0;
@@ -200,6 +202,10 @@ module gemshorn_tb;
   longint      host_latency = 0;
   int          host_raise_count = 0;
   bit          host_release = 1'b0;   // fields turn to noise after the take edge
+  bit          host_swap = 1'b0;      // or to the access below
+  bit          swap_we = 1'b0;
+  logic [11:0] swap_addr = '0;
+  logic [31:0] swap_wdata = '0;
   bit          access_we = 1'b0;      // reg_we of the access in flight
   bit          ack_seen_before = 1'b0;
 
@@ -398,8 +404,9 @@ module gemshorn_tb;
     end
     if (checks_on) begin
       for (int s = 0; s < 4; s++) begin
-        if (!rst_core_n && core_reset_edges > 8 && cell_ready[s] !== 1'b0)
-          fail($sformatf("cell%0d_ready is %b during the core reset", s, cell_ready[s]));
+        if (!rst_core_n && core_reset_edges >= 2 && cell_ready[s] !== 1'b0)
+          fail($sformatf("cell%0d_ready is %b at clk_core edge %0d of the core reset", s, cell_ready[s],
+                         core_reset_edges));
         if (rst_core_n && first_ready_edge[s] == 0 && cell_ready[s] === 1'b1)
           first_ready_edge[s] = core_release_edges;
         if (!rst_core_n)
@@ -408,8 +415,11 @@ module gemshorn_tb;
           fail($sformatf("cell%0d_ready is %b %0d clk_core cycles after the core reset release", s, cell_ready[s],
                          core_release_edges - 1));
       end
-      if (!rst_core_n && core_reset_edges > 8 && clus_valid !== 1'b0)
-        fail($sformatf("clus_valid is %b during the core reset", clus_valid));
+      if (!rst_core_n && core_reset_edges == 1 && (cell_ready[0] === 1'b1 || cell_ready[1] === 1'b1
+          || cell_ready[2] === 1'b1 || cell_ready[3] === 1'b1))
+        ready_first_edge++;
+      if (!rst_core_n && core_reset_edges >= 3 && clus_valid !== 1'b0)
+        fail($sformatf("clus_valid is %b at clk_core edge %0d of the core reset", clus_valid, core_reset_edges));
     end
   end
 
@@ -488,6 +498,7 @@ module gemshorn_tb;
       if (host_busy && reg_ack === 1'b1) begin
         host_rdata[host_started % 256] = reg_rdata;
         host_acked[host_started % 256] = 1'b1;
+        host_ack_in_reset[host_started % 256] = !rst_core_n;
         host_latency = reg_cycle - host_raise_cycle;
         host_started++;
         host_done++;
@@ -504,9 +515,15 @@ module gemshorn_tb;
           reg_req <= 1'b0;
           reg_noise();
         end
-      end else if (host_busy && host_release && reg_cycle == host_raise_cycle + 1) begin
+      end else if (host_busy && (host_release || host_swap) && reg_cycle == host_raise_cycle + 1) begin
         // This is the edge that takes the request, and the block has registered the fields by its end.
-        reg_noise();
+        if (host_swap) begin
+          reg_we <= swap_we;
+          reg_addr <= swap_addr;
+          reg_wdata <= swap_wdata;
+        end else begin
+          reg_noise();
+        end
       end else if (!host_busy && host_started != host_issued) begin
         reg_req <= 1'b1;
         reg_we <= host_we[host_started % 256];
@@ -1699,6 +1716,178 @@ module gemshorn_tb;
     finish_case("after the overflow sweep");
   endtask
 
+  // A read kept high into a core reset, with the next access chained to its acknowledge, and a write taken just
+  // before a core reset. After each take edge the bus carries another access, which must never be carried out.
+  // The block is idle when this part starts.
+  task automatic run_reset_fields();
+    logic [31:0] data;
+    int          index;
+    int          raised;
+    int          acked_inside [2];
+    bit          write_next;
+    acked_inside = '{0, 0};
+    host_swap = 1'b1;
+    swap_we = 1'b0;
+    swap_addr = 12'hF0A;
+    swap_wdata = 32'd0;
+    for (int start = 1; start <= 6; start++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          write_next = kind == 1;
+          reg_write(ADDR_SEED_THRESHOLD, 32'h0000_0155);
+          @(posedge clk_reg);
+          #1;
+          index = host_issued;
+          raised = host_raise_count;
+          reg_push(1'b0, ADDR_SEED_THRESHOLD, 32'd0, 1'b0);
+          reg_push(write_next, write_next ? ADDR_SEED_THRESHOLD : ADDR_ID, 32'h0000_0177, 1'b1);
+          while (host_raise_count <= raised)
+            @(negedge clk_reg);
+          repeat (start - 1) @(posedge clk_reg);
+          #(phase ? 7.3 : 2.1);
+          core_reset_pulse(40.0, 1'b0);
+          while (host_done <= index + 1)
+            @(negedge clk_reg);
+          data = host_rdata[index % 256];
+          if (data !== 32'h0000_0155 && data !== 32'h0000_0040)
+            fail($sformatf("core reset %0d clk_reg cycles after a read of SEED_THRESHOLD: read %08h, expected 00000155 before the reset or 00000040 after it",
+                           start, data));
+          if (host_ack_in_reset[index % 256])
+            acked_inside[kind]++;
+          if (write_next) begin
+            reg_expect(ADDR_SEED_THRESHOLD, 32'h0000_0177, 32'hFFFF_FFFF,
+                       $sformatf("SEED_THRESHOLD after a write chained to a read, core reset %0d cycles in", start));
+          end else if (host_rdata[(index + 1) % 256] !== ID_VALUE) begin
+            fail($sformatf("read of ID chained to a read, core reset %0d cycles in: got %08h", start,
+                           host_rdata[(index + 1) % 256]));
+          end
+        end
+      end
+    end
+    $display("reads acknowledged inside the core reset: %0d with a read chained, %0d with a write", acked_inside[0],
+             acked_inside[1]);
+    if (acked_inside[0] == 0 || acked_inside[1] == 0)
+      fail("no read was acknowledged inside the core reset with each kind of chained access");
+
+    // Taken at the edge after the raise, then a reset before the acknowledge.
+    swap_we = 1'b1;
+    swap_addr = ADDR_SEED_THRESHOLD;
+    swap_wdata = 32'h0000_0222;
+    for (int offset = 0; offset < 4; offset++) begin
+      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a write cut by the core reset");
+      index = host_issued;
+      raised = host_raise_count;
+      reg_push(1'b1, ADDR_SEED_THRESHOLD, 32'h0000_0111, 1'b0);
+      while (host_raise_count <= raised)
+        @(negedge clk_reg);
+      @(posedge clk_reg);
+      #(1.0 + 2.5 * offset);
+      core_reset_pulse(40.0, 1'b0);
+      while (host_done <= index)
+        @(negedge clk_reg);
+      if (!host_acked[index % 256])
+        fail("write taken before the core reset was never acknowledged");
+      reg_expect(ADDR_SEED_THRESHOLD, 32'h0000_0111, 32'hFFFF_FFFF,
+                 $sformatf("SEED_THRESHOLD after a write taken %0.1f ns before the core reset", 1.0 + 2.5 * offset));
+    end
+    host_swap = 1'b0;
+    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after the core resets");
+  endtask
+
+  // Two events back to back, with a threshold above every cell written while the first still arrives. The second
+  // event begins after the write is acknowledged, so every row of it must use the new value and it has no seed.
+  // Rows of the first event may use either value, so its clusters are not compared. The block is idle when this
+  // part starts, and the counters go on from their values then.
+  task automatic run_threshold_late();
+    longint      acknowledged;
+    longint      second_begin;
+    int          index;
+    logic [31:0] events_before;
+    load_case(0, "workload");
+    configure(0);
+    reg_read(ADDR_EVENTS_IN, events_before);
+    monitor_on = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      for (int i = case_event_first[0][s][0]; i < case_event_first[0][s][2]; i++) begin
+        stream_ring[s][stream_wr[s] % RING_DEPTH] = cells_mem[s * CASE_BEATS + i];
+        stream_wr[s]++;
+      end
+    end
+    index = expect_wr % RING_DEPTH;
+    expect_ring[index] = EMPTY_BEAT;
+    expect_event[index] = 1;
+    expect_beat[index] = 0;
+    expect_wr++;
+    expect_events_in += 2;
+    for (int s = 0; s < 4; s++)
+      events_begun[s] = 0;
+    while (events_begun[0] == 0)
+      @(negedge clk_core);
+    wait_core(100);
+    reg_write(ADDR_SEED_THRESHOLD, 32'h0000_FFFF);
+    acknowledged = core_cycle;
+    for (int s = 0; s < 4; s++)
+      if (events_begun[s] > 1)
+        fail($sformatf("stream %0d began the second event before the threshold write was acknowledged", s));
+    while (events_begun[0] < 2 || events_begun[1] < 2 || events_begun[2] < 2 || events_begun[3] < 2)
+      @(negedge clk_core);
+    second_begin = event_start_cycle[0][1];
+    for (int s = 1; s < 4; s++)
+      if (event_start_cycle[s][1] < second_begin)
+        second_begin = event_start_cycle[s][1];
+    $display("threshold write acknowledged at core cycle %0d, the second event's first beat %0d cycles later",
+             acknowledged, second_begin - acknowledged);
+    forever begin
+      @(negedge clk_core);
+      if (clus_valid === 1'b1 && clus_ready === 1'b1 && clus_last === 1'b1)
+        break;
+    end
+    @(posedge clk_core);
+    #0.1;
+    monitor_on = 1'b1;
+    while (expect_rd != expect_wr)
+      @(negedge clk_core);
+    wait_drained();
+    reg_expect(ADDR_EVENTS_IN, events_before + 32'd2, 32'hFFFF_FFFF, "EVENTS_IN after the threshold change");
+    reg_expect(ADDR_EVENTS_OUT, events_before + 32'd2, 32'hFFFF_FFFF, "EVENTS_OUT after the threshold change");
+    reg_expect(ADDR_ERRORS, 32'd0, ~ERROR_OVERFLOW, "ERRORS after the threshold change");
+  endtask
+
+  // Core resets that fall while every cell ready is high, idle and in mid-event, at several phases of clk_core.
+  // The streams keep offering beats through the first two edges of each reset, so a beat taken at the edge that
+  // clears the input stage would show as a ready high there (checked in the reset watch).
+  task automatic run_reset_ready();
+    int first_edge_before;
+    load_case(0, case_name);
+    configure(0);
+    first_edge_before = ready_first_edge;
+    for (int trial = 0; trial < 8; trial++) begin
+      if (trial % 2 == 1) begin
+        offer_events(0, 0, 1);
+        while (!(events_begun[0] == 1 && wire_beat[0] >= 30 + 17 * trial))
+          @(negedge clk_core);
+      end else begin
+        while (!(cell_ready[0] === 1'b1 && cell_ready[1] === 1'b1 && cell_ready[2] === 1'b1
+                 && cell_ready[3] === 1'b1))
+          @(negedge clk_core);
+        wait_core(5);
+      end
+      @(posedge clk_core);
+      #(period_ns * (0.1 + 0.1 * trial));
+      rst_core_n = 1'b0;
+      repeat (2) @(posedge clk_core);
+      #0.1;
+      core_reset_pulse(40.0, 1'b0);
+      configure(0);
+    end
+    $display("%0d of 8 core resets fell with a cell ready high at their first edge", ready_first_edge - first_edge_before);
+    if (ready_first_edge - first_edge_before < 8)
+      fail("a core reset fell with every cell ready low");
+    offer_events(0, 0, case_events[0]);
+    expect_errors = info_mem[6];
+    finish_case("after the core resets");
+  endtask
+
   // MAIN
 
   task automatic run_test();
@@ -1733,14 +1922,19 @@ module gemshorn_tb;
       run_bist_test();
     else if (test_name == "bist_traffic")
       run_bist_traffic();
-    else if (test_name == "reset_core")
+    else if (test_name == "reset_core") begin
       run_reset_core();
+      run_reset_ready();
+      run_reset_fields();
+    end
     else if (test_name == "reset_reg")
       run_reset_reg();
     else if (test_name == "reset_both")
       run_reset_both();
-    else if (test_name == "registers")
+    else if (test_name == "registers") begin
       run_registers();
+      run_threshold_late();
+    end
     else if (test_name == "overflow")
       run_overflow();
     else
