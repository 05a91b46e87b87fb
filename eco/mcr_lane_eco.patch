diff -ruN a/rtl/lane/lane_bank_read_control.sv b/rtl/lane/lane_bank_read_control.sv
--- a/rtl/lane/lane_bank_read_control.sv
+++ b/rtl/lane/lane_bank_read_control.sv
@@ -1,22 +1,41 @@
 // Bank read enable and stall
 
-module lane_bank_read_control (
-  input  logic       output_ready,
-  input  logic       replay_wait,
-  input  logic       read_valid,
-  input  logic       write_valid,
-  output logic       advance_lookup,
-  output logic       advance_source,
-  output logic       read_issue,
-  output logic [1:0][7:0] read_enable
+module lane_bank_read_control
+  import mcr_pkg::*;
+(
+  input  logic                                output_ready,
+  input  logic                                replay_wait,
+  input  logic                                read_valid,
+  input  logic [1:0][7:0][BANK_ADDR_BITS-1:0] read_address,
+  input  logic                                write_valid,
+  input  logic                                write_phase,
+  input  logic [SLOT_BITS-1:0]                write_slot,
+  output logic                                advance_lookup,
+  output logic                                advance_source,
+  output logic                                read_issue,
+  output logic [1:0][7:0]                     read_enable
 );
 
-  logic read_stall;
+  logic [1:0][7:0] corner_collision;
+  logic [1:0]      phase_collision;
+  logic            read_stall;
 
-  // Every installed fill beat holds the reads of all sixteen banks, because a
-  // read and a write of different words of one macro in a cycle is not
-  // confirmed safe. L7 and L8 hold with the reads.
-  assign read_stall = write_valid;
+  // The layout ECO finds the new stall term by this net's name.
+  (* keep *) logic fill_collision;
+
+  // compare the installed slot with the slot that each corner reads
+  for (genvar p = 0; p < 2; p++) begin : g_phase
+    for (genvar j = 0; j < 8; j++) begin : g_corner
+      assign corner_collision[p][j] = read_address[p][j][BANK_ADDR_BITS-1 -: SLOT_BITS] == write_slot;
+    end
+    assign phase_collision[p] = |corner_collision[p];
+  end
+
+  // A beat writes one phase only, but both phases of a sample leave L8 in
+  // one cycle, so a collision in the written phase holds the reads of both.
+  // Reads and writes of different slots of one macro go ahead together.
+  assign fill_collision = write_valid & read_valid & phase_collision[write_phase];
+  assign read_stall = fill_collision;
 
   // advance L7 and L8, and L5 and L6 with the queue while no sample waits
   assign advance_lookup = output_ready & ~read_stall;
diff -ruN a/rtl/lane/mcr_lane.sv b/rtl/lane/mcr_lane.sv
--- a/rtl/lane/mcr_lane.sv
+++ b/rtl/lane/mcr_lane.sv
@@ -257,7 +257,10 @@
     .output_ready        (output_ready),
     .replay_wait         (replay_wait),
     .read_valid          (read_valid),
+    .read_address        (read_address),
     .write_valid         (write_valid),
+    .write_phase         (write_phase),
+    .write_slot          (write_slot),
     .advance_lookup      (advance_lookup),
     .advance_source      (advance_source),
     .read_issue          (read_issue),
diff -ruN a/tb/mcr_tb.sv b/tb/mcr_tb.sv
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -127,6 +127,12 @@
     .scan_out          (scan_out)
   );
 
+  // close each cycle of the bank monitor between clock edges
+  always @(negedge clk) bank_monitor::close_cycle();
+
+  // The base lane runs on this bench with +stall_rule=base.
+  string stall_rule = "eco";
+
   // run settings and bookkeeping
 
   string test_name = "workload";
@@ -173,6 +179,7 @@
   int bus_words_checked = 0;
   int last_beat_cycle = 0;
   int progress_cycle = 0;
+  int fill_beat_cycles [$];
 
   function automatic logic [63:0] next_random();
     random_state = random_state ^ (random_state << 13);
@@ -253,6 +260,9 @@
       finishing = 1'b1;
       trace_flush();
       $display("FIGURE cycles %0d", cycle);
