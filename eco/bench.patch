--- a/tb/apl_tb.sv
+++ b/tb/apl_tb.sv
@@ -22,6 +22,9 @@
     localparam int ACCESS_EDGES = 4;
     // host_clk edges that a STATUS read needs before a timed access may start
     localparam int POLL_EDGES = 16;
+    // An access that starts this soon after a reset rises may wait for the domains to come up, so the
+    // cycle in which it is performed is not known.
+    localparam real SETTLE_NS = 10 * HOST_PERIOD;
 
     // bench limits
     localparam int WATCHDOG_CYCLES = 400000;
@@ -133,7 +136,7 @@
     apl_tile building;
     int building_beats = 0;
     int building_threshold = 0;
-    bit expect_first = 1'b1;
+    apl_framing framing = new();
     int discarded_beats = 0;
     int restarted_tiles = 0;
     int frames = 0;
@@ -142,6 +145,7 @@
     tile_job done_jobs [$];
     bit main_reset_seen = 1'b0;
     real main_reset_rise = -1.0e9;
+    real host_reset_rise = -1.0e9;
     int result_beat = 0;
     tile_job current;
     tile_job orphan = new();
@@ -185,15 +189,24 @@
         real ack_ns;
         int ack_rises;
         bit reset_seen;
+        bit framing_seen;
+        bit framing_error;
+        int framing_dropped;
     endclass
 
     semaphore host_port = new(1);
 
+    // framing error fields: reads and clears due in later cycles, and the beat of this cycle
+    transfer framing_reads [$];
+    longint framing_clears [$];
+    longint framing_event_cycle = -1;
+    apl_beat_kind beat_kind;
+
     // scene constants
     localparam int SCATTER_X [7] = '{8, 70, 30, 85, 15, 50, 60};
     localparam int SCATTER_Y [7] = '{10, 20, 90, 120, 180, 200, 60};
     localparam string PHASE_NAMES [4] = '{"ingest", "search", "fit", "record output"};
-    localparam bit [7:0] RESERVED [4] = '{8'h07, 8'h0B, 8'h0F, 8'h40};
+    localparam bit [7:0] RESERVED [4] = '{8'h07, 8'h0C, 8'h0F, 8'h40};
     localparam int COLLIDE_Y0 [4] = '{20, 70, 38, 95};
     localparam string COLLISION_NAMES [4] = '{"template word", "anchor origin", "SCORE_THRESHOLD", "CONTROL.hold"};
 
@@ -269,18 +282,18 @@
         endfunction
 
         // framing of accepted beats
-        function void accept_beat(bit first, bit [127:0] data);
+        function apl_beat_kind accept_beat(bit first, bit [127:0] data);
+            apl_beat_kind kind = framing.accept(first);
+            if (kind == BEAT_DISCARD) begin
+                discarded_beats++;
+                return kind;
+            end
+            if (kind == BEAT_RESTART)
+                restarted_tiles++;
             if (first) begin
-                if (!expect_first && building_beats > 0)
-                    restarted_tiles++;
                 building = new();
                 building_beats = 0;
                 building_threshold = bin_threshold;
-                expect_first = 1'b0;
-            end
-            else if (expect_first) begin
-                discarded_beats++;
-                return;
             end
             building.set_beat(building_beats, data);
             building_beats++;
@@ -291,7 +304,6 @@
                 job.threshold = building_threshold;
                 job.last_beat_cycle = cycle;
                 job.last_beat_ns = $realtime;
-                expect_first = 1'b1;
                 building_beats = 0;
                 if (hold || defer_jobs)
                     held_jobs.push_back(job);
@@ -300,6 +312,38 @@
                 $display("tile complete at %0.1f ns, threshold %0d, %0d beats discarded so far", $realtime, job.threshold,
                          discarded_beats);
             end
