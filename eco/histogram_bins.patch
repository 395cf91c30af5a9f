--- a/rtl/ede_compare_lane.sv
+++ b/rtl/ede_compare_lane.sv
@@ -274,7 +274,8 @@
   logic [8:0]          lost_now;
 
   assign event_failed = (event_body[46:32] != 15'd0);
-  assign hist_bin = (event_body[46:40] != 7'd0) ? 8'd255 : event_body[39:32];
+  // Two fail counts a bin: 2k and 2k+1 go to bin k, and 510 or more to bin 255
+  assign hist_bin = (event_body[46:41] != 6'd0) ? 8'd255 : event_body[40:33];
 
   // A dump needs a place in both queues, or it is skipped and its bins are counted as lost
   assign dump_taken = event_valid & (event_kind == EVENT_DUMP) & ~queue_full & ~hist_full;
--- a/tb/ede_tb_pkg.sv
+++ b/tb/ede_tb_pkg.sv
@@ -354,8 +354,13 @@
         else if (pick < 88) flips = $urandom_range(5, 80);
         else if (pick < 96) flips = $urandom_range(200, 320);
         else begin
-          // whole words inverted, well past the last bin
-          for (int w = 0; w < 3; w++) masks[$urandom_range(length - 1)] = '1;
+          // two neighbouring words inverted at each of three places, mostly in the last bin
+          for (int w = 0; w < 3; w++) begin
+            int place;
+            place = $urandom_range(length - 1);
+            masks[place] = '1;
+            masks[(place + 1) % length] = '1;
+          end
         end
       end else if (error_level == 2) begin
         flips = pick < 10 ? 0 : $urandom_range(1, 40);
@@ -435,7 +440,7 @@
                           17'd0}, '1));
       if (!is_spare) begin
         int b;
-        b = bits > 255 ? 255 : bits;
+        b = bits >= 2 * (BINS - 1) ? BINS - 1 : bits / 2;
         if (histogram[b] < BIN_MAX) histogram[b]++;
       end
     endfunction
--- a/tb/ede_tb.sv
+++ b/tb/ede_tb.sv
@@ -1102,6 +1102,42 @@
     end
     wait_quiet();
     dump_each_group();
+
+    // The design's bench already has the twelve runs that sign-off allows, so the bin boundaries
+    // of the histogram follow the spare units in this run.
+    histogram_bins();
+  endtask
+
+  // Fail counts on both sides of every bin boundary, each codeword alone in its group's dump.
+  // Counts from 512 up are powers of two, each setting one bit of the count above bit 8.
+  task automatic histogram_bins();
+    int flips[16] = '{0, 1, 2, 3, 254, 255, 256, 509, 510, 511, 512, 1024, 2048, 4096, 8192, 16384};
+    int bin[16] = '{0, 0, 1, 1, 127, 127, 128, 254, 255, 255, 255, 255, 255, 255, 255, 255};
+    for (int g = 0; g < 4; g++) begin
+      env[g].set_format(1, 0);
+      env[g].error_level = 4;
+    end
+
+    for (int round = 0; round < 4; round++) begin
+      for (int g = 0; g < 4; g++) begin
+        int index;
+        index = 4 * round + g;
+        env[g].fixed_flips = flips[index];
+        void'(env[g].page());
+        for (int b = 0; b < BINS; b++) begin
+          if (env[g].histogram[b] != longint'(b == bin[index]))
+            fail($sformatf("group %0d: the bench's bin %0d holds %0d after a codeword of %0d failing bits, bin %0d due",
+                           g, b, env[g].histogram[b], flips[index], bin[index]));
+        end
+      end
+      wait_quiet();
+      dump_each_group();
+    end
+
+    for (int g = 0; g < 4; g++) begin
+      env[g].error_level = 1;
+      env[g].fixed_flips = 1;
+    end
   endtask
 
   task automatic test_resync_stuck();
--- a/tb/ede_tb_inner.svh
+++ b/tb/ede_tb_inner.svh
@@ -405,8 +405,8 @@
   endfunction
 
   // Histogram saturation (DR-13): each group's bin is loaded close to full through the macro model,
-  // then codewords of exactly that fail count fill it. The dump must show all ones, and the bin must
-  // count from zero after it.
+  // then codewords with a fail count of that bin fill it. The dump must show all ones, and the bin
+  // must count from zero after it.
   task automatic preload_bin(int g, int bin, logic [31:0] value);
     case (g)
       0: dut.u_compare.g_lane[0].u_lane.u_histogram.u_bins.u_macro.mem[bin] = value;
@@ -419,6 +419,7 @@
 
   task automatic test_saturation();
     int bin[4] = '{0, 7, 200, 255};
+    int flips[4] = '{0, 15, 400, 510};
     load_table(0, kat_table);
     load_table(1, dense_table);
     load_table(2, sparse_table);
@@ -437,7 +438,7 @@
     for (int g = 0; g < 4; g++) preload_bin(g, bin[g], 32'hFFFF_FFFD);
     for (int g = 0; g < 4; g++) begin
       env[g].error_level = bin[g] == 0 ? 0 : 4;
-      env[g].fixed_flips = bin[g] == 255 ? 300 : bin[g];
+      env[g].fixed_flips = flips[g];
       repeat (5) void'(env[g].page());
       env[g].error_level = 1;
     end
--- a/model/ede_model.py
+++ b/model/ede_model.py
@@ -184,7 +184,7 @@
         self.dump = (self.dump + 1) & 0xFF
 
     def add_to_bin(self, bits):
-        index = min(bits, BINS - 1)
+        index = min(bits // 2, BINS - 1)
         self.histogram[index] = min(self.histogram[index] + 1, BIN_MAX)
 
     def capture_words(self, user, spare_words):
@@ -443,8 +443,8 @@
     check("status record, clean page", group.records[2],
           (2 << 61) | (2 << 59) | (2 << 42) | (146 << 31))
     group.dump_histogram()
-    check("bin 2 after one codeword", group.records[3 + 2], (3 << 61) | (2 << 59) | (2 << 51) | 1)
-    check("bin 1 empty", group.records[3 + 1], (3 << 61) | (2 << 59) | (1 << 51))
+    check("bin 1 after a codeword of two bits", group.records[3 + 1], (3 << 61) | (2 << 59) | (1 << 51) | 1)
+    check("bin 2 empty", group.records[3 + 2], (3 << 61) | (2 << 59) | (2 << 51))
 
     # A misplaced start of page on word 200 of two codewords: codeword 0 counts, 1 is aborted
     group = Group(1)
@@ -460,13 +460,20 @@
     group.page_words([0] * 256, [])
     check("skipped page", group.records[2], (2 << 61) | (1 << 59) | (1 << 51) | (1 << 48) | (1 << 13))
 
-    # Fail count past 255 goes to bin 255, and bins saturate
+    # Two fail counts a bin, 510 and more in bin 255, and bins saturate
     group = Group(0)
     group.resync()
     group.page_words([0] * USER_WORDS, [], errors=[(word, bit) for word in range(3) for bit in range(100)])
     check("300 failing bits", decode_record(group.records[0])["bits"], 300)
+    check("300 failing bits in bin 150", group.histogram[150], 1)
+    bins = {0: 0, 1: 0, 2: 1, 3: 1, 254: 127, 255: 127, 256: 128, 509: 254, 510: 255, 511: 255, 512: 255,
+            4096: 255, 16384: 255}
+    for bits, index in bins.items():
+        counts = Group(0)
+        counts.add_to_bin(bits)
+        check("%d failing bits in bin %d" % (bits, index), counts.histogram.index(1), index)
     group.histogram[255] = BIN_MAX
-    group.add_to_bin(400)
+    group.add_to_bin(600)
     check("bin saturates", group.histogram[255], BIN_MAX)
     group.dump_histogram()
     check("dump number", decode_record(group.records[-1])["dump"], 0)