+      $display("[%0d] bank reads stalled by fill beats (%s rule): %0d %0d %0d %0d cycles in lanes 0 to 3; %0d cycles read and wrote together",
+               cycle, stall_rule, bank_monitor::stall_cycles[0], bank_monitor::stall_cycles[1], bank_monitor::stall_cycles[2],
+               bank_monitor::stall_cycles[3], bank_monitor::total_shared());
       $display("SUMMARY test=%s seed=%0d cycles=%0d beats=%0d ar=%0d fill_beats=%0d poisoned=%0d packets=%0d discarded=%0d core_resets=%0d bus_resets=%0d bus_words=%0d errors=%0d (%s)",
                test_name, run_seed, cycle, beats_total, ar_total, fill_beats_total, poisoned_beats,
                packets_accepted, packets_discarded, core_resets, bus_resets, bus_words_checked,
@@ -847,6 +857,7 @@
     read_taken = core_released && axi_rvalid && axi_rready === 1'b1;
     if (read_taken) begin
       fill_beats_total++;
+      fill_beat_cycles.push_back(cycle);
       if (slave_kind != BEAT_GOOD) begin
         model_fill_error = 1'b1;
         poisoned_beats++;
@@ -1337,7 +1348,7 @@
   endtask
 
   task automatic run_workload();
-    int tiles, first, last;
+    int tiles, first, last, beats;
     real figure;
     tiles = 6;
     $display("[%0d] workload: %0d tiles on a 2x2x2 brick volume, descriptors streamed ahead", cycle, tiles);
@@ -1354,11 +1365,27 @@
     if (first > 0 && last > first) begin
       figure = 4.0 * 1024.0 * real'(tiles - 1) / real'(last - first + 1);
       $display("FIGURE hit_samples_per_cycle %0.4f", figure);
+      $display("FIGURE fill_stall_cycles %0d", bank_monitor::total_stalls());
       $display("[%0d] window of %0d tiles took %0d cycles", cycle, tiles - 1, last - first + 1);
       check_hit_window(first, last, tiles - 1);
     end else begin
       fail("throughput window not measured");
     end
+
+    // measure the first tile, whose samples wait for the fills
+    first = tile_first_cycle[0];
+    last = tile_last_cycle[0];
+    beats = 0;
+    foreach (fill_beat_cycles[index]) begin
+      if (fill_beat_cycles[index] >= first && fill_beat_cycles[index] <= last) beats++;
+    end
+    if (first > 0 && last > first && beats > 0) begin
+      $display("FIGURE fill_samples_per_cycle %0.4f", 4.0 * 1024.0 / real'(last - first + 1));
+      $display("[%0d] first tile took %0d cycles, cycles %0d to %0d, with %0d of %0d fill beats", cycle,
+               last - first + 1, first, last, beats, fill_beat_cycles.size());
+    end else begin
+      fail($sformatf("fill window not measured: cycles %0d to %0d hold %0d fill beats", first, last, beats));
+    end
   endtask
 
   task automatic run_lane_miss();
@@ -2037,6 +2064,12 @@
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9375;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", run_seed));
+    void'($value$plusargs("stall_rule=%s", stall_rule));
+    if (stall_rule == "base") begin
+      bank_monitor::every_beat = 1'b1;
+    end else if (stall_rule != "eco") begin
+      fail($sformatf("unknown stall rule %s", stall_rule));
+    end
     mixed = mix64({32'd0, run_seed} ^ 64'h2545_f491_4f6c_dd1d);
     random_state = (mixed == 0) ? 64'h1 : mixed;
     memory_seed = run_seed * 32'd2654435761;
diff -ruN a/tb/models/bank_monitor.sv b/tb/models/bank_monitor.sv
--- a/tb/models/bank_monitor.sv
+++ b/tb/models/bank_monitor.sv
@@ -0,0 +1,106 @@
+// Lane bank activity seen at the macro pins
+
+package bank_monitor;
+
+  // The ECO's beat holds the reads only when it writes a slot that a read
+  // address of its phase points at. The base's beat holds them always, which
+  // +stall_rule=base selects when the base lane runs on this bench.
+  bit every_beat = 1'b0;
+
+  // pins of the current cycle, set by every lane bank model
+  bit read_seen [4];
+  bit write_seen [4];
+  bit address_moved [4];
+  bit [1:0] write_phases [4];
+  int write_slot [4];
+  bit [15:0] read_slots [4][2];
+
+  // held write cycles since a sample reached the read port
+  int held_writes [4];
+  bit holding [4];
+  bit read_before [4];
+
+  // totals
+  int stall_cycles [4];
+  int shared_cycles [4];
+
+  // lane of a macro instance, or -1 outside the lanes
+  function automatic int lane_of(input string path);
+    for (int i = 0; i + 6 < path.len(); i++) begin
+      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
+        return path[i + 6] - "0";
+      end
+    end
+    return -1;
+  endfunction
+
+  // phase of a lane bank, or -1 if the path names none
+  function automatic int phase_of(input string path);
+    for (int i = 0; i + 8 < path.len(); i++) begin
+      if (path.substr(i, i + 7) == "g_phase[" && path[i + 8] >= "0" && path[i + 8] <= "1") begin
+        return path[i + 8] - "0";
+      end
+    end
+    return -1;
+  endfunction
+
+  // record the pins of one lane bank at a clock edge
+  function automatic void report(input int lane, input int phase, input bit read, input bit write,
+                                 input int read_slot, input int written_slot, input bit moved);
+    if (read) read_seen[lane] = 1'b1;
+    if (write) begin
+      write_seen[lane] = 1'b1;
+      write_phases[lane][phase] = 1'b1;
+      write_slot[lane] = written_slot;
+    end
+    if (moved) address_moved[lane] = 1'b1;
+    read_slots[lane][phase][read_slot] = 1'b1;
+  endfunction
+
+  // A run of held write cycles counts as a stall when it starts as a new
+  // sample reaches the read port (its addresses move, or a read came just
+  // before) and that sample is read at the same addresses in the cycle after
+  // the run. A write cycle without a read is held only if the lane's rule
+  // lets the beat hold the reads. Otherwise the sample at the port was not
+  // ready, for example a missed sample whose retry is looked up while the
+  // next fill is written, and the run ends.
+  function automatic void close_cycle();
+    bit collision;
+    for (int lane = 0; lane < 4; lane++) begin
+      collision = 1'b0;
+      for (int phase = 0; phase < 2; phase++) begin
+        if (write_phases[lane][phase] && read_slots[lane][phase][write_slot[lane]]) collision = 1'b1;
+      end
+      if (read_seen[lane]) begin
+        if (holding[lane] && !address_moved[lane]) stall_cycles[lane] += held_writes[lane];
+        if (write_seen[lane]) shared_cycles[lane]++;
+        holding[lane] = 1'b0;
+      end else if (write_seen[lane] && (every_beat || collision)) begin
+        if (address_moved[lane] || read_before[lane]) begin
+          holding[lane] = 1'b1;
+          held_writes[lane] = 1;
+        end else if (holding[lane]) begin
+          held_writes[lane]++;
+        end
+      end else begin
+        holding[lane] = 1'b0;
+      end
+      read_before[lane] = read_seen[lane];
+      read_seen[lane] = 1'b0;
+      write_seen[lane] = 1'b0;
+      address_moved[lane] = 1'b0;
+      write_phases[lane] = '0;
+      read_slots[lane][0] = '0;
+      read_slots[lane][1] = '0;
+    end
+  endfunction
+
+  function automatic int total_stalls();
+    return stall_cycles.sum();
+  endfunction
+
+  function automatic int total_shared();
+    return shared_cycles.sum();
+  endfunction
+
+endpackage
diff -ruN a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -21,17 +21,36 @@
     end
   end
 
-  // A read in a cycle in which this macro is written is not confirmed safe,
-  // so it returns X and is flagged, which a two-state simulator would hide.
+  // A read of the word being written returns X and is flagged, which a
+  // two-state simulator would hide. Other words read as stored.
   always_ff @(posedge rclk) begin
     if (ren_in) begin
-      if (wen_in) begin
+      if (wen_in && waddr_in == raddr_in) begin
         rdata_out <= 'x;
-        $error("fakeregfile_128x64 %m: read and write in one cycle");
+        $error("fakeregfile_128x64 %m: read of the word being written");
       end else begin
         rdata_out <= memory[raddr_in];
       end
     end
   end
 
+  // report the pins of a lane bank to the monitor
+  int lane = -1;
+  int phase = -1;
+  logic [6:0] last_address = '0;
+
+  initial begin
+    lane = bank_monitor::lane_of($sformatf("%m"));
+    phase = bank_monitor::phase_of($sformatf("%m"));
+    if (lane >= 0 && phase < 0) $error("fakeregfile_128x64 %m: no bank phase in the instance path");
+  end
+
+  always @(posedge rclk) begin
+    if (lane >= 0 && phase >= 0) begin
+      bank_monitor::report(lane, phase, ren_in, wen_in, int'(raddr_in[6:3]), int'(waddr_in[6:3]),
+                           raddr_in != last_address);
+      last_address = raddr_in;
+    end
+  end
+
 endmodule
diff -ruN a/tb/models/fakeregfile_64x64.sv b/tb/models/fakeregfile_64x64.sv
--- a/tb/models/fakeregfile_64x64.sv
+++ b/tb/models/fakeregfile_64x64.sv
@@ -21,17 +21,36 @@
     end
   end
 
-  // A read in a cycle in which this macro is written is not confirmed safe,
-  // so it returns X and is flagged, which a two-state simulator would hide.
+  // A read of the word being written returns X and is flagged, which a
+  // two-state simulator would hide. Other words read as stored.
   always_ff @(posedge rclk) begin
     if (ren_in) begin
-      if (wen_in) begin
+      if (wen_in && waddr_in == raddr_in) begin
         rdata_out <= 'x;
-        $error("fakeregfile_64x64 %m: read and write in one cycle");
+        $error("fakeregfile_64x64 %m: read of the word being written");
       end else begin
         rdata_out <= memory[raddr_in];
       end
     end
   end
 
+  // report the pins of a lane bank to the monitor
+  int lane = -1;
+  int phase = -1;
+  logic [5:0] last_address = '0;
+
+  initial begin
+    lane = bank_monitor::lane_of($sformatf("%m"));
+    phase = bank_monitor::phase_of($sformatf("%m"));
+    if (lane >= 0 && phase < 0) $error("fakeregfile_64x64 %m: no bank phase in the instance path");
+  end
+
+  always @(posedge rclk) begin
+    if (lane >= 0 && phase >= 0) begin
+      bank_monitor::report(lane, phase, ren_in, wen_in, int'(raddr_in[5:3]), int'(waddr_in[5:3]),
+                           raddr_in != last_address);
+      last_address = raddr_in;
+    end
+  end
+
 endmodule
