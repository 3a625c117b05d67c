diff --git a/tb/gc_back_end_model.sv b/tb/gc_back_end_model.sv
index b04208b..fe82f9d 100644
--- a/tb/gc_back_end_model.sv
+++ b/tb/gc_back_end_model.sv
@@ -39,6 +39,11 @@ module gc_back_end_model (
   int pages_received;
   bit [18:0] next_flash_page;
 
+  // A run can hold the last beat of a page until an edge, and read the edge of the last confirm
+  bit hold_last_beat;
+  int last_beat_release_edge;
+  int confirm_edge;
+
   // stalled stream checks
   bit stalled;
   bit [255:0] stalled_data;
@@ -61,6 +66,9 @@ module gc_back_end_model (
     repeat_after = 0;
     pages_received = 0;
     next_flash_page = 19'h40000;
+    hold_last_beat = 1'b0;
+    last_beat_release_edge = -1;
+    confirm_edge = -1;
     stalled = 1'b0;
     stalled_data = '0;
     stalled_last = 1'b0;
@@ -72,13 +80,13 @@ module gc_back_end_model (
   endfunction
 
   // A confirm that the block must ignore
-  function automatic void stray_confirm(bit [3:0] tag, bit [18:0] flash_page);
+  function automatic void stray_confirm(bit [3:0] tag, bit [18:0] flash_page, int due_edge = -1);
     confirm_entry entry;
     entry = new;
     entry.number = -1;
     entry.tag = tag;
     entry.flash_page = flash_page;
-    entry.due_edge = edge_now + 1;
+    entry.due_edge = due_edge < 0 ? edge_now + 1 : due_edge;
     entry.stray = 1'b1;
     waiting.push_back(entry);
   endfunction
@@ -140,6 +148,9 @@ module gc_back_end_model (
 
     // take a beat at the next edge
     pg_tready = ready_percent >= 100 || chance(ready_percent);
+    if (hold_last_beat && pg_tvalid && pg_tlast && edge_now + 1 != last_beat_release_edge) begin
+      pg_tready = 1'b0;
+    end
     if (pg_tvalid && pg_tready) begin
       if (!rst_n) begin
         beat = 0;
@@ -180,8 +191,9 @@ module gc_back_end_model (
         pgm_valid = 1'b1;
         pgm_tag = entry.tag;
         pgm_page = entry.flash_page;
+        confirm_edge = edge_now + 1;
         if (entry.stray) begin
-          model.confirms_ignored++;
+          model.count_event(COUNTER_CONFIRMS_IGNORED, edge_now + 1 + IGNORED_LATENCY);
         end else begin
           model.confirmed(entry.number, entry.flash_page);
           if (repeat_after != 0) begin
diff --git a/tb/gc_index_engine_model.sv b/tb/gc_index_engine_model.sv
index abb85f5..79690d8 100644
--- a/tb/gc_index_engine_model.sv
+++ b/tb/gc_index_engine_model.sv
@@ -30,6 +30,11 @@ module gc_index_engine_model (
   // faults to inject into the response stream
   int bogus_responses;
   int hash_mismatches;
+  int unknown_edges [$];
+
+  // While responses are held, the head response leaves only on the edges listed
+  bit hold_responses;
+  int release_edges [$];
 
   // request port state
   bit presented;
@@ -49,6 +54,7 @@ module gc_index_engine_model (
     last_due_edge = 0;
     bogus_responses = 0;
     hash_mismatches = 0;
+    hold_responses = 1'b0;
     presented = 1'b0;
     presented_data = '0;
     presented_update = null;
@@ -190,15 +196,33 @@ module gc_index_engine_model (
     end
 
     // An answer with an unknown operation is dropped by the block
+    if (unknown_edges.size() != 0 && unknown_edges[0] <= edge_now + 1) begin
+      if (unknown_edges[0] < edge_now + 1) begin
+        fail($sformatf("response with an unknown operation missed its edge %0d", unknown_edges[0]));
+      end
+      void'(unknown_edges.pop_front());
+      idx_rsp_data = response_word(2'd2 + 2'(unknown_edges.size() % 2), 1'b1, random64(), '0);
+      idx_rsp_valid = 1'b1;
+      model.count_event(COUNTER_FRAMING_ERRORS, edge_now + 1 + RESPONSE_ERROR_LATENCY);
+      return;
+    end
     if (bogus_responses != 0 && (responses.size() == 0 || responses[0].due_edge > edge_now + 1) && chance(20)) begin
       bogus_responses--;
       idx_rsp_data = response_word(2'd2 + 2'(bogus_responses % 2), 1'b1, random64(), '0);
       idx_rsp_valid = 1'b1;
-      model.framing_errors++;
+      model.count_event(COUNTER_FRAMING_ERRORS, edge_now + 1 + RESPONSE_ERROR_LATENCY);
       return;
     end
-    if (responses.size() != 0 && responses[0].due_edge <= edge_now + 1) begin
+    if (hold_responses && release_edges.size() != 0 && release_edges[0] <= edge_now + 1 &&
+        (responses.size() == 0 || responses[0].due_edge > edge_now + 1 || release_edges[0] < edge_now + 1)) begin
+      fail($sformatf("no response due to release on edge %0d", release_edges[0]));
+    end
+    if (responses.size() != 0 && responses[0].due_edge <= edge_now + 1 &&
+        (!hold_responses || (release_edges.size() != 0 && release_edges[0] == edge_now + 1))) begin
       pending_response response;
+      if (hold_responses) begin
+        void'(release_edges.pop_front());
+      end
       response = responses.pop_front();
       if (!idx_rsp_ready) begin
         fail("idx_rsp_ready low out of reset");
diff --git a/tb/gc_model.sv b/tb/gc_model.sv
index 7d79ac3..ef93128 100644
--- a/tb/gc_model.sv
+++ b/tb/gc_model.sv
@@ -9,6 +9,40 @@ package gc_model;
   localparam int LOG_DEPTH = 16;
   localparam bit [18:0] HOST_PAGE_BASE = 19'h70000;
 
+  // Counters in register order, from PAGES_IN at 0x010
+  localparam int COUNTER_PAGES_IN = 0;
+  localparam int COUNTER_RECORDS_GOOD = 1;
+  localparam int COUNTER_RECORDS_LIVE = 2;
+  localparam int COUNTER_RECORDS_DEAD = 3;
+  localparam int COUNTER_CRC_ERRORS = 4;
+  localparam int COUNTER_MALFORMED = 5;
+  localparam int COUNTER_FRAMING_ERRORS = 6;
+  localparam int COUNTER_PAGES_OUT = 7;
+  localparam int COUNTER_UPDATES_OK = 8;
+  localparam int COUNTER_UPDATES_FAILED = 9;
+  localparam int COUNTER_UPDATES_SQUASHED = 10;
+  localparam int COUNTER_CONFIRMS_IGNORED = 11;
+
+  // Edges from a port event to the edge on which its counter counts it, that is the end of the cycle in
+  // which its pulse is high. Each value names the section of the Mysid-GC specification that states it.
+  // Ingest events table (framing_error): beat taken at rd_ on edge T, pulse from T+1 to T+2
+  localparam int FRAMING_LATENCY = 2;
+  // Ingest events table (page_taken): beat 511 taken on T with the parser ready, pulse from T+1 to T+2
+  localparam int PAGES_IN_LATENCY = 2;
+  // Record parser: deciding beat taken on T while the parser waits for it, pulse from T+5 to T+6. The
+  // deciding beat is the last beat of a good or CRC-failed record and the header beat of an overrun.
+  localparam int RECORD_LATENCY = 6;
+  // Index port: idx_rsp sampled on P is handed on in the cycle from P to P+1 (response_error)
+  localparam int RESPONSE_ERROR_LATENCY = 1;
+  // Liveness timing table: record_live or record_dead in cycle R+2 for a response in cycle R (P to P+1)
+  localparam int VERDICT_LATENCY = 3;
+  // Update issue, update timing table: response sampled on R, pulse from R+2 to R+3, squashed too
+  localparam int RETIRE_LATENCY = 3;
+  // Pending-update table and page tags: confirm sampled on C, ignored, pulse from C+1 to C+2
+  localparam int IGNORED_LATENCY = 2;
+  // Output: beat 511 taken on T at the east port, page_sent from T to T+1
+  localparam int PAGES_OUT_LATENCY = 1;
+
   // run state shared by the bench
   int unsigned edge_now;
   bit failed;
@@ -93,6 +127,12 @@ package gc_model;
     return 4 * ((24 + key_length + value_length + 3) / 4);
   endfunction
 
+  // A parser counter event and the beat that decides it
+  typedef struct {
+    int counter;
+    int beat;
+  } parser_event_t;
+
   // Victim page as the flash read path sends it
   class gc_victim;
     bit [18:0] page;
@@ -103,6 +143,7 @@ package gc_model;
     bit tlast_every_beat;
     bit [63:0] hashes [$];
     int unsigned offsets [$];
+    parser_event_t parser_events [$];
 
     function new(bit [18:0] page);
       this.page = page;
@@ -272,6 +313,11 @@ package gc_model;
     int sampled_edge;
   } notification_t;
 
+  typedef struct {
+    int counter;
+    int count_edge;
+  } counter_event_t;
+
   // Outcome classes of an update
   localparam int OUTCOME_NONE = 0;
   localparam int OUTCOME_SQUASHED = 1;
@@ -310,7 +356,7 @@ package gc_model;
     int bound_series [$];
     int epoch_edge;
 
-    // expected counters
+    // expected counters, and the edge on which each event since the last clear is counted
     int pages_in;
     int records_good;
     int records_live;
@@ -320,6 +366,8 @@ package gc_model;
     int framing_errors;
     int pages_out;
     int confirms_ignored;
+    counter_event_t counted_events [$];
+    int pages_started;
     int table_full_closes;
 
     // coverage of the overwrite phases
@@ -363,6 +411,8 @@ package gc_model;
       framing_errors = 0;
       pages_out = 0;
       confirms_ignored = 0;
+      counted_events.delete();
+      pages_started = 0;
       table_full_closes = 0;
       squashed_unpresented = 0;
       squashed_presented_held = 0;
@@ -370,19 +420,73 @@ package gc_model;
       failed_updates = 0;
     endfunction
 
-    // Counters restart on CTRL.CLEAR; the model keeps its queues
-    function automatic void clear_counters();
-      pages_in = 0;
-      records_good = 0;
-      records_live = 0;
-      records_dead = 0;
-      crc_errors = 0;
-      malformed = 0;
-      framing_errors = 0;
-      pages_out = 0;
-      confirms_ignored = 0;
+    function automatic int get_counter(int counter);
+      case (counter)
+        COUNTER_PAGES_IN: return pages_in;
+        COUNTER_RECORDS_GOOD: return records_good;
+        COUNTER_RECORDS_LIVE: return records_live;
+        COUNTER_RECORDS_DEAD: return records_dead;
+        COUNTER_CRC_ERRORS: return crc_errors;
+        COUNTER_MALFORMED: return malformed;
+        COUNTER_FRAMING_ERRORS: return framing_errors;
+        COUNTER_PAGES_OUT: return pages_out;
+        COUNTER_CONFIRMS_IGNORED: return confirms_ignored;
+        default: fail($sformatf("counter %0d is kept with the updates", counter));
+      endcase
+      return 0;
+    endfunction
+
+    function automatic void set_counter(int counter, int value);
+      case (counter)
+        COUNTER_PAGES_IN: pages_in = value;
+        COUNTER_RECORDS_GOOD: records_good = value;
+        COUNTER_RECORDS_LIVE: records_live = value;
+        COUNTER_RECORDS_DEAD: records_dead = value;
+        COUNTER_CRC_ERRORS: crc_errors = value;
+        COUNTER_MALFORMED: malformed = value;
+        COUNTER_FRAMING_ERRORS: framing_errors = value;
+        COUNTER_PAGES_OUT: pages_out = value;
+        COUNTER_CONFIRMS_IGNORED: confirms_ignored = value;
+        default: fail($sformatf("counter %0d is kept with the updates", counter));
+      endcase
+    endfunction
+
+    // One event of a counter, counted on the given edge
+    function automatic void count_event(int counter, int count_edge);
+      counter_event_t entry;
+      entry.counter = counter;
+      entry.count_edge = count_edge;
+      counted_events.push_back(entry);
+      set_counter(counter, get_counter(counter) + 1);
+    endfunction
+
+    // CTRL.CLEAR acting on edge restart_edge: each counter restarts at the events counted on that edge and
+    // keeps those counted later. The model keeps its queues.
+    function automatic void clear_counters(int restart_edge);
+      counter_event_t kept [$];
+      for (int counter = 0; counter < 12; counter++) begin
+        if (counter < COUNTER_UPDATES_OK || counter > COUNTER_UPDATES_SQUASHED) begin
+          set_counter(counter, 0);
+        end
+      end
+      foreach (counted_events[index]) begin
+        if (counted_events[index].count_edge >= restart_edge) begin
+          kept.push_back(counted_events[index]);
+          set_counter(counted_events[index].counter, get_counter(counted_events[index].counter) + 1);
+        end
+      end
+      counted_events = kept;
+
+      // An update counts when it retires, RETIRE_LATENCY edges after its response; one never presented has
+      // retired by now if a later update was presented
       foreach (relocations[index]) begin
-        relocations[index].counted = 1'b0;
+        gc_relocation relocation;
+        relocation = relocations[index];
+        if (relocation.response_edge >= 0) begin
+          relocation.counted = relocation.response_edge + RETIRE_LATENCY >= restart_edge;
+        end else if (relocation.presented_edge < 0 && index < cas_cursor) begin
+          relocation.counted = 1'b0;
+        end
       end
     endfunction
 
@@ -403,15 +507,11 @@ package gc_model;
       return best;
     endfunction
 
-    // Parser walk of the Mysid-GC interface, Records
+    // Parser walk of the Mysid-GC interface, Records. The counter events wait for their deciding beats.
     function automatic void victim_taken(gc_victim victim);
       int unsigned position;
-      pages_in++;
-      for (int beat = 0; beat < PAGE_BEATS; beat++) begin
-        if (victim.has_tlast(beat) != (beat == PAGE_BEATS - 1)) begin
-          framing_errors++;
-        end
-      end
+      pages_started++;
+      victim.parser_events.delete();
       position = 0;
       while (1) begin
         int unsigned key_length;
@@ -429,14 +529,14 @@ package gc_model;
         end
         length = padded_bytes(key_length, value_length);
         if (position + length > PAGE_BYTES) begin
-          malformed++;
+          parser_event(victim, COUNTER_MALFORMED, position / 32);
           break;
         end
         for (int index = 0; index < 4; index++) begin
           stored[8 * index +: 8] = victim.data[position + 20 + index];
         end
         if (stored != victim.record_crc(position, length)) begin
-          crc_errors++;
+          parser_event(victim, COUNTER_CRC_ERRORS, (position + length - 1) / 32);
           position += length;
           continue;
         end
@@ -455,11 +555,28 @@ package gc_model;
         latest_good[record.hash] = record;
         good_by_own[record.own] = record;
         pending_lookups.push_back(record);
-        records_good++;
+        parser_event(victim, COUNTER_RECORDS_GOOD, (position + length - 1) / 32);
         position += length;
       end
     endfunction
 
+    function automatic void parser_event(gc_victim victim, int counter, int beat);
+      parser_event_t entry;
+      entry.counter = counter;
+      entry.beat = beat;
+      victim.parser_events.push_back(entry);
+    endfunction
+
+    // A beat taken at rd_ on taken_edge counts the parser events that it decides. The edge is exact when
+    // the parser was waiting for the beat, and a lower bound otherwise, so a clear must not be placed
+    // near an event that waits behind others.
+    function automatic void beat_taken(gc_victim victim, int beat, int taken_edge);
+      while (victim.parser_events.size() != 0 && victim.parser_events[0].beat <= beat) begin
+        count_event(victim.parser_events[0].counter, taken_edge + RECORD_LATENCY);
+        void'(victim.parser_events.pop_front());
+      end
+    endfunction
+
     function automatic gc_good lookup_requested(bit [63:0] hash);
       gc_good record;
       if (pending_lookups.size() == 0) begin
@@ -480,11 +597,11 @@ package gc_model;
       record.judged_edge = edge_now + 1;
       record.live = success && hash == record.hash && location == record.own;
       if (record.live) begin
-        records_live++;
+        count_event(COUNTER_RECORDS_LIVE, edge_now + 1 + VERDICT_LATENCY);
         live_judged++;
         live_queue.push_back(record);
       end else begin
-        records_dead++;
+        count_event(COUNTER_RECORDS_DEAD, edge_now + 1 + VERDICT_LATENCY);
       end
     endfunction
 
@@ -561,7 +678,7 @@ package gc_model;
       if (page.records == 0) begin
         fail($sformatf("output page %0d holds no record", page.number));
       end
-      pages_out++;
+      count_event(COUNTER_PAGES_OUT, page.last_beat_edge + PAGES_OUT_LATENCY);
       out_pages.push_back(page);
       note($sformatf("output page %0d tag %0d: %0d records, %0d words", page.number, tag, page.records,
                      page.end_words));
diff --git a/tb/gc_read_path_model.sv b/tb/gc_read_path_model.sv
index 876e5cb..d856214 100644
--- a/tb/gc_read_path_model.sv
+++ b/tb/gc_read_path_model.sv
@@ -20,6 +20,11 @@ module gc_read_path_model (
   bit tuser_noise;
   bit in_reset;
 
+  // A run can hold one beat back until an edge, and read the edge on which each beat was taken
+  int pause_beat;
+  int resume_edge;
+  int taken_edges [PAGE_BEATS];
+
   initial begin
     rd_tdata = '0;
     rd_tvalid = 1'b0;
@@ -30,6 +35,8 @@ module gc_read_path_model (
     gap_percent = 0;
     tuser_noise = 1'b0;
     in_reset = 1'b0;
+    pause_beat = -1;
+    resume_edge = 0;
   end
 
   function automatic void send(gc_victim victim);
@@ -69,6 +76,11 @@ module gc_read_path_model (
       rd_tlast = 1'b0;
       return;
     end
+    if (beat == pause_beat && edge_now + 1 < resume_edge) begin
+      rd_tvalid = 1'b0;
+      rd_tlast = 1'b0;
+      return;
+    end
     if (beat != 0 && gap_percent != 0 && chance(gap_percent)) begin
       rd_tvalid = 1'b0;
       rd_tlast = 1'b0;
@@ -85,6 +97,14 @@ module gc_read_path_model (
       if (beat == 0) begin
         model.victim_taken(current);
       end
+      taken_edges[beat] = edge_now + 1;
+      model.beat_taken(current, beat, edge_now + 1);
+      if (current.has_tlast(beat) != (beat == PAGE_BEATS - 1)) begin
+        model.count_event(COUNTER_FRAMING_ERRORS, edge_now + 1 + FRAMING_LATENCY);
+      end
+      if (beat == PAGE_BEATS - 1) begin
+        model.count_event(COUNTER_PAGES_IN, edge_now + 1 + PAGES_IN_LATENCY);
+      end
       beat++;
       if (beat == PAGE_BEATS) begin
         current = null;
diff --git a/tb/mysid_gc_tb.sv b/tb/mysid_gc_tb.sv
index 58885d9..1514957 100644
--- a/tb/mysid_gc_tb.sv
+++ b/tb/mysid_gc_tb.sv
@@ -209,6 +209,15 @@ module mysid_gc_tb;
   localparam bit [31:0] CTRL_FLUSH = 32'h2;
   localparam bit [31:0] CTRL_CLEAR = 32'h4;
 
+  localparam bit [31:0] ID_VALUE = 32'h4D47_4302;
+
+  bit [11:0] counter_addresses [12] = '{PAGES_IN, RECORDS_GOOD, RECORDS_LIVE, RECORDS_DEAD, CRC_ERRORS, MALFORMED,
+                                        FRAMING_ERRORS, PAGES_OUT, UPDATES_OK, UPDATES_FAILED, UPDATES_SQUASHED,
+                                        CONFIRMS_IGNORED};
+  string counter_names [12] = '{"PAGES_IN", "RECORDS_GOOD", "RECORDS_LIVE", "RECORDS_DEAD", "CRC_ERRORS",
+                                "MALFORMED", "FRAMING_ERRORS", "PAGES_OUT", "UPDATES_OK", "UPDATES_FAILED",
+                                "UPDATES_SQUASHED", "CONFIRMS_IGNORED"};
+
   // clock from +period_ns, which the sign-off run appends; the halves are whole picoseconds
   real high_ns;
   real low_ns;
@@ -564,6 +573,16 @@ module mysid_gc_tb;
     model.check_updates(updates_ok, updates_failed, updates_squashed);
   endtask
 
+  // CTRL.CLEAR with RUN kept. It acts on the edge after the later of the two write handshakes (Mysid-GC
+  // specification, Registers, register access timing).
+  task automatic clear_counters();
+    int handshake_edge;
+    write_register(CTRL, CTRL_RUN | CTRL_CLEAR);
+    handshake_edge = u_axil.write_address_edge > u_axil.write_data_edge ? u_axil.write_address_edge :
+                     u_axil.write_data_edge;
+    model.clear_counters(handshake_edge + 1);
+  endtask
+
   // Start of every run: both resets from time 0, then RUN
   task automatic start_run();
     bit [31:0] config_value;
@@ -572,7 +591,7 @@ module mysid_gc_tb;
     end
     cycles(4);
     note("first access");
-    expect_register(ID, 32'h4D47_4301, "ID");
+    expect_register(ID, ID_VALUE, "ID");
     read_register(CONFIG, config_value);
     if (config_value[31:24] != 0 || config_value[23:16] != 16 || config_value[15:8] != 32 ||
         config_value[7:0] < 8 || config_value[7:0] > 32) begin
@@ -663,11 +682,11 @@ module mysid_gc_tb;
   task automatic wait_pages_in(input int count, input int limit = 200000);
     int waited;
     waited = 0;
-    while (model.pages_in < count) begin
+    while (model.pages_started < count) begin
       cycles(4);
       waited += 4;
       if (waited > limit) begin
-        fail($sformatf("only %0d of %0d victim pages were taken", model.pages_in, count));
+        fail($sformatf("only %0d of %0d victim pages were taken", model.pages_started, count));
       end
     end
   endtask
@@ -1235,7 +1254,7 @@ module mysid_gc_tb;
       expect_register(STATUS, 32'h1, "STATUS after a reset");
       write_register(CTRL, CTRL_RUN);
       expect_register(CTRL, CTRL_RUN, "CTRL written after a reset");
-      expect_register(ID, 32'h4D47_4301, "ID after a reset");
+      expect_register(ID, ID_VALUE, "ID after a reset");
     end
 
     // test_mode bypasses the core reset synchronizer, so the core leaves reset two edges earlier
@@ -1392,15 +1411,14 @@ module mysid_gc_tb;
       check_counters();
 
       // CLEAR acts once and keeps RUN
-      write_register(CTRL, CTRL_RUN | CTRL_CLEAR);
-      model.clear_counters();
+      clear_counters();
       expect_register(CTRL, CTRL_RUN, "CTRL after CLEAR");
 
       // the other alignment
       u_axil.lite_parity = 0;
       u_axil.phase_change_edge = edge_now;
       cycles(10);
-      expect_register(ID, 32'h4D47_4301, "ID on the even alignment");
+      expect_register(ID, ID_VALUE, "ID on the even alignment");
     end
   endtask
 
@@ -1629,6 +1647,421 @@ module mysid_gc_tb;
     u_back_end.hold_pages = 0;
   endtask
 
+  // Run 9, second part (also alone as counter_clear): counter events on the edge on which CTRL.CLEAR acts,
+  // and on the edges before and after it. Each event is placed from the port by the latencies in gc_model,
+  // and every counter is read after each clear. Offsets are edges from the clear's edge (E+1) to the edge
+  // that counts the event.
+  int clear_misses;
+  int clears_placed;
+
+  // Stimulus set after this returns is sampled on edge number
+  task automatic until_edge(input int number, input string what);
+    if (edge_now + 1 > number) begin
+      fail($sformatf("%s planned for edge %0d, which has passed", what, number));
+    end
+    while (edge_now + 1 < number) begin
+      @(tick);
+    end
+  endtask
+
+  // First clk_lite edge at least lead edges ahead
+  function automatic int lite_edge_ahead(input int lead);
+    int number;
+    number = edge_now + 1 + lead;
+    if (!u_axil.master_edge(number)) begin
+      number++;
+    end
+    return number;
+  endfunction
+
+  // CTRL.CLEAR with both handshakes on edge handshake_edge, so that it acts on handshake_edge + 1
+  task automatic clear_on(input int handshake_edge);
+    if (u_axil.busy) begin
+      fail("AXI4-Lite master busy before a placed clear");
+    end
+    until_edge(handshake_edge, "CTRL.CLEAR");
+    clear_counters();
+    clears_placed++;
+    if (u_axil.write_address_edge != handshake_edge || u_axil.write_data_edge != handshake_edge) begin
+      fail($sformatf("CTRL.CLEAR taken on edges %0d and %0d, planned %0d", u_axil.write_address_edge,
+                     u_axil.write_data_edge, handshake_edge));
+    end
+  endtask
+
+  // Reads every counter after a clear; the model must agree where the counters do
+  task automatic expect_counters(input int expected [12], input string what);
+    int misses;
+    misses = 0;
+    cycles(12);
+    foreach (counter_addresses[index]) begin
+      bit [31:0] value;
+      read_register(counter_addresses[index], value);
+      if (value != expected[index]) begin
+        $display("counter_clear: %s: %s reads %0d, expected %0d", what, counter_names[index], value,
+                 expected[index]);
+        misses++;
+      end
+    end
+    clear_misses += misses;
+
+    // the model's update counters need every update answered
+    if (misses == 0) begin
+      if (u_back_end.idle() && model.updates_outstanding() == 0) begin
+        drain_log(1'b0);
+        check_counters();
+      end else begin
+        foreach (counter_addresses[index]) begin
+          if (index < COUNTER_UPDATES_OK || index > COUNTER_UPDATES_SQUASHED) begin
+            check_counter(counter_addresses[index], model.get_counter(index), counter_names[index]);
+          end
+        end
+      end
+    end
+  endtask
+
+  function automatic string offset_name(input int offset);
+    return offset < 0 ? "the edge before the clear" : offset == 0 ? "the clear's edge" : "the edge after the clear";
+  endfunction
+
+  task automatic check_deadline(input string what, input int limit);
+    if (edge_now > limit) begin
+      fail($sformatf("counter_clear: %s not reached", what));
+    end
+  endtask
+
+  // Ingest: rd_tlast on beat 100 alone, then beat 511 without rd_tlast meeting an unknown response, which
+  // counts FRAMING_ERRORS twice and PAGES_IN once
+  task automatic clear_ingest(input int offset);
+    gc_victim victim;
+    int expected [12];
+    int handshake_edge;
+    int count_edge;
+    int start;
+    victim = new_victim();
+    victim.add_terminator_and_garbage();
+    victim.extra_tlast_beat = 100;
+    victim.tlast_beat = -1;
+    u_read_path.pause_beat = 100;
+    u_read_path.resume_edge = 32'h7FFF_FFFF;
+    send(victim);
+    start = edge_now;
+    while (u_read_path.current != victim || u_read_path.beat != 100) begin
+      cycles(1);
+      check_deadline("beat 100", start + 4000);
+    end
+    cycles(16);
+
+    handshake_edge = lite_edge_ahead(12);
+    count_edge = handshake_edge + 1 + offset;
+    u_read_path.resume_edge = count_edge - FRAMING_LATENCY;
+    clear_on(handshake_edge);
+    if (u_read_path.taken_edges[100] != count_edge - FRAMING_LATENCY) begin
+      fail($sformatf("beat 100 taken on edge %0d, planned %0d", u_read_path.taken_edges[100],
+                     count_edge - FRAMING_LATENCY));
+    end
+    u_read_path.pause_beat = PAGE_BEATS - 1;
+    u_read_path.resume_edge = 32'h7FFF_FFFF;
+    expected = '{default: 0};
+    expected[COUNTER_FRAMING_ERRORS] = offset >= 0 ? 1 : 0;
+    expect_counters(expected, $sformatf("misplaced rd_tlast counted on %s", offset_name(offset)));
+
+    while (u_read_path.current != victim || u_read_path.beat != PAGE_BEATS - 1) begin
+      cycles(1);
+      check_deadline("beat 511", start + 8000);
+    end
+    cycles(16);
+    handshake_edge = lite_edge_ahead(12);
+    count_edge = handshake_edge + 1 + offset;
+    u_read_path.resume_edge = count_edge - PAGES_IN_LATENCY;
+    u_index.unknown_edges.push_back(count_edge - RESPONSE_ERROR_LATENCY);
+    clear_on(handshake_edge);
+    if (u_read_path.taken_edges[PAGE_BEATS - 1] != count_edge - PAGES_IN_LATENCY) begin
+      fail($sformatf("beat 511 taken on edge %0d, planned %0d", u_read_path.taken_edges[PAGE_BEATS - 1],
+                     count_edge - PAGES_IN_LATENCY));
+    end
+    u_read_path.pause_beat = -1;
+    expected = '{default: 0};
+    expected[COUNTER_PAGES_IN] = offset >= 0 ? 1 : 0;
+    expected[COUNTER_FRAMING_ERRORS] = offset >= 0 ? 2 : 0;
+    expect_counters(expected, $sformatf("last beat, missing rd_tlast and unknown response counted on %s",
+                                        offset_name(offset)));
+  endtask
+
+  // A response with an unknown operation alone
+  task automatic clear_unknown_response(input int offset);
+    int expected [12];
+    int handshake_edge;
+    handshake_edge = lite_edge_ahead(12);
+    u_index.unknown_edges.push_back(handshake_edge + 1 + offset - RESPONSE_ERROR_LATENCY);
+    clear_on(handshake_edge);
+    expected = '{default: 0};
+    expected[COUNTER_FRAMING_ERRORS] = offset >= 0 ? 1 : 0;
+    expect_counters(expected, $sformatf("unknown response counted on %s", offset_name(offset)));
+  endtask
+
+  // The held response at the head of the index engine's queue leaves so that its counter counts it on
+  // handshake_edge + 1 + offset
+  task automatic clear_response(input int counter, input int latency, input int offset, input string what,
+                                input bit after_host = 1'b0);
+    int expected [12];
+    int handshake_edge;
+    int start;
+    start = edge_now;
+    while (u_index.responses.size() == 0 || (after_host && u_host.busy())) begin
+      cycles(1);
+      check_deadline($sformatf("response for %s", what), start + 4000);
+    end
+    cycles(16);
+    handshake_edge = lite_edge_ahead(12);
+    u_index.release_edges.push_back(handshake_edge + 1 + offset - latency);
+    clear_on(handshake_edge);
+    if (u_index.release_edges.size() != 0) begin
+      fail($sformatf("response for %s not released", what));
+    end
+    expected = '{default: 0};
+    expected[counter] = offset >= 0 ? 1 : 0;
+    expect_counters(expected, $sformatf("%s counted on %s", what, offset_name(offset)));
+  endtask
+
+  // Three live records of 64 bytes and a terminator, each record with a host write planned if a phase is given
+  function automatic gc_victim three_records(input int host_phase);
+    gc_victim victim;
+    victim = new_victim();
+    for (int index = 0; index < 3; index++) begin
+      bit [63:0] hash;
+      int start;
+      hash = random64();
+      start = victim.add_record(16, 24, hash);
+      index_record(victim, start, hash, 1'b1);
+      if (host_phase >= 0) begin
+        u_host.plan(hash, host_phase);
+      end
+    end
+    victim.add_terminator_and_garbage();
+    return victim;
+  endfunction
+
+  // The open page is flushed and its last beat held on the east port until PAGES_OUT counts it at
+  // handshake_edge + 1 + offset
+  task automatic clear_page_out(input int offset);
+    int expected [12];
+    int handshake_edge;
+    int pages;
+    int start;
+    pages = u_back_end.pages_received;
+    flush();
+    start = edge_now;
+    while (!(pg_tvalid && pg_tlast)) begin
+      cycles(1);
+      check_deadline("last beat of the flushed page", start + 4000);
+    end
+    cycles(8);
+    handshake_edge = lite_edge_ahead(12);
+    u_back_end.last_beat_release_edge = handshake_edge + 1 + offset - PAGES_OUT_LATENCY;
+    clear_on(handshake_edge);
+    if (u_back_end.pages_received != pages + 1 ||
+        u_back_end.beat_edges[PAGE_BEATS - 1] != handshake_edge + 1 + offset - PAGES_OUT_LATENCY) begin
+      fail($sformatf("last beat taken on edge %0d, planned %0d", u_back_end.beat_edges[PAGE_BEATS - 1],
+                     handshake_edge + 1 + offset - PAGES_OUT_LATENCY));
+    end
+    expected = '{default: 0};
+    expected[COUNTER_PAGES_OUT] = offset >= 0 ? 1 : 0;
+    expect_counters(expected, $sformatf("output page counted on %s", offset_name(offset)));
+  endtask
+
+  task automatic wait_judged(input int live);
+    int start;
+    start = edge_now;
+    while (u_read_path.busy() || model.records_pending() || u_index.responses.size() != 0 ||
+           model.records_live < live) begin
+      cycles(4);
+      check_deadline("verdicts", start + 8000);
+    end
+    cycles(100);
+  endtask
+
+  task automatic clear_confirm(input int offset);
+    int expected [12];
+    int handshake_edge;
+    handshake_edge = lite_edge_ahead(12);
+    u_back_end.stray_confirm(4'hF, 19'h7FFFF, handshake_edge + 1 + offset - IGNORED_LATENCY);
+    clear_on(handshake_edge);
+    if (u_back_end.confirm_edge != handshake_edge + 1 + offset - IGNORED_LATENCY) begin
+      fail($sformatf("stray confirm sampled on edge %0d, planned %0d", u_back_end.confirm_edge,
+                     handshake_edge + 1 + offset - IGNORED_LATENCY));
+    end
+    expected = '{default: 0};
+    expected[COUNTER_CONFIRMS_IGNORED] = offset >= 0 ? 1 : 0;
+    expect_counters(expected, $sformatf("ignored confirm counted on %s", offset_name(offset)));
+  endtask
+
+  // Parser counters: a good record and a CRC failure of 64 bytes on beat boundaries (beats 0 to 1 and 2 to
+  // 3), then an overrun header in beat 4. Each deciding beat is held until the parser has drained the
+  // beats before it, then taken so that its counter counts it on the planned edge. The good record's
+  // lookup response is held, so that its verdict stays out of the readings.
+  task automatic clear_parser(input int offset);
+    gc_victim victim;
+    bit [63:0] hash;
+    int deciding_beats [3] = '{1, 3, 4};
+    int counters [3] = '{COUNTER_RECORDS_GOOD, COUNTER_CRC_ERRORS, COUNTER_MALFORMED};
+    string names [3] = '{"good record", "CRC error", "malformed record"};
+    int start;
+
+    victim = new_victim();
+    hash = random64();
+    start = victim.add_record(16, 24, hash);
+    index_record(victim, start, hash, 1'b0);
+    void'(victim.add_record(16, 24, random64(), 1'b1));
+    victim.add_overrun_header(random64());
+    u_index.hold_responses = 1'b1;
+    u_read_path.pause_beat = deciding_beats[0];
+    u_read_path.resume_edge = 32'h7FFF_FFFF;
+    send(victim);
+    start = edge_now;
+
+    for (int step = 0; step < 3; step++) begin
+      int expected [12];
+      int handshake_edge;
+      int taken_edge;
+      while (u_read_path.current != victim || u_read_path.beat != deciding_beats[step]) begin
+        cycles(1);
+        check_deadline($sformatf("beat %0d", deciding_beats[step]), start + 4000);
+      end
+      cycles(16);
+
+      handshake_edge = lite_edge_ahead(12);
+      taken_edge = handshake_edge + 1 + offset - RECORD_LATENCY;
+      u_read_path.resume_edge = taken_edge;
+      until_edge(taken_edge, $sformatf("beat %0d", deciding_beats[step]));
+      if (u_read_path.taken_edges[deciding_beats[step]] != taken_edge) begin
+        fail($sformatf("beat %0d taken on edge %0d, planned %0d", deciding_beats[step],
+                       u_read_path.taken_edges[deciding_beats[step]], taken_edge));
+      end
+
+      // hold the next deciding beat, and beat 511 after the last so that PAGES_IN stays out
+      u_read_path.pause_beat = step < 2 ? deciding_beats[step + 1] : PAGE_BEATS - 1;
+      u_read_path.resume_edge = 32'h7FFF_FFFF;
+      clear_on(handshake_edge);
+      expected = '{default: 0};
+      expected[counters[step]] = offset >= 0 ? 1 : 0;
+      expect_counters(expected, $sformatf("%s counted on %s", names[step], offset_name(offset)));
+    end
+
+    // the rest of the page and the dead verdict pass before the next clear
+    u_read_path.pause_beat = -1;
+    u_index.hold_responses = 1'b0;
+    while (u_read_path.busy() || model.records_pending() || u_index.responses.size() != 0) begin
+      cycles(4);
+      check_deadline("end of the parser page", start + 12000);
+    end
+    cycles(100);
+  endtask
+
+  task automatic run_counter_clear();
+    gc_victim victim;
+    int quiet [12];
+    int start;
+    clear_misses = 0;
+    clears_placed = 0;
+    quiet = '{default: 0};
+
+    // traffic that leaves most counters above zero, then a clear with no event near it
+    victim = new_victim();
+    add_records(victim, 3000, 70, 20);
+    void'(victim.add_record(4, 20, random64(), 1'b1));
+    victim.add_overrun_header(random64());
+    victim.extra_tlast_beat = 7;
+    send(victim);
+    u_back_end.stray_confirm(4'hE, 19'h7FFFE, edge_now + 20);
+    settle();
+    check_counters();
+    foreach (counter_addresses[index]) begin
+      bit [31:0] value;
+      read_register(counter_addresses[index], value);
+      if (value == 0 && index != COUNTER_UPDATES_FAILED && index != COUNTER_UPDATES_SQUASHED) begin
+        fail($sformatf("%s is 0 before the first clear", counter_names[index]));
+      end
+    end
+    clear_on(lite_edge_ahead(8));
+    expect_counters(quiet, "clear with no event near it");
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_ingest(offset);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_unknown_response(offset);
+    end
+
+    // verdicts: three live records, then three dead, their lookup responses held
+    u_index.hold_responses = 1'b1;
+    victim = new_victim();
+    for (int index = 0; index < 6; index++) begin
+      bit [63:0] hash;
+      int start;
+      hash = random64();
+      start = victim.add_record(16, 24, hash);
+      index_record(victim, start, hash, index < 3);
+    end
+    victim.add_terminator_and_garbage();
+    send(victim);
+    start = edge_now;
+    while (u_read_path.busy() || model.records_pending() || u_index.responses.size() < 6) begin
+      cycles(4);
+      check_deadline("six held lookup responses", start + 8000);
+    end
+    for (int index = 0; index < 6; index++) begin
+      clear_response(index < 3 ? COUNTER_RECORDS_LIVE : COUNTER_RECORDS_DEAD, VERDICT_LATENCY, index % 3 - 1,
+                     index < 3 ? "live record" : "dead record");
+    end
+    u_index.hold_responses = 1'b0;
+
+    // three output pages with their confirms held: the live records above, three whose compare-and-swaps
+    // will fail after a host write, and three that a host write squashes once the index engine has them
+    u_back_end.hold_pages = u_back_end.pages_received + 1;
+    u_back_end.hold_last_beat = 1'b1;
+    for (int page = 0; page < 3; page++) begin
+      if (page > 0) begin
+        victim = three_records(page == 1 ? u_host.IN_TABLE : -1);
+        send(victim);
+        wait_judged(model.records_live + 3);
+      end
+      clear_page_out(page - 1);
+    end
+    u_back_end.hold_last_beat = 1'b0;
+
+    // the nine updates, answered one at a time
+    u_index.hold_responses = 1'b1;
+    foreach (model.relocations[index]) begin
+      if (model.relocations[index].page.number == model.out_pages.size() - 1) begin
+        u_host.plan(model.relocations[index].record.hash, u_host.ACCEPTED);
+      end
+    end
+    u_back_end.release_held();
+    u_back_end.hold_pages = 0;
+    for (int update = 0; update < 9; update++) begin
+      clear_response(COUNTER_UPDATES_OK + update / 3, RETIRE_LATENCY, update % 3 - 1,
+                     update < 3 ? "successful update" : update < 6 ? "failed update" : "squashed update", update >= 6);
+    end
+    u_index.hold_responses = 1'b0;
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_confirm(offset);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_parser(offset);
+    end
+
+    // a clear with nothing near it, and the revision in ID
+    cycles(100);
+    clear_on(lite_edge_ahead(8));
+    expect_counters(quiet, "second clear with no event near it");
+    expect_register(ID, ID_VALUE, "ID after the clears");
+    $display("counter_clear: %0d clears, %0d counter readings differ", clears_placed, clear_misses);
+    if (clear_misses != 0) begin
+      fail($sformatf("%0d counter readings after a clear differ from the placed events", clear_misses));
+    end
+  endtask
+
   // Settings that must stand before the first access
   function automatic void prepare(input string name);
     if (name == "registers") begin
@@ -1726,10 +2159,18 @@ module mysid_gc_tb;
       "overwrites": run_overwrites();
       "core_reset": run_core_reset();
       "reset_random": run_reset_random();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+
+        // The clears need a quiet block: no page in flight, every update answered and the log empty.
+        // The registers part leaves two pages in flight, so it ends with the checks of a run's end first.
+        finish_run();
+        run_counter_clear();
+      end
       "mbist": run_mbist_pass();
       "mbist_fault": run_mbist_fault();
       "flush": run_flush();
+      "counter_clear": run_counter_clear();
       default: fail($sformatf("no run named %s", name));
     endcase
   endtask
diff --git a/tb/run.sh b/tb/run.sh
index a494101..56e4de7 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,6 +1,7 @@
 #!/bin/bash
 # Builds the testbench and runs every run: tb/run.sh [verilator|four-state] [run name ...]
 # The four-state simulator's command comes from $SIMULATE (tb/bench.mk passes it from the tool commands).
+# JOBS sets the compile threads of the two-state build (8 unless given).
 set -u
 cd "$(dirname "$0")/.."
 
@@ -44,7 +45,7 @@ runs=(
 case "$mode" in
   verilator)
     verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mysid_gc_tb \
-      -Mdir "$build/obj" -o mysid_gc_tb -j 8 -f "$build/files.f" > "$build/build.log" 2>&1 \
+      -Mdir "$build/obj" -o mysid_gc_tb -j "${JOBS:-8}" -f "$build/files.f" > "$build/build.log" 2>&1 \
       || { tail -30 "$build/build.log"; exit 1; }
     ;;
   four-state)
diff --git a/tb/unit/gc_regs_tb.sv b/tb/unit/gc_regs_tb.sv
index 1ab1b93..3461060 100644
--- a/tb/unit/gc_regs_tb.sv
+++ b/tb/unit/gc_regs_tb.sv
@@ -4,6 +4,7 @@
 module gc_regs_tb;
 
   localparam int WINDOW_DEPTH = 16;
+  localparam logic [31:0] ID_VALUE = 32'h4D47_4302;
 
   logic        clk;
   logic        rst_n;
@@ -231,6 +232,83 @@ module gc_regs_tb;
     repeat (8) @(posedge clk);
   endtask
 
+  // clk edges are numbered from the one at 5 ns, so clk_lite rises on the even ones; the write handshakes
+  // are taken from the ports just before each clk_lite edge
+  int edge_count = -1;
+  int aw_edge;
+  int w_edge;
+
+  always @(posedge clk) begin
+    edge_count <= edge_count + 1;
+  end
+
+  always @(negedge clk) begin
+    if ((edge_count + 1) % 2 == 0) begin
+      if (axil_awvalid && axil_awready) begin
+        aw_edge = edge_count + 1;
+      end
+      if (axil_wvalid && axil_wready) begin
+        w_edge = edge_count + 1;
+      end
+    end
+  end
+
+  // CTRL.CLEAR whose handshakes fall on edge E, with chosen events in the cycles from E-1 to E, from E to
+  // E+1 (where the clear acts) and from E+1 to E+2. Bits 11:0 of a mask are the counter events and bit 12
+  // is response_error, which counts in FRAMING_ERRORS with framing_error.
+  task automatic clear_with_events(input logic [12:0] earlier, input logic [12:0] acting, input logic [12:0] later,
+                                   input string what);
+    int handshake_edge;
+    int expected [12];
+    logic [31:0] value;
+
+    // every counter above zero first
+    @(negedge clk);
+    events = '1;
+    response_error = 1'b1;
+    @(negedge clk);
+    events = '0;
+    response_error = 1'b0;
+    repeat (2) @(posedge clk);
+
+    do begin
+      @(posedge clk);
+      #1;
+    end while (edge_count % 2 == 0);
+    handshake_edge = edge_count + 1;
+    aw_edge = -1;
+    w_edge = -1;
+    fork
+      write_register(12'h008, 32'h4, 4'h1, 0, 0);
+      begin
+        @(negedge clk);
+        events = earlier[11:0];
+        response_error = earlier[12];
+        @(negedge clk);
+        events = acting[11:0];
+        response_error = acting[12];
+        @(negedge clk);
+        events = later[11:0];
+        response_error = later[12];
+        @(negedge clk);
+        events = '0;
+        response_error = 1'b0;
+      end
+    join
+    check(aw_edge == handshake_edge && w_edge == handshake_edge,
+          $sformatf("%s: CLEAR taken on edges %0d and %0d, planned %0d", what, aw_edge, w_edge, handshake_edge));
+
+    for (int i = 0; i < 12; i++) begin
+      expected[i] = int'(acting[i]) + int'(later[i]);
+    end
+    expected[6] += int'(acting[12]) + int'(later[12]);
+    for (int i = 0; i < 12; i++) begin
+      read_register(12'h010 + 12'(4 * i), value);
+      check(value == 32'(expected[i]), $sformatf("%s: counter %0d read %0d, expected %0d", what, i, value,
+                                                 expected[i]));
+    end
+  endtask
+
   logic [31:0] data;
   logic [31:0] old_data;
 
@@ -256,7 +334,7 @@ module gc_regs_tb;
     core_reset();
 
     // reset values and unlisted addresses
-    expect_register(12'h000, 32'h4D47_4301, "ID");
+    expect_register(12'h000, ID_VALUE, "ID");
     expect_register(12'h004, {8'd0, 8'd16, 8'd32, 8'(WINDOW_DEPTH)}, "CONFIG");
     expect_register(12'h008, 32'h0, "CTRL");
     expect_register(12'h00C, 32'h1, "STATUS");
@@ -268,7 +346,7 @@ module gc_regs_tb;
     expect_register(12'h048, 32'h0, "LOG_POP");
     expect_register(12'h04C, 32'h0, "0x04C");
     expect_register(12'hFFC, 32'h0, "0xFFC");
-    expect_register(12'h003, 32'h4D47_4301, "ID at 0x003");
+    expect_register(12'h003, ID_VALUE, "ID at 0x003");
 
     // CTRL and STATUS, with address and data in either order
     write_register(12'h008, 32'h1, 4'hF, 0, 3);
@@ -327,7 +405,7 @@ module gc_regs_tb;
     for (int i = 0; i < 12; i++) begin
       expect_register(12'h010 + 12'(4 * i), 32'(expected_count[i]), $sformatf("counter %0d", i));
     end
-    expect_register(12'h000, 32'h4D47_4301, "ID after a write");
+    expect_register(12'h000, ID_VALUE, "ID after a write");
 
     // a framing error and a response error in one cycle add 2
     @(negedge clk);
@@ -339,7 +417,7 @@ module gc_regs_tb;
     response_error = 1'b0;
     expect_register(12'h028, 32'(expected_count[6] + 2), "FRAMING_ERRORS after a double event");
 
-    // CLEAR, with an event in the cycle it acts: that event is lost
+    // CLEAR, with an event in the cycle it acts: the counter restarts at that event
     fork
       write_register(12'h008, 32'h4, 4'h1, 0, 0);
       begin
@@ -356,10 +434,25 @@ module gc_regs_tb;
         events[2] = 1'b0;
       end
     join
-    expect_register(12'h014, 32'h0, "RECORDS_GOOD after an event in the CLEAR cycle");
+    expect_register(12'h014, 32'h1, "RECORDS_GOOD after an event in the CLEAR cycle");
     expect_register(12'h018, 32'h1, "RECORDS_LIVE after an event right after CLEAR");
     expect_register(12'h008, 32'h0, "CTRL reads CLEAR as 0");
 
+    // every counter, and both events of FRAMING_ERRORS, against the cycle in which CLEAR acts
+    clear_with_events('0, 13'h1FFF, '0, "every event in the CLEAR cycle");
+    clear_with_events(13'h1FFF, '0, '0, "every event in the cycle before CLEAR");
+    clear_with_events('0, '0, 13'h1FFF, "every event in the cycle after CLEAR");
+    clear_with_events('0, '0, '0, "CLEAR with no event");
+    clear_with_events(13'h1FFF, 13'h1FFF, 13'h1FFF, "every event in all three cycles");
+    clear_with_events('0, 13'h0040, 13'h1000, "framing_error in the CLEAR cycle, response_error after");
+    clear_with_events(13'h0040, 13'h1000, '0, "framing_error before CLEAR, response_error in its cycle");
+    for (int i = 0; i < 12; i++) begin
+      clear_with_events('0, 13'(1) << i, '0, $sformatf("counter %0d alone in the CLEAR cycle", i));
+    end
+    for (int i = 0; i < 16; i++) begin
+      clear_with_events(13'($urandom), 13'($urandom), 13'($urandom), $sformatf("random events %0d", i));
+    end
+
     // a read and a write of one register in one clk_lite cycle: the read
     // returns the value before the write
     fork
@@ -388,7 +481,7 @@ module gc_regs_tb;
     core_reset();
     wait (axil_arready);
     #1;
-    expect_register(12'h000, 32'h4D47_4301, "ID right after reset");
+    expect_register(12'h000, ID_VALUE, "ID right after reset");
     expect_register(12'h008, 32'h0, "CTRL after reset");
 
     if (errors == 0) begin