+            return kind;
+        endfunction
+
+        // Reads performed in this cycle see both fields as they were before its update.
+        function void framing_cycle(apl_beat_kind kind);
+            bit clear = 1'b0;
+            while (framing_reads.size() > 0 && framing_reads[0].perform_cycle <= cycle) begin
+                transfer t = framing_reads.pop_front();
+                if (t.perform_cycle == cycle) begin
+                    t.framing_seen = 1'b1;
+                    t.framing_error = framing.error;
+                    t.framing_dropped = framing.dropped;
+                end
+            end
+            while (framing_clears.size() > 0 && framing_clears[0] <= cycle)
+                clear |= framing_clears.pop_front() == cycle;
+            framing.end_cycle(kind, clear && rst_n);
+            if (kind == BEAT_DISCARD || kind == BEAT_RESTART)
+                framing_event_cycle = cycle;
+        endfunction
+
+        function bit [31:0] framing_word(bit [7:0] address);
+            return (address == REG_DROPPED_TILES) ? 32'(framing.dropped) : 32'(framing.error) << STATUS_FRAMING;
+        endfunction
+
+        function void check_framing_read(transfer t);
+            if (t.address == REG_STATUS && t.rdata[STATUS_FRAMING] !== t.framing_error)
+                fail($sformatf("STATUS[5] reads %b in cycle %0d, the model gives %b", t.rdata[STATUS_FRAMING],
+                               t.perform_cycle, t.framing_error));
+            if (t.address == REG_DROPPED_TILES && t.rdata !== 32'(t.framing_dropped))
+                fail($sformatf("DROPPED_TILES reads %h in cycle %0d, the model gives %0d", t.rdata, t.perform_cycle,
+                               t.framing_dropped));
         endfunction
 
         function void main_reset_model();
@@ -307,7 +351,8 @@
             expected.delete();
             current = null;
             result_beat = 0;
-            expect_first = 1'b1;
+            framing.reset();
+            framing_clears.delete();
             building_beats = 0;
             frames = 0;
             clear_mirror();
@@ -348,9 +393,12 @@
         endtask
 
         task host_transfer(transfer t);
+            bit settled;
             host_port.get(1);
             while (host_ack !== 1'b0)
                 host_edge();
+            settled = rst_n && host_rst_n && $realtime > main_reset_rise + SETTLE_NS
+                      && $realtime > host_reset_rise + SETTLE_NS;
             reg_write <= #(INPUT_DELAY) t.write;
             reg_addr <= #(INPUT_DELAY) t.address;
             reg_wdata <= #(INPUT_DELAY) t.wdata;
@@ -361,6 +409,10 @@
             t.request_ns = $realtime;
             host_edge();
             t.perform_cycle = cycle + ACCESS_EDGES;
+            if (t.write && t.address == REG_STATUS && t.wdata[STATUS_FRAMING])
+                framing_clears.push_back(t.perform_cycle);
+            else if (!t.write && (t.address == REG_STATUS || t.address == REG_DROPPED_TILES))
+                framing_reads.push_back(t);
             while (host_ack !== 1'b1)
                 host_edge();
             t.rdata = host_rdata;
@@ -371,6 +423,8 @@
             while (host_ack !== 1'b0);
             t.ack_rises = ack_rises;
             t.reset_seen = reset_in_access;
+            if (settled && !t.reset_seen && t.framing_seen)
+                check_framing_read(t);
             host_port.put(1);
         endtask
 
@@ -398,6 +452,18 @@
                 fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, want));
         endtask
 
+        task expect_framing(bit error, int dropped, string what);
+            bit [31:0] data;
+            host_read(REG_STATUS, data);
+            if (data[STATUS_FRAMING] !== error)
+                fail($sformatf("%s: STATUS[5] %b, expected %b", what, data[STATUS_FRAMING], error));
+            expect_read(REG_DROPPED_TILES, dropped, what);
+        endtask
+
+        task clear_framing();
+            host_write(REG_STATUS, 32'h0000_0020);
+        endtask
+
         // writes that update the mirror
         task write_control(bit hold_value);
             host_write(REG_CONTROL, {31'b0, hold_value});
@@ -456,6 +522,11 @@
             swath_valid <= #(INPUT_DELAY) 1'b0;
         endtask
 
+        task send_beats(bit first, int count, int idle_percent = 0);
+            repeat (count)
+                send_beat(first, {$urandom, $urandom, $urandom, $urandom}, idle_percent);
+        endtask
+
         task send_tile(apl_tile tile, int idle_percent = 0, int beats = TILE_BEATS);
             for (int b = 0; b < beats; b++)
                 send_beat(b == 0, tile.beat(b), idle_percent);
@@ -707,11 +778,20 @@
 
         task run_edges();
             scene s;
+            apl_tile tile;
             load_templates(0, 8, 90);
             templates[7] = random_template(0);
             write_template(7, templates[7]);
             write_bin_threshold(128);
 
+            // beats with no first beat after rst_n
+            $display("edges: beats discarded after rst_n");
+            expect_framing(1'b0, 0, "framing fields after rst_n");
+            send_beats(1'b0, 3, 50);
+            expect_framing(1'b1, 0, "discards after rst_n");
+            clear_framing();
+            expect_framing(1'b0, 0, "STATUS[5] written 1 with no framing event");
+
             // origins at the largest x0 and y0, written over range
             $display("edges: corner origins and seam peaks");
             s = new();
@@ -725,6 +805,14 @@
             write_limits(7, 150, 2048);
             send_scene(s);
             expect_status(0, "edges corner origins");
+            expect_framing(1'b0, 0, "framing fields after a whole tile");
+
+            // a beat with no first beat after a whole tile
+            $display("edges: a beat discarded after a whole tile");
+            send_beats(1'b0, 1);
+            expect_framing(1'b1, 0, "discard after a whole tile");
+            host_write(REG_STATUS, 32'h0000_001f);
+            expect_framing(1'b1, 0, "STATUS written with bit 5 clear");
 
             // ties, flat scores and edge peaks
             $display("edges: ties, flat scores and edge peaks");
@@ -741,10 +829,46 @@
             place_mapped(s, 7, 6, 44, 90, 15, 15);
             place_mapped(s, 8, 2, 75, 170, 12, 16);
             write_limits(9, 150, 2048);
-            send_scene(s);
+            tile = s.render(templates);
+            $display("edges: a tile restarted in place of its last beat");
+            send_tile(tile, 0, TILE_BEATS - 1);
+            expect_framing(1'b1, 0, "tile one beat short");
+            clear_framing();
+            send_tile(tile);
             wait_records();
             if (done_jobs[$].result.accepted !== 16'b1_1000_0011)
                 fail($sformatf("edges: the model accepts %04h, the case was built for 0183", done_jobs[$].result.accepted));
+            expect_framing(1'b1, 1, "restart at beat 2047");
+
+            // discards and restarts while a search and a fit run, with idle cycles between beats
+            $display("edges: discards and restarts during a search");
+            clear_framing();
+            send_tile(tile);
+            send_beats(1'b0, 2, 30);
+            expect_framing(1'b1, 1, "discards during a search");
+            send_beats(1'b1, 2, 30);
+            send_tile(tile, 30, 600);
+            send_tile(tile, 20);
+            wait_records();
+            expect_framing(1'b1, 4, "restarts during a search");
+
+            // the restart count holds at 255
+            $display("edges: DROPPED_TILES up to 255 and beyond");
+            send_beats(1'b1, 251);
+            expect_framing(1'b1, 254, "254 restarts");
+            clear_framing();
+            send_beats(1'b1, 1);
+            expect_framing(1'b1, 255, "255 restarts");
+            clear_framing();
+            send_beats(1'b1, 1);
+            expect_framing(1'b1, 255, "restart with DROPPED_TILES at 255");
+            send_beats(1'b1, 40, 20);
+            host_write(REG_DROPPED_TILES, 0);
+            expect_framing(1'b1, 255, "DROPPED_TILES written 0 at 255");
+            send_tile(tile);
+            wait_records();
+            $display("edges: %0d restarts, %0d beats discarded", restarted_tiles, discarded_beats);
+            expect_framing(1'b1, 255, "whole tile with DROPPED_TILES at 255");
             check_counters("edges");
         endtask
 
@@ -952,6 +1076,10 @@
             write_limits(16, 150, 1024);
             tile = s.render(templates);
 
+            // a tile restarted at its second beat
+            $display("host: a restart ahead of the first tile");
+            send_beats(1'b1, 2);
+
             // field clamps and reserved addresses
             $display("host: clamps and reserved addresses");
             host_write(REG_ANCHOR_COUNT, 31);
@@ -967,6 +1095,12 @@
                 host_write(RESERVED[k], 32'hdead_beef);
                 expect_read(RESERVED[k], 0, "reserved address");
             end
+            host_write(REG_DROPPED_TILES, 32'hdead_beef);
+            host_write(REG_DROPPED_TILES, 0);
+            expect_framing(1'b1, 1, "DROPPED_TILES after writes");
+            host_read(REG_STATUS, data);
+            if (data[2] !== 1'b0)
+                fail("STATUS[2] set by a write to DROPPED_TILES");
             expect_read(REG_BIN_THRESHOLD, 128, "BIN_THRESHOLD");
             expect_read(REG_SCORE_THRESHOLD, 150, "SCORE_THRESHOLD");
             expect_read(REG_RESIDUAL_LIMIT, 1024, "RESIDUAL_LIMIT");
@@ -981,6 +1115,11 @@
                     host_read(REG_STATUS, data);
                     if (data[0] !== 1'b1)
                         fail($sformatf("STATUS %h shows no search running", data));
+                    host_write(REG_DROPPED_TILES, 32'h0000_00ff);
+                    host_read(REG_STATUS, data);
+                    if (data[2] !== 1'b0)
+                        fail("STATUS[2] set by a write to DROPPED_TILES during a search");
+                    expect_read(REG_DROPPED_TILES, 2, "DROPPED_TILES written during a search");
                     fresh = random_template(50);
                     host_write(REG_TEMPLATE_SELECT, 3);
                     host_write(REG_TEMPLATE_PATTERN + 2, fresh.pattern_word(2));
@@ -992,6 +1131,8 @@
                     host_read(REG_STATUS, data);
                     if (data[2] !== 1'b1)
                         fail("STATUS[2] cleared by writing 0 to it");
+                    if (data[STATUS_FRAMING] !== 1'b1)
+                        fail("STATUS[5] cleared by a write with bit 5 clear");
                     host_write(REG_STATUS, 32'h0000_0004);
                     host_read(REG_STATUS, data);
                     if (data[2] !== 1'b0)
@@ -1052,6 +1193,8 @@
             write_control(1'b0);
             wait_records();
             expect_read(REG_CONTROL, 0, "CONTROL");
+            clear_framing();
+            expect_framing(1'b0, 2, "STATUS[5] written 1");
             check_counters("host");
         endtask
 
@@ -1194,7 +1337,13 @@
             string what = {reset_name(kind), " during ", PHASE_NAMES[phase]};
             int search = (done_jobs.size() > 0) ? done_jobs[$].result.search_cycles : 2 * BAND_ROWS + SEARCH_LATENCY;
             int records_before = records_checked;
+            int dropped;
             $display("resets: %s", what);
+
+            // a discard, and a partial tile that the next first beat restarts
+            send_beats(1'b0, 1);
+            send_tile(tile, 0, 3);
+            dropped = framing.dropped + 1;
             polling = 1'b1;
             fork
                 poll_status();
@@ -1238,7 +1387,9 @@
                     fail($sformatf("%s: swath_ready low after the reset", what));
                 check_registers({what, ", registers after the reset"});
                 expect_read(REG_FRAME_COUNT, 0, what);
-                expect_read(REG_STATUS, 0, what);
+                // the rest of a tile cut off by the reset is discarded
+                expect_read(REG_STATUS, (phase == 0) ? 32'h0000_0020 : 32'h0, what);
+                expect_read(REG_DROPPED_TILES, 0, what);
                 check_templates({what, ", templates"});
                 program_batch();
             end
@@ -1247,6 +1398,7 @@
                 if (records_checked != records_before + 1)
                     fail($sformatf("%s: %0d records, expected 1", what, records_checked - records_before));
                 check_registers({what, ", registers"});
+                expect_framing(1'b1, dropped, {what, ", framing fields"});
             end
 
             // a whole tile afterwards
@@ -1254,6 +1406,46 @@
             wait_records();
         endtask
 
+        // A read held through a reset is performed as soon as both domains are up. Ingest runs from the
+        // reset's end with no framing event, so the read shows the fields as the reset left them.
+        task read_through_reset(int kind, bit [7:0] address);
+            transfer t = new();
+            bit [31:0] mask = (address == REG_DROPPED_TILES) ? 32'hffff_ffff : 32'h1 << STATUS_FRAMING;
+            bit [31:0] want;
+            bit error;
+            int dropped;
+            bit done = 1'b0;
+            string what = {reset_name(kind), " with a read of ", (address == REG_DROPPED_TILES) ? "DROPPED_TILES" : "STATUS",
+                           " held through it"};
+            $display("resets: %s", what);
+
+            // both fields set, and a tile left open
+            send_beats(1'b1, 2);
+            error = (kind == 1) ? framing.error : 1'b0;
+            dropped = (kind == 1) ? framing.dropped : 0;
+            want = (kind == 1) ? framing_word(address) : 32'h0;
+            t.write = 1'b0;
+            t.address = address;
+            t.wdata = $urandom;
+            fork
+                pulse_reset(kind);
+                begin
+                    wait_ns(RESET_NS / 2);
+                    host_transfer(t);
+                    done = 1'b1;
+                end
+                begin
+                    wait_ns(RESET_NS / 2);
+                    wait (rst_n === 1'b1);
+                    for (int b = 0; !done; b++)
+                        send_beats(kind != 1 && b == 0, 1);
+                end
+            join
+            if ((t.rdata & mask) !== want)
+                fail($sformatf("%s: register %02h reads %h, expected %h", what, address, t.rdata & mask, want));
+            expect_framing(error, dropped, what);
+        endtask
+
         task run_resets(int kind);
             apl_tile tile;
             scene s = new();
@@ -1273,6 +1465,10 @@
             for (int phase = 0; phase < 4; phase++)
                 reset_in_traffic(kind, phase, tile);
 
+            // the first read after the reset
+            read_through_reset(kind, REG_STATUS);
+            read_through_reset(kind, REG_DROPPED_TILES);
+
             // an access and a beat in the first cycle after the reset
             $display("resets: %s then an access at once", reset_name(kind));
             pulse_reset(kind);
@@ -1331,7 +1527,7 @@
             join
             if (t.perform_cycle != perform)
                 fail($sformatf("access performed in cycle %0d, predicted %0d", t.perform_cycle, perform));
-            if (building_beats != 0 || expect_first !== 1'b1)
+            if (building_beats != 0 || framing.expect_first !== 1'b1)
                 fail("the timed beat did not complete the tile");
         endtask
 
@@ -1468,6 +1664,90 @@
             wait_records();
         endtask
 
+        function transfer framing_access(bit write, bit [7:0] address, bit [31:0] wdata);
+            transfer t = new();
+            t.write = write;
+            t.address = address;
+            t.wdata = wdata;
+            return t;
+        endfunction
+
+        // an access and a framing beat accepted 'offset' cycles after the cycle in which it is performed
+        task timed_framing(transfer t, bit first, int offset, string what);
+            longint perform;
+            longint beat_cycle;
+            $display("collide: %s", what);
+            host_edge();
+            perform = cycle_at($realtime + 2 * HOST_PERIOD) + ACCESS_EDGES;
+            beat_cycle = perform + offset;
+            fork
+                host_transfer(t);
+                begin
+                    repeat (int'(beat_cycle - 1 - cycle))
+                        @(posedge clk);
+                    send_beats(first, 1);
+                end
+            join
+            if (t.perform_cycle != perform || framing_event_cycle != beat_cycle)
+                fail($sformatf("%s: access in cycle %0d and framing event in %0d, wanted %0d and %0d", what,
+                               t.perform_cycle, framing_event_cycle, perform, beat_cycle));
+        endtask
+
+        task collide_framing(apl_tile tile);
+            transfer t;
+            expect_framing(1'b0, 0, "framing fields before the timed events");
+
+            // reads and clears against discards
+            t = framing_access(1'b0, REG_STATUS, $urandom);
+            timed_framing(t, 1'b0, 0, "STATUS read in the cycle of a discard");
+            if (t.rdata[STATUS_FRAMING] !== 1'b0)
+                fail("STATUS[5] read in the cycle of a discard shows it");
+            clear_framing();
+            t = framing_access(1'b0, REG_STATUS, $urandom);
+            timed_framing(t, 1'b0, -1, "STATUS read one cycle after a discard");
+            if (t.rdata[STATUS_FRAMING] !== 1'b1)
+                fail("STATUS[5] read one cycle after a discard does not show it");
+            timed_framing(framing_access(1'b1, REG_STATUS, 32'h0000_0020), 1'b0, -1,
+                          "STATUS[5] written 1 one cycle after a discard");
+            expect_framing(1'b0, 0, "clear one cycle after a discard");
+            timed_framing(framing_access(1'b1, REG_STATUS, 32'h0000_0020), 1'b0, 0,
+                          "STATUS[5] written 1 in the cycle of a discard");
+            expect_framing(1'b1, 0, "clear in the cycle of a discard");
+            timed_framing(framing_access(1'b1, REG_STATUS, 32'h0000_0020), 1'b0, 1,
+                          "STATUS[5] written 1 one cycle before a discard");
+            expect_framing(1'b1, 0, "clear one cycle before a discard");
+
+            // reads and writes against restarts
+            send_beats(1'b1, 1);
+            clear_framing();
+            t = framing_access(1'b0, REG_DROPPED_TILES, $urandom);
+            timed_framing(t, 1'b1, 0, "DROPPED_TILES read in the cycle of a restart");
+            if (t.rdata !== 0)
+                fail($sformatf("DROPPED_TILES read in the cycle of a restart gives %0d, expected 0", t.rdata));
+            t = framing_access(1'b0, REG_DROPPED_TILES, $urandom);
+            timed_framing(t, 1'b1, -1, "DROPPED_TILES read one cycle after a restart");
+            if (t.rdata !== 2)
+                fail($sformatf("DROPPED_TILES read one cycle after a second restart gives %0d, expected 2", t.rdata));
+            clear_framing();
+            t = framing_access(1'b0, REG_STATUS, $urandom);
+            timed_framing(t, 1'b1, 0, "STATUS read in the cycle of a restart");
+            if (t.rdata[STATUS_FRAMING] !== 1'b0)
+                fail("STATUS[5] read in the cycle of a restart shows it");
+            clear_framing();
+            timed_framing(framing_access(1'b1, REG_STATUS, 32'h0000_0020), 1'b1, 0,
+                          "STATUS[5] written 1 in the cycle of a restart");
+            expect_framing(1'b1, 4, "clear in the cycle of a restart");
+            timed_framing(framing_access(1'b1, REG_DROPPED_TILES, 32'h0000_0000), 1'b1, 0,
+                          "DROPPED_TILES written in the cycle of a restart");
+            expect_framing(1'b1, 5, "DROPPED_TILES written in the cycle of a restart");
+            expect_refused(1'b0, "DROPPED_TILES written in the cycle of a restart");
+
+            // a whole tile drops the partial one
+            send_tile(tile);
+            wait_records();
+            expect_framing(1'b1, 6, "whole tile after the timed restarts");
+        endtask
+
         task run_collide();
             scene s = new();
             apl_tile tile;
@@ -1487,6 +1767,7 @@
             write_limits(4, 150, 1024);
             for (int kind = 0; kind < 3; kind++)
                 collide_held(kind, tile);
+            collide_framing(tile);
             check_counters("collide");
         endtask
 
@@ -1683,10 +1964,11 @@
         if (rst_low_cycles > 1 && result_valid !== 1'b0)
             bench.fail($sformatf("result_valid %b during the main reset", result_valid));
 
+        beat_kind = BEAT_NONE;
         if (rst_n && main_reset_seen) begin
             // ingest
             if (pin_swath_valid && swath_ready === 1'b1) begin
-                bench.accept_beat(pin_swath_first, pin_swath_data);
+                beat_kind = bench.accept_beat(pin_swath_first, pin_swath_data);
                 accepted_beats++;
             end
             if (stall_check && pin_swath_valid && swath_ready !== 1'b1) begin
@@ -1720,6 +2002,7 @@
             if (result_valid === 1'b1 && pin_result_ready === 1'b1)
                 bench.take_beat(result_data, result_last);
         end
+        bench.framing_cycle(beat_kind);
         previous_valid = result_valid;
         previous_ready = pin_result_ready;
         previous_data = result_data;
@@ -1732,6 +2015,9 @@
     always @(negedge host_rst_n)
         host_reset_seen = 1'b1;
 
+    always @(posedge host_rst_n)
+        host_reset_rise = $realtime;
+
     always @(posedge host_clk) begin
         host_rst_low_cycles = host_rst_n ? 0 : host_rst_low_cycles + 1;
         if (host_reset_seen && main_reset_seen) begin
--- a/tb/apl_tb_pkg.sv
+++ b/tb/apl_tb_pkg.sv
@@ -14,11 +14,15 @@
     localparam bit [7:0] REG_FRAME_COUNT = 8'h08;
     localparam bit [7:0] REG_SEARCH_CYCLES = 8'h09;
     localparam bit [7:0] REG_FIT_CYCLES = 8'h0A;
+    localparam bit [7:0] REG_DROPPED_TILES = 8'h0B;
     localparam bit [7:0] REG_TEMPLATE_PATTERN = 8'h10;
     localparam bit [7:0] REG_TEMPLATE_MASK = 8'h18;
     localparam bit [7:0] REG_ANCHOR_ORIGIN = 8'h20;
     localparam bit [7:0] REG_ANCHOR_DESIGN = 8'h21;
 
+    // framing error bit of STATUS
+    localparam int STATUS_FRAMING = 5;
+
     // a die feature: one template stamped at a tile position
     class feature;
         int template_index;
