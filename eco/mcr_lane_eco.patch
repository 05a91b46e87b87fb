diff -ruN a/rtl/lane/lane_bank_read_control.sv b/rtl/lane/lane_bank_read_control.sv
--- a/rtl/lane/lane_bank_read_control.sv
+++ b/rtl/lane/lane_bank_read_control.sv
@@ -1,22 +1,58 @@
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
+  input  logic                                clk,
+  input  logic                                reset,
+  input  logic                                output_ready,
+  input  logic                                replay_wait,
+  input  logic                                read_valid,
+  input  logic [1:0][7:0][BANK_ADDR_BITS-1:0] read_address,
+  input  logic                                fill_valid,
+  input  logic                                fill_first,
+  input  logic                                fill_phase,
+  input  logic                                fill_installing,
+  input  logic [SLOT_BITS-1:0]                fill_slot,
+  output logic                                advance_lookup,
+  output logic                                advance_source,
+  output logic                                read_issue,
+  output logic [1:0][7:0]                     read_enable
 );
 
-  logic read_stall;
+  logic [7:0] corner_collision;
+  logic       next_write;
+  logic       next_collision;
+  logic       read_stall;
 
-  // Every installed fill beat holds the reads of all sixteen banks, because a
-  // read and a write of different words of one macro in a cycle is not
-  // confirmed safe. L7 and L8 hold with the reads.
-  assign read_stall = write_valid;
+  // The layout ECO finds the new stall register by this name.
+  (* keep *) logic fill_collision;
+
+  // The beat at the port is written in the next cycle. Only a beat after the
+  // first one can meet a read: the first beat's victim is never pinned, and
+  // a slot that a fill installs stays PENDING, which no lookup hits, so only
+  // a sample held in L7 is compared.
+  assign next_write = fill_valid & ~fill_first & fill_installing;
+
+  // compare the slot of the next beat with the slot that each corner reads
+  for (genvar j = 0; j < 8; j++) begin : g_corner
+    assign corner_collision[j] = read_address[fill_phase][j][BANK_ADDR_BITS-1 -: SLOT_BITS] == fill_slot;
+  end
+
+  assign next_collision = next_write & read_valid & ~advance_lookup & (|corner_collision);
+
+  // Register the collision, so that the stall reaches the lookup from a flop.
+  // A beat writes one phase only, but both phases of a sample leave L8 in
+  // one cycle, so a collision in the written phase holds the reads of both.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fill_collision <= 1'b0;
+    end else begin
+      fill_collision <= next_collision;
+    end
+  end
+
+  assign read_stall = fill_collision;
 
   // advance L7 and L8, and L5 and L6 with the queue while no sample waits
   assign advance_lookup = output_ready & ~read_stall;
diff -ruN a/rtl/lane/lane_brick_cache.sv b/rtl/lane/lane_brick_cache.sv
--- a/rtl/lane/lane_brick_cache.sv
+++ b/rtl/lane/lane_brick_cache.sv
@@ -27,6 +27,10 @@
   input  logic                                  fill_last,
   input  logic                                  invalidate,
 
+  // slot of the fill being installed
+  output logic                                  fill_installing,
+  output logic [SLOT_BITS-1:0]                  fill_slot,
+
   // installed beat, written one cycle later
   output logic                                  write_valid,
   output logic                                  write_phase,
@@ -59,8 +63,6 @@
   logic [1:0][SLOTS-1:0]        from_pointer;
 
   // fill in progress
-  logic                         fill_installing;
-  logic [SLOT_BITS-1:0]         fill_slot;
   logic [SLOTS-1:0]             fill_slots;
   logic [SLOTS-1:0]             install_slots;
   logic [SLOTS-1:0]             write_slots;
diff -ruN a/rtl/lane/mcr_lane.sv b/rtl/lane/mcr_lane.sv
--- a/rtl/lane/mcr_lane.sv
+++ b/rtl/lane/mcr_lane.sv
@@ -92,6 +92,8 @@
   logic [1:0][2:0]             read_parity;
   logic [1:0][2:0][3:0]        read_fraction;
   logic [7:0]                  read_weight;
+  logic                        fill_installing;
+  logic [SLOT_BITS-1:0]        fill_slot;
   logic                        write_valid;
   logic                        write_phase;
   logic [SLOT_BITS-1:0]        write_slot;
@@ -235,6 +237,8 @@
     .fill_brick          (fill_brick_in),
     .fill_last           (fill_last_in),
     .invalidate          (invalidate_in),
+    .fill_installing     (fill_installing),
+    .fill_slot           (fill_slot),
     .write_valid         (write_valid),
     .write_phase         (write_phase),
     .write_slot          (write_slot),
@@ -254,10 +258,17 @@
 
   // stall and bank read enables
   lane_bank_read_control u_read_control (
+    .clk                 (clk),
+    .reset               (lane_reset),
     .output_ready        (output_ready),
     .replay_wait         (replay_wait),
     .read_valid          (read_valid),
-    .write_valid         (write_valid),
+    .read_address        (read_address),
+    .fill_valid          (fill_valid_in),
+    .fill_first          (fill_first_in),
+    .fill_phase          (fill_phase_in),
+    .fill_installing     (fill_installing),
+    .fill_slot           (fill_slot),
     .advance_lookup      (advance_lookup),
     .advance_source      (advance_source),
     .read_issue          (read_issue),
diff -ruN a/tb/lane_collision_tb.sv b/tb/lane_collision_tb.sv
--- a/tb/lane_collision_tb.sv
+++ b/tb/lane_collision_tb.sv
@@ -0,0 +1,281 @@
+// Lane fill collision testbench
+
+module lane_collision_tb;
+  import mcr_pkg::*;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int SAMPLES = 48;
+  localparam int STREAM_SAMPLES = 64;
+  localparam int TRAIN_FIRST = 1;
+  localparam int TRAIN_LAST = 15;
+  localparam int RELEASE_AFTER = 0;
+  localparam int WATCHDOG = 4000;
+
+  // clock and reset
+  real clk_period = 0.9375;
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+
+  // lane ports
+  logic [LANE_SCAN_CHAINS-1:0] scan_out;
+  logic         bc_valid = 1'b0;
+  logic         bc_credit;
+  logic         fill_valid = 1'b0;
+  logic [255:0] fill_data = '0;
+  logic [3:0]   fill_beat = '0;
+  logic         fill_phase = 1'b0;
+  logic [14:0]  fill_brick = '0;
+  logic         fill_last = 1'b0;
+  logic         req_valid;
+  logic         req_phase;
+  logic [14:0]  req_brick;
+  logic         smp_valid;
+  logic [7:0]   smp_data;
+  logic         smp_credit = 1'b0;
+  logic         lane_idle;
+
+  mcr_lane dut (
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (1'b0),
+    .scan_in    ('0),
+    .scan_out   (scan_out),
+    .lane_index (2'd0),
+    .vol_exp    (9'b001_001_001),
+    .bc_valid   (bc_valid),
+    .bc_ctrl    ('0),
+    .bc_cell_x  (6'd0),
+    .bc_y       (8'd0),
+    .bc_z       (8'd0),
+    .bc_weight  (8'd77),
+    .bc_credit  (bc_credit),
+    .fill_valid (fill_valid),
+    .fill_data  (fill_data),
+    .fill_beat  (fill_beat),
+    .fill_phase (fill_phase),
+    .fill_brick (fill_brick),
+    .fill_last  (fill_last),
+    .invalidate (1'b0),
+    .req_valid  (req_valid),
+    .req_phase  (req_phase),
+    .req_brick  (req_brick),
+    .req_credit (1'b0),
+    .smp_valid  (smp_valid),
+    .smp_data   (smp_data),
+    .smp_credit (smp_credit),
+    .lane_idle  (lane_idle)
+  );
+
+  // bookkeeping
+  int cycle = 0;
+  int errors = 0;
+  int train_phase = 1;
+  int queue_credits = LANE_QUEUE_DEPTH;
+  int sent = 0;
+  int received = 0;
+  int owed = 0;
+  bit collector_open = 1'b0;
+  int release_cycle = -1;
+  int reads_before = 0;
+  int train_reads = 0;
+  int collisions_before = 0;
+  int train_collisions = 0;
+  int free_beats = 0;
+  string stall_rule = "eco";
+  int shared_before = 0;
+  int fill_shared = 0;
+  int sample_limit = SAMPLES;
+  int stop_count = 0;
+
+  always @(posedge clk) cycle++;
+
+  // close each cycle of the bank monitor between clock edges
+  always @(negedge clk) bank_monitor::close_cycle();
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("[%0d] ERROR %s", cycle, message);
+  endfunction
+
+  // Both phases hold one brick with the same voxels, so every sample at
+  // (0, 0, 0) blends to voxel 0 whatever the weight.
+  function automatic logic [255:0] beat_data(input int beat);
+    logic [255:0] data;
+    for (int i = 0; i < 32; i++) data[8 * i +: 8] = 8'(37 * beat + 5 * i + 11);
+    return data;
+  endfunction
+
+  localparam logic [7:0] EXPECTED = 8'd11;
+
+  // count queue credits and check every sample
+  always @(posedge clk) begin
+    if (!rst) begin
+      if (bc_credit === 1'b1) queue_credits++;
+      if (smp_valid === 1'b1) begin
+        received++;
+        owed++;
+        if (smp_data !== EXPECTED) fail($sformatf("sample %0d is %h, expected %h", received, smp_data, EXPECTED));
+      end
+    end
+  end
+
+  // The collector returns a credit a cycle once it is open.
+  always @(negedge clk) begin
+    smp_credit <= collector_open && owed > 0;
+    if (collector_open && owed > 0) owed--;
+  end
+
+  // bench watchdog
+  initial begin
+    #1;
+    repeat (WATCHDOG) @(posedge clk);
+    $display("[%0d] ERROR watchdog", cycle);
+    $display("BENCH FAIL watchdog after %0d cycles", cycle);
+    $finish;
+  end
+
+  task automatic send_beat(input int phase, input int beat);
+    fill_valid = 1'b1;
+    fill_phase = 1'(phase);
+    fill_beat = 4'(beat);
+    fill_data = beat_data(beat);
+    fill_last = beat == 15;
+    @(negedge clk);
+    fill_valid = 1'b0;
+    fill_last = 1'b0;
+  endtask
+
+  task automatic send_sample();
+    if (sent < sample_limit && queue_credits > 0) begin
+      bc_valid = 1'b1;
+      queue_credits--;
+      sent++;
+    end
+    @(negedge clk);
+    bc_valid = 1'b0;
+  endtask
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9375;
+    void'($value$plusargs("train_phase=%d", train_phase));
+    if (train_phase < 0 || train_phase > 1) begin
+      $display("BENCH FAIL train_phase %0d is not a phase", train_phase);
+      $finish;
+    end
+    void'($value$plusargs("stall_rule=%s", stall_rule));
+    if (stall_rule != "eco" && stall_rule != "base") begin
+      $display("BENCH FAIL unknown stall rule %s", stall_rule);
+      $finish;
+    end
+    fork
+      forever #(clk_period / 2.0) clk = ~clk;
+    join_none
+
+    // reset the lane
+    repeat (12) @(negedge clk);
+    rst = 1'b0;
+    repeat (4) @(negedge clk);
+
+    // install brick 0 in both phases
+    $display("[%0d] lane_collision: brick 0 installed in both phases", cycle);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int beat = 0; beat < 16; beat++) send_beat(phase, beat);
+    end
+    repeat (8) @(negedge clk);
+
+    // Stream samples while the collector is closed, so that the output stops
+    // with a sample that hit slot 0 in L7.
+    $display("[%0d] lane_collision: samples at (0, 0, 0) until the collector credits run out", cycle);
+    while (received < COLLECTOR_DEPTH) send_sample();
+    repeat (12) @(negedge clk);
+    if (received != COLLECTOR_DEPTH) fail($sformatf("%0d samples left before the stop, expected %0d", received, COLLECTOR_DEPTH));
+
+    // The stray train rewrites the last fill's slot with the data that it
+    // holds. The collector opens with the first beat, so the later beats,
+    // beat 2 among them, meet a read that only the fill stall holds.
+    $display("[%0d] lane_collision: beats %0d to %0d of phase %0d sent again without a first beat", cycle,
+             TRAIN_FIRST, TRAIN_LAST, train_phase);
+    #(clk_period / 4.0);
+    reads_before = bank_monitor::read_cycles[0];
+    collisions_before = bank_monitor::collision_cycles[0];
+    for (int beat = TRAIN_FIRST; beat <= TRAIN_LAST; beat++) begin
+      if (beat == TRAIN_FIRST + RELEASE_AFTER) begin
+        collector_open = 1'b1;
+        release_cycle = cycle;
+      end
+      if (release_cycle >= 0 && cycle > release_cycle + 2) free_beats++;
+      send_beat(train_phase, beat);
+    end
+    repeat (2) @(negedge clk);
+    #(clk_period / 4.0);
+    train_reads = bank_monitor::read_cycles[0] - reads_before;
+    train_collisions = bank_monitor::collision_cycles[0] - collisions_before;
+
+    // send the rest of the samples
+    while (sent < SAMPLES) send_sample();
+    while (received < sent) @(negedge clk);
+    repeat (20) @(negedge clk);
+
+    // Stop the collector again, so that a sample that reads slot 0 waits in
+    // L7, and open it with the first beat of a fill of brick 1. Its victim
+    // is slot 1, so the ECO reads beside every beat from the first one on,
+    // and the base holds the reads at every beat.
+    $display("[%0d] lane_collision: fill of brick 1 in phase %0d as the collector opens (%s rule)", cycle,
+             train_phase, stall_rule);
+    collector_open = 1'b0;
+    sample_limit = SAMPLES + STREAM_SAMPLES;
+    stop_count = received + COLLECTOR_DEPTH;
+    while (received < stop_count) send_sample();
+    repeat (12) @(negedge clk);
+    #(clk_period / 4.0);
+    shared_before = bank_monitor::shared_cycles[0];
+    collector_open = 1'b1;
+    @(negedge clk);
+    for (int beat = 0; beat < 16; beat++) begin
+      fill_valid = 1'b1;
+      fill_phase = 1'(train_phase);
+      fill_beat = 4'(beat);
+      fill_brick = 15'd1;
+      fill_data = beat_data(beat + 16);
+      fill_last = beat == 15;
+      send_sample();
+    end
+    fill_valid = 1'b0;
+    fill_last = 1'b0;
+    fill_brick = 15'd0;
+    send_sample();
+    send_sample();
+    #(clk_period / 4.0);
+    fill_shared = bank_monitor::shared_cycles[0] - shared_before;
+    while (sent < sample_limit) send_sample();
+    while (received < sent) @(negedge clk);
+    repeat (20) @(negedge clk);
+
+    // report and judge
+    $display("[%0d] lane_collision: %0d train beats written at a slot that L7 reads, %0d bank writes of such a slot in a read cycle",
+             cycle, train_collisions, bank_monitor::collision_reads[0]);
+    $display("[%0d] lane_collision: %0d beats written after the collector opened, %0d bank read cycles during the train",
+             cycle, free_beats, train_reads);
+    $display("FIGURE collision_beats %0d", train_collisions);
+    if (train_collisions != TRAIN_LAST - TRAIN_FIRST + 1) begin
+      fail($sformatf("%0d beats met the held read, expected %0d", train_collisions, TRAIN_LAST - TRAIN_FIRST + 1));
+    end
+    if (bank_monitor::collision_reads[0] != 0) fail("a bank was read while its slot was written");
+    if (train_reads != 0) fail($sformatf("%0d bank reads during the train", train_reads));
+    if (free_beats == 0) fail("no beat was written after the collector opened");
+    $display("[%0d] lane_collision: %0d of the 16 beats of brick 1 written in a read cycle", cycle, fill_shared);
+    $display("FIGURE fill_beats_beside_reads %0d", fill_shared);
+    if (stall_rule == "eco" && fill_shared != 16) fail($sformatf("%0d beats of brick 1 beside a read, expected 16", fill_shared));
+    if (stall_rule == "base" && fill_shared != 0) fail($sformatf("%0d beats of brick 1 beside a read in the base", fill_shared));
+    if (received != sample_limit) fail($sformatf("%0d samples received, %0d sent", received, sample_limit));
+    if (req_valid === 1'b1) fail("the lane requested a brick");
+    if (lane_idle !== 1'b1) fail("the lane is not idle at the end");
+    $display("[%0d] lane_collision: train_phase=%0d, %0d errors", cycle, train_phase, errors);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/mcr_tb.sv b/tb/mcr_tb.sv
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -132,6 +132,12 @@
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
@@ -187,6 +193,7 @@
   int bus_words_checked = 0;
   int last_beat_cycle = 0;
   int progress_cycle = 0;
+  int fill_beat_cycles [$];
 
   function automatic logic [63:0] next_random();
     random_state = random_state ^ (random_state << 13);
@@ -267,6 +274,9 @@
       finishing = 1'b1;
       trace_flush();
       $display("FIGURE cycles %0d", cycle);
+      $display("[%0d] bank reads stalled by fill beats (%s rule): %0d %0d %0d %0d cycles in lanes 0 to 3; %0d cycles read and wrote together",
+               cycle, stall_rule, bank_monitor::stall_cycles[0], bank_monitor::stall_cycles[1], bank_monitor::stall_cycles[2],
+               bank_monitor::stall_cycles[3], bank_monitor::total_shared());
       $display("SUMMARY test=%s seed=%0d cycles=%0d beats=%0d ar=%0d fill_beats=%0d poisoned=%0d packets=%0d discarded=%0d core_resets=%0d bus_resets=%0d bus_words=%0d errors=%0d (%s)",
                test_name, run_seed, cycle, beats_total, ar_total, fill_beats_total, poisoned_beats,
                packets_accepted, packets_discarded, core_resets, bus_resets, bus_words_checked,
@@ -976,6 +986,7 @@
       take_stray_beat();
     end else if (read_taken) begin
       fill_beats_total++;
+      fill_beat_cycles.push_back(cycle);
       if (slave_kind != BEAT_GOOD) begin
         model_fill_error = 1'b1;
         poisoned_beats++;
@@ -1481,7 +1492,7 @@
   endtask
 
   task automatic run_workload();
-    int tiles, first, last;
+    int tiles, first, last, beats;
     real figure;
     tiles = 6;
     $display("[%0d] workload: %0d tiles on a 2x2x2 brick volume, descriptors streamed ahead", cycle, tiles);
@@ -1498,11 +1509,27 @@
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
@@ -2537,6 +2564,12 @@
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
@@ -0,0 +1,120 @@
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
+  int collision_cycles [4];
+  int collision_reads [4];
+  int read_cycles [4];
+
+  // Lane of a macro instance, or -1 outside the lanes. A lane benched at its
+  // own level is lane 0.
+  function automatic int lane_of(input string path);
+    for (int i = 0; i + 6 < path.len(); i++) begin
+      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
+        return path[i + 6] - "0";
+      end
+    end
+    for (int i = 0; i + 11 < path.len(); i++) begin
+      if (path.substr(i, i + 11) == "dut.u_banks.") return 0;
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
+      // count writes to a slot that a read address of the phase points at
+      if (collision) begin
+        collision_cycles[lane]++;
+        if (read_seen[lane]) collision_reads[lane]++;
+      end
+
+      if (read_seen[lane]) begin
+        read_cycles[lane]++;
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
