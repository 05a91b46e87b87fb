// Carmona-MCR top-level testbench

module mcr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING = 8;
  localparam int MAX_OUTSTANDING = 8;
  localparam int REQUEST_CREDITS = 4;
  localparam int HIT_SLACK = 8;
  localparam int REFILL_BUDGET = 48;
  localparam int CLAIM_DELAYS = 4;
  localparam int CLAIM_ROUNDS = 20;
  localparam int CLAIM_BURST_LIMIT = 400;
  localparam int CLAIM_STALL_ROUNDS = 8;
  localparam int CLAIM_STALL_READY = 50;
  localparam int LATE_HOLD_BEATS = 14;
  localparam int LATE_GAP = 15;
  localparam int LIVELOCK_ROUNDS = 8;
  localparam int ERROR_PRINT_LIMIT = 50;
  localparam int ERROR_STOP_LIMIT = 100;
  localparam int IDLE_WATCHDOG = 6000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;

  // take codes of the pass-through history
  localparam int TAKE_UNKNOWN = 0;
  localparam int TAKE_NO = 1;
  localparam int TAKE_YES = 2;
  localparam int TAKE_EITHER = 3;

  // beat kinds of the fill slave
  localparam int BEAT_GOOD = 0;
  localparam int BEAT_SLVERR = 1;
  localparam int BEAT_DECERR = 2;
  localparam int BEAT_BAD_ID = 3;
  localparam int BEAT_BAD_LAST = 4;

  // clocks and resets
  real clk_period = 0.9375;
  real bus_period = 1.0;
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic rst_n = 1'b1;
  logic bus_rst_n = 1'b1;

  // command stream
  logic [31:0] cmd_data = '0;
  logic cmd_last = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;

  // fill port
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic slave_rvalid = 1'b0;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic [3:0] axi_rid = '0;

  // output stream
  logic [31:0] out_tdata;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic out_tlast;

  // pass-through
  logic [255:0] bus_in_data = '0;
  logic bus_in_valid = 1'b0;
  logic [255:0] bus_out_data;
  logic bus_out_valid;

  // status and scan
  logic status_cmd_error;
  logic status_fill_error;
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  // The slave drops rvalid as soon as ARESETn (rst_n) asserts.
  assign axi_rvalid = slave_rvalid & rst_n;

  mcr dut (
    .clk               (clk),
    .bus_clk           (bus_clk),
    .rst_n             (rst_n),
    .bus_rst_n         (bus_rst_n),
    .cmd_data          (cmd_data),
    .cmd_last          (cmd_last),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arid          (axi_arid),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rid           (axi_rid),
    .out_tdata         (out_tdata),
    .out_tvalid        (out_tvalid),
    .out_tready        (out_tready),
    .out_tlast         (out_tlast),
    .bus_in_data       (bus_in_data),
    .bus_in_valid      (bus_in_valid),
    .bus_out_data      (bus_out_data),
    .bus_out_valid     (bus_out_valid),
    .status_cmd_error  (status_cmd_error),
    .status_fill_error (status_fill_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run settings and bookkeeping

  string test_name = "workload";
  int unsigned run_seed = 1;
  logic [63:0] random_state = 64'h0123_4567_89ab_cdef;
  int error_count = 0;
  int cycle = 0;
  int max_cycles = 60000;
  bit finishing = 1'b0;

  // traffic knobs
  int cmd_valid_percent = 100;
  int out_ready_percent = 100;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int burst_gap = 0;
  int latency_min = 12;
  int latency_max = 12;
  int bus_valid_percent = 70;
  bit slave_exokay = 1'b0;

  // memory contents
  logic [31:0] memory_seed = 32'd1;
  bit memory_poison = 1'b0;

  // statistics
  int beats_total = 0;
  int ar_total = 0;
  int outstanding_peak = 0;
  int ar_cycles [$];
  int rlast_cycles [$];
  bit fetched [logic [39:0]];
  bit refetch_check = 1'b0;
  bit claim_watch = 1'b0;
  bit pinned_watch = 1'b0;
  bit late_watch = 1'b0;
  bit livelock_watch = 1'b0;
  int livelock_bursts [logic [39:0]];
  logic [39:0] late_bursts [$];
  int burst_end_cycle = 0;
  logic [39:0] pinned_address [2];
  int pinned_bursts = 0;
  bit claim_open = 1'b0;
  bit claim_seen = 1'b0;
  logic [39:0] claim_base [2];
  int claim_refetches = 0;
  int fill_beats_total = 0;
  int poisoned_beats = 0;
  int packets_accepted = 0;
  int packets_discarded = 0;
  int core_resets = 0;
  int bus_resets = 0;
  int bus_words_checked = 0;
  int last_beat_cycle = 0;
  int progress_cycle = 0;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] value;
    value = next_random();
    return low + int'(value[31:0] % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    logic [63:0] value;
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    value = next_random();
    return (value[31:0] % 100) < percent;
  endfunction

  // Stimulus and output trace for the reference model comparison. Command
  // words and output beats are printed sixteen to a line, each as nine hex
  // digits with cmd_last or out_tlast first. Core resets and memory images
  // get lines of their own.
  string trace_words = "";
  int trace_word_count = 0;
  string trace_beats = "";
  int trace_beat_count = 0;

  task automatic trace_flush();
    if (trace_word_count > 0) $display("TRACE cmd%s", trace_words);
    if (trace_beat_count > 0) $display("TRACE out%s", trace_beats);
    trace_words = "";
    trace_word_count = 0;
    trace_beats = "";
    trace_beat_count = 0;
  endtask

  task automatic trace_word(input logic last, input logic [31:0] word);
    trace_words = {trace_words, $sformatf(" %01h%08h", last, word)};
    trace_word_count++;
    if (trace_word_count == 16) begin
      $display("TRACE cmd%s", trace_words);
      trace_words = "";
      trace_word_count = 0;
    end
  endtask

  task automatic trace_beat(input logic last, input logic [31:0] data);
    trace_beats = {trace_beats, $sformatf(" %01h%08h", last, data)};
    trace_beat_count++;
    if (trace_beat_count == 16) begin
      $display("TRACE out%s", trace_beats);
      trace_beats = "";
      trace_beat_count = 0;
    end
  endtask

  task automatic trace_event(input string what);
    trace_flush();
    $display("TRACE %s", what);
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (error_count == ERROR_STOP_LIMIT) begin
      finish_run("too many errors");
    end
  endtask

  task automatic finish_run(input string reason);
    if (!finishing) begin
      finishing = 1'b1;
      trace_flush();
      $display("FIGURE cycles %0d", cycle);
      $display("SUMMARY test=%s seed=%0d cycles=%0d beats=%0d ar=%0d fill_beats=%0d poisoned=%0d packets=%0d discarded=%0d core_resets=%0d bus_resets=%0d bus_words=%0d errors=%0d (%s)",
               test_name, run_seed, cycle, beats_total, ar_total, fill_beats_total, poisoned_beats,
               packets_accepted, packets_discarded, core_resets, bus_resets, bus_words_checked,
               error_count, reason);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // memory image

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // eight bytes at an 8-byte aligned address
  function automatic logic [63:0] memory_word(input logic [39:0] address, input logic [31:0] seed);
    return mix64({27'd0, address[39:3]} ^ {seed, ~seed});
  endfunction

  function automatic int beat_kind(input logic [39:0] address, input logic [31:0] seed);
    logic [63:0] hash;
    hash = mix64({29'd0, address[39:5]} ^ {~seed, seed} ^ 64'h5bd1_e995_0f1e_2d3c);
    case (hash[3:0])
      4'd12: return BEAT_SLVERR;
      4'd13: return BEAT_DECERR;
      4'd14: return BEAT_BAD_ID;
      4'd15: return BEAT_BAD_LAST;
      default: return BEAT_GOOD;
    endcase
  endfunction

  function automatic int voxel_at(input logic [39:0] address, input logic [31:0] seed, input bit poison);
    logic [63:0] word;
    if (poison && beat_kind(address, seed) != BEAT_GOOD) return 0;
    word = memory_word(address, seed);
    return int'(word[8 * address[2:0] +: 8]);
  endfunction

  // tiles in flight and the reference model

  logic [63:0] tile_points [RING][125];
  int tile_origin [RING][3];
  logic [39:0] tile_base [RING][2];
  int tile_exponent [RING][3];
  int tile_weight [RING];
  logic [31:0] tile_seed [RING];
  bit tile_poison [RING];
  logic [7:0] tile_expect [RING][4096];
  bit tile_needed [RING][2][32768];
  int tile_head = 0;
  int tile_tail = 0;
  int tile_window = 0;
  int tile_beat = 0;
  int tile_first_cycle [256];
  int tile_last_cycle [256];
  int tile_word_cycle = 0;

  function automatic int field_value(input logic [63:0] point, input int component);
    logic [9:0] raw;
    raw = point[component * 10 +: 10];
    return int'($signed(raw));
  endfunction

  task automatic compute_tile(input int slot);
    int group, lane, local_x, local_y, local_z, component, corner;
    int corner_x, corner_y, corner_z, point_index, weight_xyz, sum;
    int offset [6];
    int local_pos [3];
    int size [3];
    int base [3];
    int fraction [3];
    int upper [3];
    int sample [2];
    int phase, axis, position, voxel, ex, ey, brick;
    int coordinate [3];
    logic [39:0] address;

    for (phase = 0; phase < 2; phase++) begin
      for (brick = 0; brick < 32768; brick++) begin
        tile_needed[slot][phase][brick] = 1'b0;
      end
    end
    for (axis = 0; axis < 3; axis++) begin
      size[axis] = 8 << tile_exponent[slot][axis];
    end
    ex = tile_exponent[slot][0];
    ey = tile_exponent[slot][1];

    for (group = 0; group < 1024; group++) begin
      for (lane = 0; lane < 4; lane++) begin
        local_x = 4 * (group % 4) + lane;
        local_y = (group / 4) % 16;
        local_z = group / 64;
        local_pos[0] = local_x;
        local_pos[1] = local_y;
        local_pos[2] = local_z;

        // interpolate the six offsets
        for (component = 0; component < 6; component++) begin
          sum = 0;
          for (corner = 0; corner < 8; corner++) begin
            corner_x = corner & 1;
            corner_y = (corner >> 1) & 1;
            corner_z = (corner >> 2) & 1;
            point_index = ((local_z >> 2) + corner_z) * 25 + ((local_y >> 2) + corner_y) * 5
                          + (local_x >> 2) + corner_x;
            weight_xyz = (corner_x ? (local_x & 3) : 4 - (local_x & 3))
                       * (corner_y ? (local_y & 3) : 4 - (local_y & 3))
                       * (corner_z ? (local_z & 3) : 4 - (local_z & 3));
            sum += field_value(tile_points[slot][point_index], component) * weight_xyz;
          end
          offset[component] = (sum + 32) >>> 6;
        end

        // gather each phase
        for (phase = 0; phase < 2; phase++) begin
          for (axis = 0; axis < 3; axis++) begin
            position = 16 * (16 * tile_origin[slot][axis] + local_pos[axis]) + offset[3 * phase + axis];
            if (position < 0) position = 0;
            if (position > 16 * (size[axis] - 1)) position = 16 * (size[axis] - 1);
            base[axis] = position >> 4;
            fraction[axis] = position & 15;
            upper[axis] = (base[axis] + 1 < size[axis]) ? base[axis] + 1 : size[axis] - 1;
          end
          sum = 0;
          for (corner = 0; corner < 8; corner++) begin
            corner_x = corner & 1;
            corner_y = (corner >> 1) & 1;
            corner_z = (corner >> 2) & 1;
            coordinate[0] = corner_x ? upper[0] : base[0];
            coordinate[1] = corner_y ? upper[1] : base[1];
            coordinate[2] = corner_z ? upper[2] : base[2];
            brick = ((coordinate[2] >> 3) << (ex + ey)) + ((coordinate[1] >> 3) << ex) + (coordinate[0] >> 3);
            tile_needed[slot][phase][brick] = 1'b1;
            address = tile_base[slot][phase] + 40'(512 * brick) + 40'(64 * (coordinate[2] & 7))
                      + 40'(8 * (coordinate[1] & 7)) + 40'(coordinate[0] & 7);
            voxel = voxel_at(address, tile_seed[slot], tile_poison[slot]);
            weight_xyz = (corner_x ? fraction[0] : 16 - fraction[0])
                       * (corner_y ? fraction[1] : 16 - fraction[1])
                       * (corner_z ? fraction[2] : 16 - fraction[2]);
            sum += voxel * weight_xyz;
          end
          sample[phase] = (sum + 2048) >> 12;
        end

        // blend the phases
        tile_expect[slot][4 * group + lane] =
          8'((sample[0] * (256 - tile_weight[slot]) + sample[1] * tile_weight[slot] + 128) >> 8);
      end
    end
  endtask

  // command decoder model

  bit decode_in_packet = 1'b0;
  int decode_type = 0;
  int decode_length = 0;
  int decode_count = 0;
  bit decode_bad = 1'b0;
  logic [31:0] decode_payload [256];
  logic [39:0] pending_base [2];
  int pending_exponent [3];
  int pending_weight = 0;
  bit model_cmd_error = 1'b0;
  bit model_fill_error = 1'b0;
  int words_accepted = 0;
  bit decoder_empty = 1'b0;

  task automatic reset_decoder_model();
    decode_in_packet = 1'b0;
    decoder_empty = 1'b1;
    decode_bad = 1'b0;
    pending_base[0] = '0;
    pending_base[1] = '0;
    pending_exponent[0] = 0;
    pending_exponent[1] = 0;
    pending_exponent[2] = 0;
    pending_weight = 0;
  endtask

  task automatic push_tile();
    int slot, index;
    if (tile_tail - tile_head >= RING - 2) begin
      fail("more tiles accepted than the design can hold");
    end
    slot = tile_tail % RING;
    tile_origin[slot][0] = int'(decode_payload[1][3:0]);
    tile_origin[slot][1] = int'(decode_payload[1][7:4]);
    tile_origin[slot][2] = int'(decode_payload[1][11:8]);
    for (index = 0; index < 125; index++) begin
      tile_points[slot][index] = {decode_payload[3 + 2 * index], decode_payload[2 + 2 * index]};
    end
    tile_base[slot][0] = pending_base[0];
    tile_base[slot][1] = pending_base[1];
    for (index = 0; index < 3; index++) begin
      tile_exponent[slot][index] = pending_exponent[index];
    end
    tile_weight[slot] = pending_weight;
    if (tile_head == tile_tail) progress_cycle = cycle;
    tile_seed[slot] = memory_seed;
    tile_poison[slot] = memory_poison;
    compute_tile(slot);
    if (tile_tail < 256) begin
      tile_first_cycle[tile_tail] = 0;
      tile_last_cycle[tile_tail] = 0;
    end
    tile_tail++;
    tile_word_cycle = cycle;

    // time a directed stray beat from this last word
    if (stray_tile_offset != 0) begin
      stray_target = cycle + stray_tile_offset;
      stray_tile_offset = 0;
    end
  endtask

  task automatic accept_packet();
    packets_accepted++;
    case (decode_type)
      1: begin
        pending_base[0] = {decode_payload[2][7:0], decode_payload[1]};
        pending_base[1] = {decode_payload[4][7:0], decode_payload[3]};
        pending_exponent[0] = int'(decode_payload[5][2:0]);
        pending_exponent[1] = int'(decode_payload[5][5:3]);
        pending_exponent[2] = int'(decode_payload[5][8:6]);
      end
      2: pending_weight = int'(decode_payload[1][7:0]);
      default: push_tile();
    endcase
  endtask

  task automatic decode_word(input logic last, input logic [31:0] word);
    words_accepted++;
    trace_word(last, word);
    if (!decode_in_packet) begin
      decode_type = int'(word[31:28]);
      decode_length = int'(word[11:0]);
      decode_count = 0;
      decode_bad = !((decode_type == 1 && decode_length == 5) || (decode_type == 2 && decode_length == 1)
                     || (decode_type == 3 && decode_length == 251));
      if (decode_bad) model_cmd_error = 1'b1;
      if (last) begin
        model_cmd_error = 1'b1;
        packets_discarded++;
      end else begin
        decode_in_packet = 1'b1;
      end

      // The status latency is bounded only for a word that meets an empty
      // decoder, which the bench knows of the first word after a reset.
      if ((decode_bad || last) && decoder_empty && cmd_error_due == 0) cmd_error_due = cycle + 2;
    end else begin
      decode_count++;
      if (!decode_bad) begin
        decode_payload[decode_count] = word;
        if (decode_type == 1 && (decode_count == 1 || decode_count == 3) && word[8:0] != 9'd0) begin
          decode_bad = 1'b1;
        end
        if (decode_type == 1 && decode_count == 5
            && (word[2:0] > 3'd5 || word[5:3] > 3'd5 || word[8:6] > 3'd5)) begin
          decode_bad = 1'b1;
        end
        if (decode_count == decode_length && !last) begin
          decode_bad = 1'b1;
        end
        if (last && decode_count != decode_length) begin
          decode_bad = 1'b1;
        end
        if (decode_bad) model_cmd_error = 1'b1;
      end
      if (last) begin
        decode_in_packet = 1'b0;
        if (decode_bad) begin
          packets_discarded++;
        end else begin
          accept_packet();
        end
      end
    end
    decoder_empty = 1'b0;
  endtask

  // fill slave state

  logic [39:0] burst_address [$];
  int burst_ready_cycle [$];
  int slave_beat = 0;
  int slave_kind = BEAT_GOOD;

  // Stray beats come only while no burst is outstanding at the port, so
  // that each is a protocol fault of the memory that the block must drop.
  // The random ones use a chance per cycle, higher while an AR request
  // waits. A directed one is offered from a given clk edge after rst_n
  // rises, or a given number of edges after the port takes a tile's last
  // word.
  int stray_percent = 0;
  int stray_wait_percent = 0;
  int stray_reset_edge = 0;
  int stray_tile_offset = 0;
  int stray_target = 0;
  bit stray_driving = 1'b0;
  int stray_cycle = 0;
  int strays_total = 0;
  int strays_waiting = 0;
  int strays_before_ar = 0;

  // edges by which the status outputs must show an error
  int fill_error_due = 0;
  int cmd_error_due = 0;

  function automatic int bursts_at(input logic [39:0] address);
    int index, count;
    count = 0;
    for (index = 0; index < burst_address.size(); index++) begin
      if (burst_address[index] == address) count++;
    end
    return count;
  endfunction

  // an AR address must name a brick that a tile in the window needs
  task automatic check_ar_address(input logic [39:0] address, output int phases);
    int tile_index, slot, phase, bricks, count;
    logic [39:0] distance;
    bit in_volume;
    bit needed;
    in_volume = 1'b0;
    needed = 1'b0;
    phases = 1;
    for (tile_index = tile_window; tile_index < tile_tail; tile_index++) begin
      slot = tile_index % RING;
      bricks = 1 << (tile_exponent[slot][0] + tile_exponent[slot][1] + tile_exponent[slot][2]);
      count = 0;
      for (phase = 0; phase < 2; phase++) begin
        distance = address - tile_base[slot][phase];
        if (address >= tile_base[slot][phase] && distance < 40'(512 * bricks)) begin
          in_volume = 1'b1;
          count++;
          if (tile_needed[slot][phase][int'(distance >> 9)]) needed = 1'b1;
        end
      end
      if (count > phases) phases = count;
    end
    if (!in_volume) begin
      fail($sformatf("AR address %h lies outside the volume of every tile in flight", address));
    end else if (!needed) begin
      fail($sformatf("AR address %h names a brick that no sample of the tiles in flight reads", address));
    end
  endtask

  // command queue of the driver

  logic [32:0] cmd_queue [$];
  bit cmd_offer_from_queue = 1'b0;

  // core clock domain: driver, slave and checks

  bit core_started = 1'b0;
  bit core_settled = 1'b0;
  int core_fall_index = 0;
  int core_rise_index = 0;
  bit previous_out_stall = 1'b0;
  logic [32:0] previous_out_beat = '0;
  bit previous_ar_stall = 1'b0;
  logic [39:0] previous_araddr = '0;
  bit status_cmd_seen = 1'b0;
  bit status_fill_seen = 1'b0;
  logic ready_after_edge = 1'b0;
  logic tvalid_after_edge = 1'b0;
  bit stability_armed = 1'b0;

  task automatic on_core_fall();
    core_resets++;
    reset_decoder_model();
    model_cmd_error = 1'b0;
    model_fill_error = 1'b0;
    status_cmd_seen = 1'b0;
    status_fill_seen = 1'b0;
    cmd_queue.delete();
    burst_address.delete();
    burst_ready_cycle.delete();
    slave_beat = 0;
    slave_rvalid <= 1'b0;
    stray_driving = 1'b0;
    stray_target = 0;
    stray_cycle = 0;
    fill_error_due = 0;
    cmd_error_due = 0;
    previous_out_stall = 1'b0;
    previous_ar_stall = 1'b0;
  endtask

  task automatic check_out_beat();
    int slot, group, lane;
    logic [31:0] expected;
    if (tile_head == tile_tail) begin
      fail($sformatf("output beat %h accepted with no tile pending", out_tdata));
      return;
    end
    slot = tile_head % RING;
    group = tile_beat;
    for (lane = 0; lane < 4; lane++) begin
      expected[8 * lane +: 8] = tile_expect[slot][4 * group + lane];
    end
    if (out_tdata !== expected) begin
      fail($sformatf("tile %0d beat %0d: out_tdata %h, expected %h", tile_head, group, out_tdata, expected));
    end
    if (out_tlast !== (group == 1023)) begin
      fail($sformatf("tile %0d beat %0d: out_tlast %b", tile_head, group, out_tlast));
    end
    trace_beat(out_tlast, out_tdata);
    beats_total++;
    last_beat_cycle = cycle;
    livelock_bursts.delete();
    progress_cycle = cycle;
    if (group == 0 && tile_head < 256) tile_first_cycle[tile_head] = cycle;
    if (group == 1023) begin
      if (tile_head < 256) tile_last_cycle[tile_head] = cycle;
      $display("[%0d] tile %0d done, origin (%0d %0d %0d), weight %0d, bricks %0d %0d %0d",
               cycle, tile_head, tile_origin[slot][0], tile_origin[slot][1], tile_origin[slot][2],
               tile_weight[slot], 1 << tile_exponent[slot][0], 1 << tile_exponent[slot][1],
               1 << tile_exponent[slot][2]);
      tile_head++;
      tile_beat = 0;
      // Keep two finished tiles in the AR window, because a lane may request
      // a brick again just after the last sample that needed it has left.
      if (tile_window < tile_head - 2) tile_window = tile_head - 2;
    end else begin
      tile_beat++;
    end
  endtask

  // x brick of an address in either phase of the claim window's volume
  function automatic int claim_column(input logic [39:0] address);
    logic [39:0] offset;
    for (int phase = 0; phase < 2; phase++) begin
      offset = address - claim_base[phase];
      if (address >= claim_base[phase] && offset < 40'(512 * 64)) return int'(offset >> 9) & 15;
    end
    return -1;
  endfunction

  function automatic int claim_column_bursts(input int column);
    int count;
    count = 0;
    foreach (burst_address[index]) begin
      if (claim_column(burst_address[index]) == column) count++;
    end
    return count;
  endfunction

  // Lanes 1 to 3 open the event with their first burst of x brick 5. Lane
  // 0's bricks (x bricks 1 to 4) are then all VALID, and every lookup is held
  // by the back-to-back fill beats except the one at the first beat, so a
  // request for them before the event's last burst has arrived comes from a
  // sample that met the claim mask.
  task automatic claim_count(input logic [39:0] address);
    int column;
    column = claim_column(address);
    if (column == 5 && !claim_seen) begin
      claim_seen = 1'b1;
      claim_open = 1'b1;
    end else if (claim_open && column >= 1 && column <= 4) begin
      claim_refetches++;
    end
  endtask

  task automatic check_ar_handshake();
    int phases;
    if (axi_arlen !== 8'd15 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arid !== 4'd0
        || axi_arlock !== 1'b0 || axi_arcache !== 4'b0011 || axi_arprot !== 3'd0) begin
      fail($sformatf("AR fields len %0d size %0d burst %0d id %0d lock %0d cache %0d prot %0d",
                     axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arlock, axi_arcache, axi_arprot));
    end
    if (axi_araddr[8:0] !== 9'd0) begin
      fail($sformatf("AR address %h is not a multiple of 512", axi_araddr));
    end
    // Overlapping phases may fetch one address once for each phase.
    check_ar_address(axi_araddr, phases);
    if (bursts_at(axi_araddr) >= phases) begin
      fail($sformatf("AR address %h issued again while its burst is outstanding", axi_araddr));
    end
    if (burst_address.size() >= MAX_OUTSTANDING) begin
      fail("more bursts outstanding than the arbiter may hold");
    end
    if (refetch_check && fetched.exists(axi_araddr)) begin
      fail($sformatf("AR address %h fetched again while every lane holds it", axi_araddr));
    end
    fetched[axi_araddr] = 1'b1;
    if (claim_watch) claim_count(axi_araddr);
    if (pinned_watch && (axi_araddr == pinned_address[0] || axi_araddr == pinned_address[1])) pinned_bursts++;
    if (livelock_watch) begin
      livelock_bursts[axi_araddr] = livelock_bursts.exists(axi_araddr) ? livelock_bursts[axi_araddr] + 1 : 1;
    end
    if (late_watch) late_bursts.push_back(axi_araddr);
    burst_address.push_back(axi_araddr);
    burst_ready_cycle.push_back(cycle + random_range(latency_min, latency_max));
    ar_total++;
    if (burst_address.size() > outstanding_peak) outstanding_peak = burst_address.size();
    ar_cycles.push_back(cycle);
  endtask

  // present the next beat of the oldest burst
  task automatic drive_read_beat();
    logic [39:0] address;
    logic [255:0] data;
    int index;
    address = burst_address[0] + 40'(32 * slave_beat);
    for (index = 0; index < 4; index++) begin
      data[64 * index +: 64] = memory_word(address + 40'(8 * index), memory_seed);
    end
    slave_kind = memory_poison ? beat_kind(address, memory_seed) : BEAT_GOOD;
    axi_rdata <= data;
    axi_rresp <= (slave_exokay && chance(30)) ? 2'd1 : 2'd0;
    axi_rid <= 4'd0;
    axi_rlast <= (slave_beat == 15);
    case (slave_kind)
      BEAT_SLVERR: axi_rresp <= 2'd2;
      BEAT_DECERR: axi_rresp <= 2'd3;
      BEAT_BAD_ID: axi_rid <= 4'(random_range(1, 15));
      BEAT_BAD_LAST: axi_rlast <= (slave_beat != 15);
      default: ;
    endcase
    slave_rvalid <= 1'b1;
  endtask

  // decide whether to offer a stray beat in the next cycle
  function automatic bit stray_wanted();
    if (stray_target != 0 && cycle == stray_target - 1) return 1'b1;
    if (stray_reset_edge != 0 && core_rise_index == stray_reset_edge - 1) return 1'b1;
    if (core_rise_index < 6) return 1'b0;
    if (axi_arvalid === 1'b1) return chance(stray_wait_percent);
    return chance(stray_percent);
  endfunction

  // Hold axi_arready low with the stray beat, so that no burst starts at
  // the edge that takes it.
  task automatic drive_stray_beat();
    logic [255:0] data;
    for (int index = 0; index < 4; index++) begin
      data[64 * index +: 64] = next_random();
    end
    axi_rdata <= data;
    axi_rresp <= 2'd0;
    axi_rid <= 4'd0;
    axi_rlast <= 1'b0;
    axi_arready <= 1'b0;
    slave_rvalid <= 1'b1;
    stray_driving = 1'b1;
  endtask

  task automatic take_stray_beat();
    if (burst_address.size() != 0) fail("bench: stray beat taken while a burst is outstanding");
    strays_total++;
    if (axi_arvalid === 1'b1) begin
      strays_waiting++;
    end else begin
      stray_cycle = cycle;
    end
    if (stray_reset_edge != 0) begin
      if (core_rise_index != 6) begin
        fail($sformatf("stray beat offered from clk edge %0d after rst_n rose taken at edge %0d, expected 6",
                       stray_reset_edge, core_rise_index));
      end
      stray_reset_edge = 0;
    end
    if (stray_target != 0) begin
      if (cycle != stray_target) fail($sformatf("bench: stray beat taken at cycle %0d, aimed at %0d", cycle, stray_target));
      stray_target = 0;
    end
    model_fill_error = 1'b1;
    if (fill_error_due == 0) fill_error_due = cycle + 2;
    stray_driving = 1'b0;
    slave_rvalid <= 1'b0;
  endtask

  always @(posedge clk) begin
    bit core_released;
    bit judge_out;
    bit read_taken;
    cycle++;

    // track the core reset
    if (!rst_n) begin
      if (core_fall_index == 0) begin
        core_fall_index = 1;
        core_started = 1'b1;
        on_core_fall();
      end else begin
        core_fall_index++;
      end
      core_rise_index = 0;
    end else if (core_fall_index != 0) begin
      core_fall_index = 0;
      core_rise_index = 1;
    end else if (core_rise_index != 0 && core_rise_index < 1000) begin
      core_rise_index++;
    end
    core_released = core_started && core_fall_index == 0;
    if (core_fall_index >= 4) core_settled = 1'b1;
    judge_out = core_settled && core_fall_index <= 3;

    // flush the tiles once the registered reset has acted
    if (core_fall_index == 4) begin
      tile_head = tile_tail;
      tile_window = tile_tail;
      tile_beat = 0;
      trace_event("reset");
    end

    // ports while in reset
    if (core_started && core_fall_index >= 1) begin
      if (axi_arvalid !== 1'b0) fail("axi_arvalid high while rst_n is asserted");
      if (axi_rready !== 1'b0) fail("axi_rready high while rst_n is asserted");
      if (core_fall_index >= 3 && cmd_ready !== 1'b0) begin
        fail($sformatf("cmd_ready %b at clk edge %0d after rst_n fell", cmd_ready, core_fall_index));
      end
      if (core_fall_index >= 4 && out_tvalid !== 1'b0) begin
        fail($sformatf("out_tvalid %b at clk edge %0d after rst_n fell", out_tvalid, core_fall_index));
      end
      // No edge is given for the status bits, so they are judged at the end of the shortest reset.
      if (core_fall_index >= CORE_RESET_CYCLES && (status_cmd_error !== 1'b0 || status_fill_error !== 1'b0)) begin
        fail("status not cleared by the end of a minimum-length rst_n");
      end
    end

    // ports after the release
    if (core_released && core_rise_index >= 1) begin
      if (core_rise_index <= 5) begin
        if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready high at clk edge %0d after rst_n rose", core_rise_index));
        if (out_tvalid !== 1'b0) fail($sformatf("out_tvalid high at clk edge %0d after rst_n rose", core_rise_index));
      end
      if (core_rise_index == 6 && cmd_ready !== 1'b1) begin
        fail("cmd_ready not high after the fifth clk edge after rst_n rose");
      end
      if (core_rise_index <= 2 && axi_arvalid !== 1'b0) fail("axi_arvalid high before the fill port left reset");
      if (core_rise_index <= 5) begin
        if (axi_rready !== 1'b0) fail($sformatf("axi_rready high at clk edge %0d after rst_n rose", core_rise_index));
      end else if (axi_rready !== 1'b1) begin
        fail($sformatf("axi_rready low outside reset, clk edge %0d after rst_n rose", core_rise_index));
      end
    end

    // status outputs
    if (core_released) begin
      if (status_cmd_error === 1'b1) status_cmd_seen = 1'b1;
      if (status_fill_error === 1'b1) status_fill_seen = 1'b1;
      if (status_cmd_error !== 1'b0 && !model_cmd_error) fail("status_cmd_error set with no discarded packet");
      if (status_fill_error !== 1'b0 && !model_fill_error) fail("status_fill_error set with no bad fill beat");
      if (status_cmd_seen && status_cmd_error !== 1'b1) fail("status_cmd_error cleared without a reset");
      if (status_fill_seen && status_fill_error !== 1'b1) fail("status_fill_error cleared without a reset");
      if (fill_error_due != 0 && cycle >= fill_error_due) begin
        if (status_fill_error !== 1'b1) begin
          fail($sformatf("status_fill_error %b at the second clk edge after a bad or stray beat was taken",
                         status_fill_error));
        end
        fill_error_due = 0;
      end
      if (cmd_error_due != 0 && cycle >= cmd_error_due) begin
        if (status_cmd_error !== 1'b1) begin
          fail($sformatf("status_cmd_error %b at the second clk edge after a bad header met an empty decoder",
                         status_cmd_error));
        end
        cmd_error_due = 0;
      end
    end

    // command handshake
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (core_released) decode_word(cmd_last, cmd_data);
      if (cmd_offer_from_queue && cmd_queue.size() > 0) void'(cmd_queue.pop_front());
    end

    // output stream
    if (judge_out) begin
      if (out_tvalid === 1'b1 && tile_head == tile_tail) fail("out_tvalid high with no tile pending");
      if (out_tvalid !== 1'b0 && out_tvalid !== 1'b1) fail("out_tvalid unknown");
      if (previous_out_stall && core_fall_index == 0
          && (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== previous_out_beat)) begin
        fail("output beat changed or withdrawn before it was accepted");
      end
      if (out_tvalid === 1'b1 && out_tready) check_out_beat();
      previous_out_stall = out_tvalid === 1'b1 && !out_tready;
      previous_out_beat = {out_tlast, out_tdata};
    end

    // A reset may withdraw a stalled beat, so forget the stall.
    if (core_fall_index != 0) begin
      previous_out_stall = 1'b0;
      previous_ar_stall = 1'b0;
    end

    // fill read data
    read_taken = core_released && axi_rvalid && axi_rready === 1'b1;
    if (read_taken && stray_driving) begin
      take_stray_beat();
    end else if (read_taken) begin
      fill_beats_total++;
      if (slave_kind != BEAT_GOOD) begin
        model_fill_error = 1'b1;
        poisoned_beats++;
        if (fill_error_due == 0) fill_error_due = cycle + 2;
      end
      slave_beat++;
      if (slave_beat == 16) begin
        rlast_cycles.push_back(cycle);
        burst_end_cycle = cycle;
        void'(burst_address.pop_front());
        void'(burst_ready_cycle.pop_front());
        slave_beat = 0;
        if (claim_open && claim_column_bursts(5) == 0) claim_open = 1'b0;
      end
      slave_rvalid <= 1'b0;
    end

    // fill read address
    if (core_released) begin
      if (axi_arvalid !== 1'b0 && axi_arvalid !== 1'b1) fail("axi_arvalid unknown");
      if (previous_ar_stall && (axi_arvalid !== 1'b1 || axi_araddr !== previous_araddr)) begin
        fail("AR request changed or withdrawn before it was accepted");
      end
      if (axi_arvalid === 1'b1 && !previous_ar_stall && stray_cycle != 0) begin
        if (cycle - stray_cycle <= 5) strays_before_ar++;
        stray_cycle = 0;
      end
      if (axi_arvalid === 1'b1 && axi_arready) check_ar_handshake();
      previous_ar_stall = axi_arvalid === 1'b1 && !axi_arready;
      previous_araddr = axi_araddr;
    end

    // watchdogs
    if (cycle >= max_cycles) begin
      fail("watchdog: run too long");
      finish_run("watchdog");
    end
    if (tile_head != tile_tail && cycle - progress_cycle > IDLE_WATCHDOG) begin
      if (livelock_watch) livelock_report();
      fail($sformatf("watchdog: no output beat for %0d cycles with tile %0d pending", IDLE_WATCHDOG, tile_head));
      finish_run("watchdog");
    end

    // drive the command stream
    if (!core_started) begin
      cmd_valid <= 1'b0;
      cmd_offer_from_queue = 1'b0;
    end else if (!core_released || core_rise_index < 4) begin
      // offer junk while the core is in reset
      cmd_valid <= chance(50);
      cmd_last <= chance(30);
      cmd_data <= next_random() >> 32;
      cmd_offer_from_queue = 1'b0;
    end else if (cmd_queue.size() > 0 && chance(cmd_valid_percent)) begin
      cmd_valid <= 1'b1;
      {cmd_last, cmd_data} <= cmd_queue[0];
      cmd_offer_from_queue = 1'b1;
    end else begin
      cmd_valid <= 1'b0;
      cmd_last <= chance(50);
      cmd_data <= next_random();
      cmd_offer_from_queue = 1'b0;
    end

    // drive the ready of the output stream and the AR channel
    out_tready <= chance(out_ready_percent);
    axi_arready <= chance(arready_percent);

    // drive the read data channel
    if (core_released && (!slave_rvalid || read_taken) && burst_address.size() > 0
        && cycle >= burst_ready_cycle[0] && (slave_beat != 0 || cycle >= burst_end_cycle + burst_gap)
        && chance(rvalid_percent)) begin
      drive_read_beat();
    end

    // offer a stray beat, or keep the AR channel off while one waits
    if (stray_driving) begin
      axi_arready <= 1'b0;
    end else if (core_released && (!slave_rvalid || read_taken) && burst_address.size() == 0 && stray_wanted()) begin
      drive_stray_beat();
    end
  end

  // cmd_ready and out_tvalid may change only at clk edges
  always @(posedge clk) begin
    if (stability_armed
        && (cmd_ready !== ready_after_edge || out_tvalid !== tvalid_after_edge)) begin
      fail($sformatf("cmd_ready or out_tvalid changed between clk edges (%b%b -> %b%b)",
                     ready_after_edge, tvalid_after_edge, cmd_ready, out_tvalid));
    end
    #(clk_period / 16.0);
    ready_after_edge = cmd_ready;
    tvalid_after_edge = out_tvalid;
    if (core_fall_index >= 4 || core_rise_index >= 1) stability_armed = 1'b1;
  end

  // axi_arvalid and axi_rready fall as soon as rst_n asserts
  always @(negedge rst_n) begin
    #(clk_period / 64.0);
    if (axi_arvalid !== 1'b0) fail("axi_arvalid did not fall with rst_n");
    if (axi_rready !== 1'b0) fail("axi_rready did not fall with rst_n");
  end

  // pass-through clock domain

  int bus_edge = 0;
  bit bus_started = 1'b0;
  int bus_fall_index = 0;
  int bus_rise_index = 0;
  logic [255:0] bus_data_history [4];
  bit bus_valid_history [4];
  int bus_take_history [4];

  always @(posedge bus_clk) begin
    int take_now, older;
    logic [63:0] value;
    int index;

    // track the pass-through reset
    if (!bus_rst_n) begin
      if (bus_fall_index == 0) begin
        bus_fall_index = 1;
        bus_started = 1'b1;
        bus_resets++;
        // The word sampled just before the fall may still arrive or be dropped.
        bus_take_history[(bus_edge + 3) % 4] = TAKE_EITHER;
      end else begin
        bus_fall_index++;
      end
      bus_rise_index = 0;
    end else if (bus_fall_index != 0) begin
      bus_fall_index = 0;
      bus_rise_index = 1;
    end else if (bus_rise_index != 0 && bus_rise_index < 1000) begin
      bus_rise_index++;
    end

    // decide whether the word sampled now must arrive
    if (!bus_started) take_now = TAKE_UNKNOWN;
    else if (bus_fall_index == 1) take_now = bus_resets > 1 ? TAKE_YES : TAKE_EITHER;
    else if (bus_fall_index != 0) take_now = TAKE_NO;
    else if (bus_rise_index >= 1 && bus_rise_index <= 4) take_now = TAKE_NO;
    else take_now = TAKE_YES;

    // compare the outputs with the word from two edges ago
    if (bus_edge >= 2) begin
      older = (bus_edge + 2) % 4;
      case (bus_take_history[older])
        TAKE_YES: begin
          if (bus_out_valid !== bus_valid_history[older]) begin
            fail($sformatf("bus_out_valid %b, expected %b (bus_clk edge %0d after bus_rst_n rose)",
                           bus_out_valid, bus_valid_history[older], bus_rise_index));
          end
        end
        TAKE_NO: begin
          if (bus_out_valid !== 1'b0) begin
            fail($sformatf("bus_out_valid high at bus_clk edge %0d after bus_rst_n fell, %0d after it rose",
                           bus_fall_index, bus_rise_index));
          end
        end
        TAKE_EITHER: begin
          if (bus_out_valid !== 1'b0 && bus_out_valid !== bus_valid_history[older]) begin
            fail("bus_out_valid high next to a bus_rst_n edge with no word sent");
          end
        end
        default: ;
      endcase
      if (bus_take_history[older] != TAKE_UNKNOWN
          && (bus_out_valid === 1'b1 || (bus_valid_history[older] && bus_take_history[older] == TAKE_YES))) begin
        if (bus_out_data !== bus_data_history[older]) begin
          fail("bus_out_data differs from bus_in_data two bus_clk edges earlier");
        end
        bus_words_checked++;
      end
    end

    // record this edge
    bus_data_history[bus_edge % 4] = bus_in_data;
    bus_valid_history[bus_edge % 4] = bus_in_valid;
    bus_take_history[bus_edge % 4] = take_now;
    bus_edge++;

    // drive the next word, always valid around a reset
    for (index = 0; index < 4; index++) begin
      value = next_random();
      bus_in_data[64 * index +: 64] <= value;
    end
    if (!bus_rst_n || (bus_rise_index >= 1 && bus_rise_index < 3)) bus_in_valid <= 1'b1;
    else bus_in_valid <= chance(bus_valid_percent);
  end

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9375;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.31);
    forever begin
      #(bus_period / 2.0);
      bus_clk = ~bus_clk;
    end
  end

  // stimulus helpers

  logic [63:0] field [125];
  logic [32:0] packet [$];

  // Wake a little after the edge, so that the monitors have sampled it.
  task automatic next_edge();
    @(posedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_edge();
  endtask

  function automatic logic [9:0] clip10(input int value);
    if (value > 511) return 10'sd511;
    if (value < -512) return -10'sd512;
    return 10'(value);
  endfunction

  function automatic logic [63:0] make_point(input int d0x, input int d0y, input int d0z,
                                              input int d1x, input int d1y, input int d1z);
    logic [63:0] spare;
    spare = next_random();
    return {spare[3:0], clip10(d1z), clip10(d1y), clip10(d1x), clip10(d0z), clip10(d0y), clip10(d0x)};
  endfunction

  // fill the field with one offset for every component
  task automatic field_constant(input int d0x, input int d0y, input int d0z,
                                input int d1x, input int d1y, input int d1z);
    for (int index = 0; index < 125; index++) begin
      field[index] = make_point(d0x, d0y, d0z, d1x, d1y, d1z);
    end
  endtask

  // fill the field with random offsets within amplitude around a bias
  task automatic field_random(input int amplitude, input int bias);
    for (int index = 0; index < 125; index++) begin
      field[index] = make_point(bias + random_range(-amplitude, amplitude), bias + random_range(-amplitude, amplitude),
                                bias + random_range(-amplitude, amplitude), bias + random_range(-amplitude, amplitude),
                                bias + random_range(-amplitude, amplitude), bias + random_range(-amplitude, amplitude));
    end
  endtask

  // alternate the x offsets between control faces
  task automatic field_faces(input int swing, input int amplitude);
    int px;
    for (int index = 0; index < 125; index++) begin
      px = index % 5;
      field[index] = make_point((px % 2 == 0) ? -swing : swing, random_range(-amplitude, amplitude),
                                random_range(-amplitude, amplitude), (px % 2 == 0) ? swing : -swing,
                                random_range(-amplitude, amplitude), random_range(-amplitude, amplitude));
    end
  endtask

  function automatic logic [31:0] header(input int kind, input int length);
    logic [63:0] spare;
    spare = next_random();
    return {4'(kind), spare[15:0], 12'(length)};
  endfunction

  task automatic build_volume(input logic [39:0] base0, input logic [39:0] base1,
                              input int ex, input int ey, input int ez);
    logic [63:0] spare;
    spare = next_random();
    packet.delete();
    packet.push_back({1'b0, header(1, 5)});
    packet.push_back({1'b0, base0[31:0]});
    packet.push_back({1'b0, spare[23:0], base0[39:32]});
    packet.push_back({1'b0, base1[31:0]});
    packet.push_back({1'b0, spare[47:24], base1[39:32]});
    packet.push_back({1'b1, spare[63:41], 3'(ez), 3'(ey), 3'(ex)});
  endtask

  task automatic build_weight(input int weight);
    logic [63:0] spare;
    spare = next_random();
    packet.delete();
    packet.push_back({1'b0, header(2, 1)});
    packet.push_back({1'b1, spare[23:0], 8'(weight)});
  endtask

  task automatic build_tile(input int tx, input int ty, input int tz);
    logic [63:0] spare;
    spare = next_random();
    packet.delete();
    packet.push_back({1'b0, header(3, 251)});
    packet.push_back({1'b0, spare[19:0], 4'(tz), 4'(ty), 4'(tx)});
    for (int index = 0; index < 125; index++) begin
      packet.push_back({1'b0, field[index][31:0]});
      packet.push_back({index == 124, field[index][63:32]});
    end
  endtask

  task automatic mark_last(input int index, input logic last);
    logic [32:0] word;
    word = packet[index];
    word[32] = last;
    packet[index] = word;
  endtask

  task automatic send_packet();
    for (int index = 0; index < packet.size(); index++) cmd_queue.push_back(packet[index]);
  endtask

  task automatic send_volume(input logic [39:0] base0, input logic [39:0] base1,
                             input int ex, input int ey, input int ez);
    build_volume(base0, base1, ex, ey, ez);
    send_packet();
  endtask

  task automatic send_weight(input int weight);
    build_weight(weight);
    send_packet();
  endtask

  task automatic send_tile(input int tx, input int ty, input int tz);
    build_tile(tx, ty, tz);
    send_packet();
  endtask

  task automatic wait_commands_taken(input int limit);
    int start;
    start = cycle;
    while (cmd_queue.size() > 0) begin
      next_edge();
      if (cycle - start > limit) begin
        fail("command stream stalled");
        finish_run("command stream stalled");
      end
    end
  endtask

  // wait for every accepted tile and every burst to finish
  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (cmd_queue.size() > 0 || tile_head != tile_tail || burst_address.size() > 0) begin
      next_edge();
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d words queued, tiles %0d of %0d out, %0d bursts",
                       limit, cmd_queue.size(), tile_head, tile_tail, burst_address.size()));
        finish_run("stalled");
      end
    end
    wait_cycles(40);
  endtask

  task automatic check_status(input string where);
    if (status_cmd_error !== model_cmd_error) begin
      fail($sformatf("%s: status_cmd_error %b, expected %b", where, status_cmd_error, model_cmd_error));
    end
    if (status_fill_error !== model_fill_error) begin
      fail($sformatf("%s: status_fill_error %b, expected %b", where, status_fill_error, model_fill_error));
    end
  endtask

  // drop rst_n for exactly its minimum length at an offset after the last clk edge
  task automatic pulse_core_reset(input real offset);
    #(offset);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(input real offset);
    #(offset);
    bus_rst_n = 1'b0;
    #(BUS_RESET_CYCLES * bus_period);
    bus_rst_n = 1'b1;
  endtask

  // assert both, the pass-through one shortly after the core one
  task automatic pulse_both_resets(input real offset, input real bus_delay);
    #(offset);
    rst_n = 1'b0;
    #(bus_delay);
    bus_rst_n = 1'b0;
    #(BUS_RESET_CYCLES * bus_period);
    bus_rst_n = 1'b1;
    #(CORE_RESET_CYCLES * clk_period - BUS_RESET_CYCLES * bus_period - bus_delay);
    rst_n = 1'b1;
  endtask

  function automatic real random_offset();
    return clk_period * (0.05 + 0.65 * real'(random_range(0, 1000)) / 1000.0);
  endfunction

  task automatic wait_core_released();
    while (!(core_fall_index == 0 && core_rise_index >= 1)) next_edge();
  endtask

  task automatic wait_beats(input int count, input int limit);
    int start, target;
    start = cycle;
    target = beats_total + count;
    while (beats_total < target) begin
      next_edge();
      if (cycle - start > limit) begin
        fail("output stalled");
        finish_run("output stalled");
      end
    end
  endtask

  task automatic wait_words(input int count, input int limit);
    int start, target;
    start = cycle;
    target = words_accepted + count;
    while (words_accepted < target) begin
      next_edge();
      if (cycle - start > limit) begin
        fail("command words not accepted");
        finish_run("command stalled");
      end
    end
  endtask

  // change the memory image once the design has no fill in flight
  task automatic rewrite_memory(input logic [31:0] seed, input bit poison);
    wait_idle(20000);
    memory_seed = seed;
    memory_poison = poison;
    trace_event($sformatf("memory %0d %0d", seed, poison));
    $display("[%0d] memory rewritten, seed %0d, poisoned beats %0d", cycle, seed, poison);
  endtask

  task automatic initial_reset();
    #(clk_period * 2.3);
    rst_n = 1'b0;
    #(bus_period * 0.4);
    bus_rst_n = 1'b0;
    #(BUS_RESET_CYCLES * bus_period);
    bus_rst_n = 1'b1;
    #(CORE_RESET_CYCLES * clk_period - BUS_RESET_CYCLES * bus_period - 0.4 * bus_period);
    rst_n = 1'b1;
    wait_core_released();
  endtask

  // runs

  localparam logic [39:0] BASE_A0 = 40'h12_3450_0000;
  localparam logic [39:0] BASE_A1 = 40'h12_3460_0000;
  localparam logic [39:0] BASE_B0 = 40'h00_0080_0200;
  localparam logic [39:0] BASE_B1 = 40'hff_fe00_0000;

  // Tiles that only hit leave one beat a cycle, with no bubble between them.
  task automatic check_hit_window(input int first, input int last, input int tiles);
    if (first <= 0 || last <= first) begin
      fail("bench: hit window not measured");
    end else if (last - first + 1 > 1024 * tiles + HIT_SLACK) begin
      fail($sformatf("%0d tiles of hits took %0d cycles, budget %0d", tiles, last - first + 1,
                     1024 * tiles + HIT_SLACK));
    end
  endtask

  function automatic logic [39:0] random_base();
    logic [63:0] value;
    value = next_random();
    return {value[47:40] % 8'd255, value[31:9], 9'd0};
  endfunction

  // random offsets around one bias per phase
  task automatic field_biased(input int amplitude, input int bias0, input int bias1);
    int bias;
    int offset [6];
    for (int index = 0; index < 125; index++) begin
      for (int component = 0; component < 6; component++) begin
        bias = component < 3 ? bias0 : bias1;
        offset[component] = bias + random_range(-amplitude, amplitude);
      end
      field[index] = make_point(offset[0], offset[1], offset[2], offset[3], offset[4], offset[5]);
    end
  endtask

  // Pin lane 0 to one voxel of each phase. Lane 0 reads only the control
  // faces px = 0 to 3, so a random face px = 4 moves lanes 1 to 3 alone.
  task automatic field_lane0_fixed(input int x0, input int y0, input int z0,
                                   input int x1, input int y1, input int z1);
    int px, py, pz;
    for (int index = 0; index < 125; index++) begin
      px = index % 5;
      py = (index / 5) % 5;
      pz = index / 25;
      if (px < 4) begin
        field[index] = make_point(16 * (x0 - 4 * px), 16 * (y0 - 4 * py), 16 * (z0 - 4 * pz),
                                  16 * (x1 - 4 * px), 16 * (y1 - 4 * py), 16 * (z1 - 4 * pz));
      end else begin
        field[index] = make_point(random_range(-512, 511), random_range(-512, 511), 16 * (z0 - 4 * pz),
                                  random_range(-512, 511), random_range(-512, 511), 16 * (z1 - 4 * pz));
      end
    end
  endtask

  task automatic run_workload();
    int tiles, first, last;
    real figure;
    tiles = 6;
    $display("[%0d] workload: %0d tiles on a 2x2x2 brick volume, descriptors streamed ahead", cycle, tiles);
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    for (int tile = 0; tile < tiles; tile++) begin
      send_weight(random_range(0, 255));
      field_random(24 + 24 * tile, 0);
      send_tile(0, 0, 0);
    end
    wait_idle(20000);
    check_status("workload");
    first = tile_first_cycle[1];
    last = tile_last_cycle[tiles - 1];
    if (first > 0 && last > first) begin
      figure = 4.0 * 1024.0 * real'(tiles - 1) / real'(last - first + 1);
      $display("FIGURE hit_samples_per_cycle %0.4f", figure);
      $display("[%0d] window of %0d tiles took %0d cycles", cycle, tiles - 1, last - first + 1);
      check_hit_window(first, last, tiles - 1);
    end else begin
      fail("throughput window not measured");
    end
  endtask

  task automatic run_lane_miss();
    $display("[%0d] lane_miss: x offsets swing between control faces on an 8x2x2 volume", cycle);
    send_volume(BASE_A0, BASE_A1, 3, 1, 1);
    send_weight(77);
    field_faces(160, 24);
    send_tile(1, 0, 0);
    field_faces(-200, 24);
    send_tile(2, 0, 0);
    wait_idle(30000);
    check_status("lane_miss");
  endtask

  task automatic run_deadlock();
    $display("[%0d] deadlock: zero field, then every offset +0.5 voxel, on a 4x4x4 volume", cycle);
    send_volume(BASE_B0, BASE_B1, 2, 2, 2);
    send_weight(128);
    field_constant(0, 0, 0, 0, 0, 0);
    send_tile(0, 0, 0);
    field_constant(8, 8, 8, 8, 8, 8);
    send_tile(0, 0, 0);
    wait_idle(30000);
    check_status("deadlock");
  endtask

  task automatic run_volume_change();
    $display("[%0d] volume_change: weight and volume changes streamed ahead of their tiles", cycle);
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(40);
    field_random(64, 0);
    send_tile(0, 0, 0);
    send_weight(200);
    field_random(64, 0);
    send_tile(0, 0, 0);
    send_volume(BASE_B0, BASE_B1, 2, 1, 0);
    send_weight(100);
    field_random(96, 0);
    send_tile(1, 0, 0);
    wait_idle(30000);
    check_status("volume change");

    // same descriptor after the memory was rewritten
    rewrite_memory(memory_seed + 32'd7, 1'b0);
    $display("[%0d] volume_change: the same volume descriptor again over new memory", cycle);
    send_volume(BASE_B0, BASE_B1, 2, 1, 0);
    send_tile(1, 0, 0);
    wait_idle(30000);
    check_status("volume resent");
  endtask

  task automatic run_one_brick();
    $display("[%0d] one_brick: offsets of -32 and +31.9375 voxels toward every face", cycle);
    send_volume(BASE_A0, BASE_A1, 0, 0, 0);
    send_weight(90);
    field_constant(-512, -512, -512, 511, 511, 511);
    send_tile(0, 0, 0);
    field_constant(511, 511, 511, -512, -512, -512);
    send_tile(15, 15, 15);
    field_constant(-512, 511, -512, 511, -512, 511);
    send_tile(0, 15, 0);
    wait_idle(20000);
    $display("[%0d] one_brick: the same offsets on a 2x2x2 volume", cycle);
    send_volume(BASE_B0, BASE_B1, 1, 1, 1);
    field_constant(511, 511, 511, -512, 511, -512);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("one brick");
    if (status_fill_error !== 1'b0) fail("status_fill_error set on legal offsets");
  endtask

  task automatic run_handshake();
    $display("[%0d] handshake: out_tready, axi_arready and cmd_valid at random every cycle", cycle);
    cmd_valid_percent = 50;
    out_ready_percent = 50;
    arready_percent = 40;
    rvalid_percent = 70;
    latency_min = 3;
    latency_max = 30;
    slave_exokay = 1'b1;
    send_volume(BASE_A0, BASE_A1, 2, 1, 1);
    send_weight(33);
    field_random(160, 0);
    send_tile(0, 0, 0);
    send_weight(222);
    field_random(160, 0);
    send_tile(0, 0, 0);
    wait_idle(30000);
    check_status("handshake");
  endtask

  // send a packet and reset the core after a given number of its words
  task automatic reset_after_words(input int words, input string what);
    int start;
    start = words_accepted;
    send_packet();
    while (words_accepted - start < words) begin
      next_edge();
      if (cmd_queue.size() == 0 && words_accepted - start < words) break;
    end
    pulse_core_reset(random_offset());
    wait_core_released();
    $display("[%0d] framing: reset after %0d words of a %s", cycle, words, what);

    // a volume and a weight must frame right at once
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(random_range(0, 255));
    wait_commands_taken(2000);
    wait_cycles(6);
    check_status("after reset");
  endtask

  task automatic error_packet(input string what);
    send_packet();
    wait_commands_taken(4000);
    wait_cycles(16);
    if (!model_cmd_error) fail($sformatf("bench: %s not judged bad by the model", what));
    check_status(what);
    $display("[%0d] framing: %s discarded", cycle, what);
  endtask

  task automatic run_framing();
    int positions [10];
    $display("[%0d] framing: resets inside packets, then bad packets", cycle);

    // resets at every word of the short packets
    for (int words = 1; words <= 2; words++) begin
      build_weight(55);
      reset_after_words(words, "weight packet");
    end
    for (int words = 1; words <= 6; words++) begin
      build_volume(BASE_B0, BASE_B1, 1, 1, 1);
      reset_after_words(words, "volume descriptor");
    end

    // resets spread over a tile descriptor
    positions = '{1, 2, 3, 4, 77, 126, 200, 250, 251, 252};
    for (int index = 0; index < 10; index++) begin
      field_random(48, 0);
      build_tile(0, 0, 0);
      reset_after_words(positions[index], "tile descriptor");
    end

    // one good tile after the resets
    field_random(64, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("good tile after resets");

    // each bad packet alone, with a reset between them
    build_weight(3);
    mark_last(1, 1'b0);
    packet.push_back({1'b0, 32'h2000_0001});
    packet.push_back({1'b1, 32'h1234_5678});
    error_packet("overlong weight packet");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_tile(0, 0, 0);
    while (packet.size() > 120) void'(packet.pop_back());
    mark_last(119, 1'b1);
    error_packet("truncated tile descriptor");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_weight(9);
    packet[0] = {1'b0, 32'h4000_0001};
    error_packet("packet of type 4");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_weight(9);
    packet[0] = {1'b1, 32'h0000_0000};
    packet.delete(1);
    error_packet("single-word packet of type 0");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_weight(9);
    packet[0] = {1'b0, 32'h2000_0002};
    mark_last(1, 1'b0);
    packet.push_back({1'b1, 32'h0000_0011});
    error_packet("weight packet of length 2");
    pulse_core_reset(random_offset());
    wait_core_released();

    field_random(16, 0);
    build_tile(0, 0, 0);
    packet[0] = {1'b0, 32'h3000_00fa};
    void'(packet.pop_back());
    mark_last(250, 1'b1);
    error_packet("tile descriptor of length 250");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_volume(BASE_A0 | 40'h100, BASE_A1, 1, 1, 1);
    error_packet("volume descriptor with base0 bit 8 set");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_volume(BASE_A0, BASE_A1 | 40'h1, 1, 1, 1);
    error_packet("volume descriptor with base1 bit 0 set");
    pulse_core_reset(random_offset());
    wait_core_released();

    build_volume(BASE_A0, BASE_A1, 6, 1, 1);
    error_packet("volume descriptor with exponent 6");
    pulse_core_reset(random_offset());
    wait_core_released();

    // bad packets mixed with good ones, then good tiles
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(150);
    build_volume(BASE_B0, BASE_B1, 1, 1, 7);
    error_packet("volume descriptor with exponent 7");
    field_random(64, 0);
    build_tile(0, 0, 0);
    while (packet.size() > 40) void'(packet.pop_back());
    mark_last(39, 1'b1);
    error_packet("truncated tile descriptor after a good volume");
    field_random(64, 0);
    send_tile(0, 0, 0);
    build_weight(11);
    mark_last(1, 1'b0);
    packet.push_back({1'b1, 32'h3000_00fb});
    error_packet("weight packet running into a tile header");
    field_random(64, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("good tiles after bad packets");
  endtask

  task automatic run_fill_error();
    $display("[%0d] fill_error: SLVERR, DECERR, bad rid and bad rlast beats installed as zeros", cycle);
    slave_exokay = 1'b1;
    latency_min = 4;
    latency_max = 20;
    rewrite_memory(memory_seed, 1'b1);
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(60);
    field_random(128, 0);
    send_tile(0, 0, 0);
    send_weight(190);
    field_random(128, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("poisoned fills");
    if (poisoned_beats == 0) fail("bench: no bad beat was sent");
    if (status_fill_error !== 1'b1) fail("status_fill_error not set after bad beats");

    // clean memory again, then a reset clears the status
    rewrite_memory(memory_seed + 32'd3, 1'b0);
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    field_random(128, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("clean fills after errors");
    pulse_core_reset(random_offset());
    wait_core_released();
    wait_cycles(8);
    check_status("after reset");

    run_random_strays();
    run_stray_window();
    pulse_core_reset(random_offset());
    wait_core_released();
    wait_cycles(8);
    check_status("after reset");
  endtask

  task automatic report_strays(input string what);
    $display("[%0d] %s: %0d stray beats, %0d while an AR request waited, %0d within 5 clk edges before one",
             cycle, what, strays_total, strays_waiting, strays_before_ar);
  endtask

  // Stray beats with no burst outstanding, while tiles miss over a volume
  // larger than the cache. The AR channel is ready 40% of cycles, so that
  // many first requests after an idle spell wait for it.
  task automatic run_random_strays();
    $display("[%0d] fill_error: stray beats at random with no burst outstanding", cycle);
    arready_percent = 40;
    latency_min = 2;
    latency_max = 12;
    stray_percent = 4;
    stray_wait_percent = 60;
    strays_total = 0;
    strays_waiting = 0;
    strays_before_ar = 0;
    send_volume(BASE_B0, BASE_B1, 2, 2, 1);
    for (int tile = 0; tile < 4; tile++) begin
      send_weight(random_range(0, 255));
      field_random(96, 0);
      send_tile(tile & 1, tile >> 1, 0);
    end
    wait_idle(30000);
    stray_percent = 0;
    stray_wait_percent = 0;
    arready_percent = 100;
    report_strays("fill_error");
    if (strays_waiting == 0) fail("bench: no stray beat came while an AR request waited");
    check_status("random stray beats");
  endtask

  // A stray beat taken after the fill master has taken a brick and before
  // its AR handshake at the pins must not count as a beat of that burst.
  // The first round measures the edges from the tile's last word to the
  // first AR handshake. Each later round repeats it after a reset and takes
  // one stray beat at an edge from six before that handshake up to the
  // handshake's own edge, which axi_arready then misses.
  task automatic run_stray_window();
    int rise, measured, offset;
    $display("[%0d] fill_error: one stray beat at each edge before the first AR handshake of a tile", cycle);
    latency_min = 3;
    latency_max = 3;
    arready_percent = 100;
    slave_exokay = 1'b0;

    // offsets within half a voxel, the same in every round
    field_random(7, 0);
    rise = 0;
    for (int round = 0; round <= 7; round++) begin
      pulse_core_reset(random_offset());
      wait_core_released();
      offset = rise - 7 + round;
      if (round > 0) begin
        $display("[%0d] fill_error: stray beat %0d clk edges after the tile's last word", cycle, offset);
        stray_tile_offset = offset;
      end
      ar_cycles.delete();
      send_volume(40'h300_0000, 40'h500_0000, 2, 2, 2);
      send_tile(1, 1, 1);
      wait_idle(20000);
      if (ar_cycles.size() == 0) begin
        fail("bench: no AR handshake for the stray beat window");
        return;
      end
      measured = ar_cycles[0] - tile_word_cycle;
      $display("[%0d] fill_error: first AR handshake %0d clk edges after the tile's last word", cycle, measured);

      // check that the beat met its edge
      if (round == 0) begin
        rise = measured;
        if (rise < 8) begin
          fail($sformatf("bench: first AR handshake only %0d edges after the tile's last word", rise));
          return;
        end
      end else begin
        if (stray_target != 0 || stray_tile_offset != 0) fail("bench: the stray beat was not taken at its edge");
        if (measured != (offset == rise ? rise + 1 : rise)) begin
          fail($sformatf("bench: AR handshake moved to edge %0d, so the stray beat at %0d missed its place",
                         measured, offset));
        end
        stray_target = 0;
        stray_tile_offset = 0;
      end
      check_status("stray beat before an AR handshake");
    end
  endtask

  task automatic run_resets();
    real offset;
    $display("[%0d] resets: each reset alone and both together, in mid-traffic", cycle);
    latency_min = 6;
    latency_max = 24;
    arready_percent = 60;
    out_ready_percent = 80;

    // pass-through reset during core traffic
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(70);
    field_random(64, 0);
    send_tile(0, 0, 0);
    field_random(64, 0);
    send_tile(0, 0, 0);
    wait_beats(300, 20000);
    $display("[%0d] resets: bus_rst_n alone", cycle);
    @(posedge bus_clk);
    pulse_bus_reset(bus_period * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
    wait_beats(500, 20000);
    @(posedge bus_clk);
    pulse_bus_reset(bus_period * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
    wait_idle(30000);
    check_status("after bus resets");

    // core reset while an AR request waits
    send_volume(BASE_B0, BASE_B1, 2, 2, 2);
    send_weight(10);
    field_random(64, 0);
    send_tile(0, 0, 0);
    field_random(64, 0);
    send_tile(0, 1, 0);
    wait_beats(100, 20000);
    arready_percent = 10;
    for (int count = 0; !(axi_arvalid === 1'b1 && !axi_arready); count++) begin
      if (count > 20000) begin
        fail("no AR request to reset against");
        finish_run("stalled");
      end
      next_edge();
    end
    $display("[%0d] resets: rst_n alone with an AR request waiting", cycle);
    pulse_core_reset(random_offset());
    arready_percent = 60;
    wait_core_released();

    // the first tile after the reset uses the reset volume and weight
    field_random(100, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("tile on the reset volume");

    // core reset inside a read burst
    send_volume(BASE_A0, BASE_A1, 2, 2, 1);
    send_weight(240);
    field_random(64, 0);
    send_tile(0, 0, 0);
    for (int count = 0; !(axi_rvalid === 1'b1 && slave_beat >= 5); count++) begin
      if (count > 20000) begin
        fail("no read burst to reset against");
        finish_run("stalled");
      end
      next_edge();
    end
    $display("[%0d] resets: rst_n alone inside a read burst", cycle);
    pulse_core_reset(random_offset());
    wait_core_released();
    send_volume(BASE_A0, BASE_A1, 2, 2, 1);
    send_weight(240);
    field_random(64, 0);
    send_tile(0, 0, 0);
    wait_beats(600, 20000);

    // both resets in mid-traffic
    $display("[%0d] resets: rst_n and bus_rst_n together", cycle);
    offset = random_offset();
    pulse_both_resets(offset, bus_period * real'(random_range(5, 150)) / 100.0);
    wait_core_released();
    send_volume(BASE_B0, BASE_B1, 1, 2, 1);
    send_weight(128);
    field_random(160, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("after both resets");

    // A beat offered before axi_rready rises waits for it, and is dropped
    // because no burst is outstanding.
    for (int first_edge = 3; first_edge <= 5; first_edge++) begin
      $display("[%0d] resets: stray beat offered from clk edge %0d after rst_n rises", cycle, first_edge);
      stray_reset_edge = first_edge;
      pulse_core_reset(random_offset());
      wait_core_released();
      wait_cycles(10);
      if (stray_reset_edge != 0) begin
        fail("bench: the stray beat offered after the reset was not taken");
        stray_reset_edge = 0;
      end
      check_status("stray beat after a reset");
    end

    // the fills still line up after the dropped beat
    send_volume(BASE_A0, BASE_A1, 1, 1, 1);
    send_weight(77);
    field_random(64, 0);
    send_tile(0, 0, 0);
    wait_idle(20000);
    check_status("tile after a stray beat");
  endtask

  task automatic run_collision();
    $display("[%0d] collision: fills arriving while lanes hit, volume larger than the cache", cycle);
    max_cycles = 200000;
    latency_min = 2;
    latency_max = 10;
    send_volume(BASE_B0, BASE_B1, 2, 2, 1);
    send_weight(99);
    field_random(96, 0);
    send_tile(0, 0, 0);
    send_weight(160);
    field_random(120, 0);
    send_tile(1, 1, 0);
    wait_idle(30000);
    check_status("collision");
    run_stalled_read(1'b0);
    run_stalled_read(1'b1);
    run_claim_window();
    run_claim_stalls();
    run_late_fill(0);
    run_late_fill(1);
  endtask

  // Every control point sends its own voxel to x 15.5, y 7.5, z 7.5 of a
  // tile at x origin 2, so each sample reads the eight bricks around it in
  // each phase (x bricks 1 and 2). With far, a tile at x origin 5 reads the
  // eight around x 87.5 instead. With spread, the point at px = 4 of the
  // first cell sends voxel x 48 to x 79.5 instead, and lanes 1 to 3 of
  // group 3 land on the corners at x 31.5, 47.5 and 63.5 (x bricks 3 to 8).
  // The other points at px = 4 clip to x 16.0.
  task automatic field_corner(input bit spread, input bit far);
    int px, py, pz, dx, dy, dz;
    for (int index = 0; index < 125; index++) begin
      px = index % 5;
      py = (index / 5) % 5;
      pz = index / 25;
      dx = (spread && index == 4) ? 504 : 248 - 16 * (32 + 4 * px);
      if (far) dx = 120 - 64 * px;
      dy = 120 - 64 * py;
      dz = 120 - 64 * pz;
      field[index] = make_point(dx, dy, dz, dx, dy, dz);
    end
  endtask

  // an address in x bricks 3 to 8 of either phase
  function automatic bit corner_brick(input logic [39:0] address, input logic [39:0] base0,
                                      input logic [39:0] base1);
    logic [39:0] offset;
    int index;
    for (int phase = 0; phase < 2; phase++) begin
      offset = address - (phase == 0 ? base0 : base1);
      if (address >= (phase == 0 ? base0 : base1) && offset < 40'(512 * 64)) begin
        index = int'(offset >> 9);
        if ((index & 15) >= 3 && (index & 15) <= 8) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Lane 0 stops with a sample in its bank read while 24 new bricks of
  // each phase are installed, so the round-robin victim passes every slot
  // that the sample has hit. Only the sample's pins keep those slots until
  // it reads them, when the output runs again.
  //
  // A core reset first puts the round-robin pointer at slot 0, so the
  // sample's eight bricks of each phase take slots 0 to 7, or slots 8 to 15
  // when shifted behind the bricks of a far tile.
  task automatic run_stalled_read(input bit shifted);
    logic [39:0] base0, base1;
    int first, ar_start, quiet, waited, strays;
    $display("[%0d] collision: lane 0 stalled in its bank read on slots %0d to %0d while 48 fills arrive",
             cycle, shifted ? 8 : 0, shifted ? 15 : 7);
    pulse_core_reset(random_offset());
    wait_core_released();
    latency_min = 4;
    latency_max = 4;
    base0 = random_base();
    base1 = random_base();
    first = beats_total;
    send_volume(base0, base1, 4, 1, 1);
    send_weight(random_range(0, 255));
    if (shifted) begin
      field_corner(1'b0, 1'b1);
      send_tile(5, 0, 0);
      first += 1024;
    end
    field_corner(1'b0, 1'b0);
    send_tile(2, 0, 0);
    field_corner(1'b1, 1'b0);
    send_tile(2, 0, 0);

    // Hold the output from 20 beats before the end of the first tile. The
    // collector then fills while lanes 1 to 3 miss on group 3 of the second
    // tile, and every lane stops before it needs a brick around x 15.5 again.
    // Stall points from 16 to 24 beats before the end give the same fills.
    while (beats_total < first + 1004) next_edge();
    out_ready_percent = 0;
    ar_start = ar_total;
    fetched.delete();

    // wait for the fills to settle
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 4000) begin
      next_edge();
      waited++;
      if (burst_address.size() == 0 && axi_arvalid !== 1'b1) quiet++;
      else quiet = 0;
    end
    strays = 0;
    foreach (fetched[address]) begin
      if (!corner_brick(address, base0, base1)) strays++;
    end
    $display("[%0d] collision: %0d bursts during the stall, %0d outside x bricks 3 to 8", cycle,
             ar_total - ar_start, strays);
    if (ar_total - ar_start != 48 || fetched.size() != 48 || strays != 0) begin
      fail($sformatf("bench: %0d bursts (%0d bricks, %0d outside x bricks 3 to 8) during the stall, expected the 48 bricks of group 3 once each",
                     ar_total - ar_start, fetched.size(), strays));
    end

    // the held sample reads its slots now
    out_ready_percent = 100;
    wait_idle(30000);
    check_status("stalled bank read");
  endtask

  // Lane 0 reads the eight bricks around x 15.5, y 7.5, z 7.5 at even px
  // and those around x 31.5 at odd px, so each of its lookups pins the
  // other corner's slots and leaves its own to the victim choice. The two
  // corners fill all sixteen slots of each phase. Lanes 1 to 3 stay between
  // them, except at px = 3 near the face points of pz = 2, which send x 47.5,
  // where they miss the bricks of x brick 5. With phase1_only, phase 0
  // keeps those points at x 31.5, so that only phase 1 misses.
  task automatic field_claim_window(input bit phase1_only);
    int px, py, pz, dx, dy, dz;
    for (int index = 0; index < 125; index++) begin
      px = index % 5;
      py = (index / 5) % 5;
      pz = index / 25;
      if (px == 4) dx = (pz == 2) ? 504 : 248;
      else if (px % 2 == 0) dx = 248 - 64 * px;
      else dx = 504 - 64 * px;
      dy = 120 - 64 * py;
      dz = 120 - 64 * pz;
      field[index] = make_point((phase1_only && px == 4) ? 248 : dx, dy, dz, dx, dy, dz);
    end
  endtask

  // Lane 0 runs on its queued samples for a few cycles after lanes 1 to 3
  // miss, so the first fill of x brick 5 is swept over that window by its
  // read latency. At least one delay must put a first beat on a lookup of
  // lane 0 whose own corner holds the round-robin victim, seen as a brick of
  // lane 0 fetched again during the event.
  //
  // Only the first round follows a core reset. The later ones follow a
  // volume change, which keeps the round-robin pointer, so later rounds meet
  // the mask at other slots.
  task automatic run_claim_window();
    int ar_start, reached, delay;
    reached = 0;
    pulse_core_reset(random_offset());
    wait_core_released();
    for (int round = 0; round < CLAIM_ROUNDS; round++) begin
      delay = round % CLAIM_DELAYS;
      latency_min = delay;
      latency_max = delay;
      claim_base[0] = random_base();
      claim_base[1] = random_base();
      send_volume(claim_base[0], claim_base[1], 4, 1, 1);
      send_weight(128);
      field_claim_window(1'b0);
      send_tile(0, 0, 0);

      // watch the bursts of this tile
      ar_start = ar_total;
      claim_refetches = 0;
      claim_seen = 1'b0;
      claim_open = 1'b0;
      claim_watch = 1'b1;
      wait_idle(30000);
      claim_watch = 1'b0;
      $display("[%0d] collision: read latency %0d, %0d bursts, %0d bricks of lane 0 fetched again during the first fills of x brick 5",
               cycle, delay, ar_total - ar_start, claim_refetches);
      if (!claim_seen) fail("bench: no burst of x brick 5 in the claim window");
      if (claim_refetches > 0) reached++;
      if (ar_total - ar_start > CLAIM_BURST_LIMIT) begin
        fail($sformatf("%0d bursts for one tile of the claim window, limit %0d", ar_total - ar_start,
                       CLAIM_BURST_LIMIT));
        finish_run("claim window refetching");
      end
    end
    $display("[%0d] collision: %0d of %0d rounds met the claim mask", cycle, reached, CLAIM_ROUNDS);
    if (reached == 0) fail("bench: no first beat met a lookup of the victim's old brick");
    check_status("claim window");
  endtask

  // The victim is chosen a cycle ahead with the pins of the sample being
  // looked up, and that sample reads its banks only in the next cycle that
  // the output credits allow. A first beat of phase 1 right after its lookup,
  // with the collector full, then tests those pins: a slot left out of them
  // is written before the held sample reads it. The claim layout puts first
  // beats of phase 1 on running lookups, and the output is held at random.
  task automatic run_claim_stalls();
    int delay;
    $display("[%0d] collision: %0d claim rounds in phase 1 with the output ready %0d%% of cycles", cycle,
             CLAIM_STALL_ROUNDS, CLAIM_STALL_READY);
    out_ready_percent = CLAIM_STALL_READY;
    for (int round = 0; round < CLAIM_STALL_ROUNDS; round++) begin
      delay = round % CLAIM_DELAYS;
      latency_min = delay;
      latency_max = delay;
      claim_base[0] = random_base();
      claim_base[1] = random_base();
      send_volume(claim_base[0], claim_base[1], 4, 1, 1);
      send_weight(128);
      field_claim_window(1'b1);
      send_tile(0, 0, 0);
      wait_idle(30000);
    end
    out_ready_percent = 100;
    $display("[%0d] collision: claim rounds with output stalls done", cycle);
    check_status("claim rounds with output stalls");
  endtask

  // The claim layout of phase 1 again, with the output ready half the time
  // and one idle cycle before the first beat of every fill burst. That gap
  // puts a waiting sample's lookup after a fill's last beat on the next
  // fill's first beat, when the lookup treats the registered victim as not
  // VALID. The run is kept out of the sign-off list, because the RTL of
  // this freeze stalls on it.
  task automatic run_livelock();
    int delay;
    $display("[%0d] livelock: %0d claim rounds in phase 1, output ready 50%%, one idle cycle before every fill burst",
             cycle, LIVELOCK_ROUNDS);
    max_cycles = 400000;
    out_ready_percent = 50;
    livelock_watch = 1'b1;
    for (int round = 0; round < LIVELOCK_ROUNDS; round++) begin
      delay = round % CLAIM_DELAYS;
      latency_min = delay;
      latency_max = delay;
      burst_gap = 1;
      claim_base[0] = random_base();
      claim_base[1] = random_base();
      send_volume(claim_base[0], claim_base[1], 4, 1, 1);
      send_weight(128);
      field_claim_window(1'b1);
      send_tile(0, 0, 0);
      wait_idle(30000);
      $display("[%0d] livelock: round %0d done, %0d bursts so far", cycle, round, ar_total);
    end
    livelock_watch = 1'b0;
    out_ready_percent = 100;
    burst_gap = 0;
    check_status("livelock");
  endtask

  // name the bricks fetched since the last output beat
  task automatic livelock_report();
    int slot, total, phase, brick, ex, ey, bricks;
    logic [39:0] offset;
    slot = tile_head % RING;
    ex = tile_exponent[slot][0];
    ey = tile_exponent[slot][1];
    bricks = 1 << (ex + ey + tile_exponent[slot][2]);
    total = 0;
    foreach (livelock_bursts[address]) total += livelock_bursts[address];
    $display("LIVELOCK no output beat since cycle %0d (tile %0d, beat %0d), %0d bursts of %0d bricks since",
             last_beat_cycle, tile_head, tile_beat, total, livelock_bursts.size());
    foreach (livelock_bursts[address]) begin
      phase = (address >= tile_base[slot][1] && address - tile_base[slot][1] < 40'(512 * bricks)) ? 1 : 0;
      offset = address - tile_base[slot][phase];
      brick = int'(offset >> 9);
      $display("LIVELOCK phase %0d brick %0d (x %0d, y %0d, z %0d) fetched %0d times",
               phase, brick, brick & ((1 << ex) - 1), (brick >> ex) & ((1 << ey) - 1), brick >> (ex + ey),
               livelock_bursts[address]);
    end
    fail($sformatf("livelock: %0d bursts of %0d bricks and no output beat for %0d cycles", total,
                   livelock_bursts.size(), cycle - last_beat_cycle));
  endtask

  // Every sample of a tile at 0, 0, 0 reads the point given for each phase,
  // in 1/16 voxel.
  task automatic field_point(input int x0, input int y0, input int z0,
                             input int x1, input int y1, input int z1);
    int px, py, pz;
    for (int index = 0; index < 125; index++) begin
      px = index % 5;
      py = (index / 5) % 5;
      pz = index / 25;
      field[index] = make_point(x0 - 64 * px, y0 - 64 * py, z0 - 64 * pz,
                                x1 - 64 * px, y1 - 64 * py, z1 - 64 * pz);
    end
  endtask

  // a point inside a brick, away from its faces
  function automatic int brick_centre(input int brick);
    return 128 * brick + 56;
  endfunction

  // In the late phase the points at px = 1 move x by 20 voxels, so lane 0
  // reads x brick 3 at k = 1 and lane 3 reads x bricks 1 and 2 only. The
  // other phase is moved by 4.5 voxels, which puts lane 3 alone on x brick 1
  // at k = 0. Rows up to y = 10 stay in y brick 0.
  task automatic field_late(input int late_phase);
    int late_x, other_x;
    for (int index = 0; index < 125; index++) begin
      late_x = (index % 5 == 1) ? 320 : 0;
      other_x = 72;
      if (late_phase == 0) field[index] = make_point(late_x, -64, 0, other_x, -64, 0);
      else field[index] = make_point(other_x, -64, 0, late_x, -64, 0);
    end
  endtask

  // Lane 3 looks up in every cycle after its waiting sample hits, until its
  // collector credits run out, and the first beat of a fill of the late
  // phase then arrives with L7 held. The victim must leave out the slots of
  // the sample in L7, not those of the sample before it.
  //
  // After a core reset, sixteen tiles each install one brick of the late
  // phase, x brick 1 first, so that the round-robin pointer is back on it.
  // Lane 3's first sample of the last tile then misses x brick 1 of the
  // other phase alone, and lane 0 misses x brick 3 of the late phase a group
  // later. The output is held from 14 beats before the warm-up ends, and the
  // fill of x brick 3 starts 15 cycles after the last beat of x brick 1,
  // which is the cycle in which lane 3 runs out of credits, with a sample in
  // L7 that reads x brick 1 of the late phase alone. Both numbers follow
  // from the design's pipeline, and the bursts are checked to come in that
  // order.
  task automatic run_late_fill(input int late_phase);
    int order_x [16] = '{1, 2, 0, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0};
    int order_y [16] = '{0, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0};
    int order_z [16] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 2};
    logic [39:0] base [2];
    int first, warm, other_x;
    $display("[%0d] collision: a fill of phase %0d reaching lane 3 as its collector credits run out after a replayed sample",
             cycle, late_phase);
    pulse_core_reset(random_offset());
    wait_core_released();
    latency_min = 2;
    latency_max = 2;
    base[0] = random_base();
    base[1] = random_base();
    first = beats_total;
    send_volume(base[0], base[1], 2, 1, 2);
    send_weight(random_range(0, 255));

    // warm-up tiles, x bricks 0 and 2 of the other phase
    for (int tile = 0; tile < 16; tile++) begin
      other_x = (tile % 2 == 1) ? brick_centre(2) : brick_centre(0);
      if (late_phase == 0) begin
        field_point(brick_centre(order_x[tile]), brick_centre(order_y[tile]), brick_centre(order_z[tile]),
                    other_x, brick_centre(0), brick_centre(0));
      end else begin
        field_point(other_x, brick_centre(0), brick_centre(0),
                    brick_centre(order_x[tile]), brick_centre(order_y[tile]), brick_centre(order_z[tile]));
      end
      send_tile(0, 0, 0);
    end
    field_late(late_phase);
    send_tile(0, 0, 0);

    // hold the output and space the next two fills
    while (beats_total < first + 16 * 1024 - LATE_HOLD_BEATS) next_edge();
    warm = ar_total;
    out_ready_percent = 0;
    burst_gap = LATE_GAP;
    late_bursts.delete();
    late_watch = 1'b1;
    while (ar_total < warm + 2 || burst_address.size() > 0) next_edge();
    late_watch = 1'b0;
    wait_cycles(40);
    out_ready_percent = 100;
    burst_gap = 0;
    if (late_bursts.size() < 2 || late_bursts[0] != base[1 - late_phase] + 40'd512
        || late_bursts[1] != base[late_phase] + 40'(3 * 512)) begin
      fail($sformatf("bench: the held output did not start with x brick 1 of phase %0d and x brick 3 of phase %0d",
                     1 - late_phase, late_phase));
    end
    wait_idle(30000);
    check_status("late fill");
  endtask

  task automatic run_faces();
    int exponent [3];
    int origin [3];
    $display("[%0d] faces: every exponent on every axis, sources past the upper face", cycle);
    latency_min = 4;
    latency_max = 16;
    for (int rotation = 0; rotation < 6; rotation++) begin
      // take the last tile that starts inside the volume
      for (int axis = 0; axis < 3; axis++) begin
        exponent[axis] = (rotation + axis) % 6;
        origin[axis] = (8 << exponent[axis]) / 16 - 1;
        if (origin[axis] < 0) origin[axis] = 0;
      end
      send_volume(random_base(), random_base(), exponent[0], exponent[1], exponent[2]);
      send_weight(random_range(0, 255));
      field_biased(64, 96, 40);
      send_tile(origin[0], origin[1], origin[2]);
    end

    // Phase 0 starts in brick x = 4 and phase 1 in brick x = 3, so that the
    // first lookup of every lane misses two bricks whose coordinates share no
    // bits. Each tile starts cold, with another parity of the phase 1 corner.
    $display("[%0d] faces: phases in disjoint bricks on an 8x4x4 volume", cycle);
    for (int parity = 0; parity < 4; parity++) begin
      send_volume(random_base(), random_base(), 3, 2, 2);
      send_weight(random_range(0, 255));
      field_constant(511, 128, 128, 384, 96 + 16 * (parity & 1), 96 + 8 * (parity & 2));
      send_tile(0, 0, 0);
    end
    wait_idle(40000);
    check_status("faces");
  endtask

  task automatic run_reuse();
    logic [39:0] base0, base1;
    int warm_ar, first, last;
    $display("[%0d] reuse: a 4x2x2 brick volume fills every slot and stays cached", cycle);
    base0 = random_base();
    base1 = random_base();

    // Start every sample on a brick corner over slow memory, so that the
    // first lookups miss many bricks at once.
    latency_min = 150;
    latency_max = 150;
    outstanding_peak = 0;
    ar_cycles.delete();
    rlast_cycles.delete();
    send_volume(base0, base1, 2, 1, 1);
    send_weight(random_range(0, 255));
    field_constant(120, 120, 120, 120, 120, 120);
    send_tile(0, 0, 0);
    wait_idle(30000);
    $display("[%0d] reuse: %0d bursts, at most %0d outstanding", cycle, ar_total, outstanding_peak);
    if (outstanding_peak < REQUEST_CREDITS) begin
      fail($sformatf("only %0d bursts outstanding while the first samples missed 16 bricks", outstanding_peak));
    end

    // Each finished burst frees a place in the arbiter for a brick still missed.
    if (ar_cycles.size() < 2 * MAX_OUTSTANDING || rlast_cycles.size() < MAX_OUTSTANDING) begin
      fail($sformatf("bench: %0d bursts in the warm-up, expected at least 16", ar_cycles.size()));
    end else begin
      for (int index = 0; index < MAX_OUTSTANDING; index++) begin
        if (ar_cycles[MAX_OUTSTANDING + index] - rlast_cycles[index] > REFILL_BUDGET) begin
          fail($sformatf("burst %0d issued %0d cycles after burst %0d finished, budget %0d",
                         MAX_OUTSTANDING + index, ar_cycles[MAX_OUTSTANDING + index] - rlast_cycles[index],
                         index, REFILL_BUDGET));
        end
      end
      $display("[%0d] reuse: refill gaps %0d to %0d cycles", cycle,
               ar_cycles[MAX_OUTSTANDING] - rlast_cycles[0],
               ar_cycles[2 * MAX_OUTSTANDING - 1] - rlast_cycles[MAX_OUTSTANDING - 1]);
    end

    // fetch the remaining bricks, x = 2 and 3, with gaps between fill beats
    latency_min = 4;
    latency_max = 40;
    rvalid_percent = 50;
    send_tile(1, 0, 0);
    wait_idle(30000);
    $display("[%0d] reuse: %0d bursts after both warm-up tiles", cycle, ar_total);

    // Sixteen bricks a phase fill the slots in one round-robin sweep, so
    // nothing is evicted and no later tile fetches again.
    warm_ar = ar_total;
    rvalid_percent = 100;
    for (int tile = 0; tile < 4; tile++) begin
      send_weight(random_range(0, 255));
      field_random(255, 0);
      send_tile(tile & 1, tile >> 1, 0);
    end
    wait_idle(30000);
    if (ar_total != warm_ar) begin
      fail($sformatf("%0d bursts fetched bricks that every lane already holds", ar_total - warm_ar));
    end
    first = tile_first_cycle[tile_tail - 4];
    last = tile_last_cycle[tile_tail - 1];
    $display("[%0d] reuse: 4 tiles of hits took %0d cycles", cycle, last - first + 1);
    check_hit_window(first, last, 4);

    // Lanes 1 to 3 alone miss here, yet lane 0 installs their bricks too and
    // must hit them in the next tiles.
    $display("[%0d] reuse: lane 0 held on one brick while the other lanes roam", cycle);
    fetched.delete();
    latency_min = 4;
    latency_max = 40;
    rvalid_percent = 50;
    send_volume(random_base(), random_base(), 2, 2, 0);
    send_weight(random_range(0, 255));
    field_lane0_fixed(3, 3, 3, 4, 2, 5);
    send_tile(0, 0, 0);
    wait_idle(30000);
    $display("[%0d] reuse: %0d bricks fetched for the other lanes", cycle, fetched.size());
    refetch_check = 1'b1;
    latency_min = 12;
    latency_max = 12;
    rvalid_percent = 100;
    for (int tile = 0; tile < 2; tile++) begin
      field_random(255, 0);
      send_tile(tile, tile, 0);
    end
    wait_idle(30000);
    refetch_check = 1'b0;

    // an equal descriptor still invalidates
    warm_ar = ar_total;
    send_volume(base0, base1, 2, 1, 1);
    field_random(255, 0);
    send_tile(0, 0, 0);
    wait_idle(30000);
    if (ar_total == warm_ar) fail("an equal volume descriptor left the caches valid");
    check_status("reuse");
    run_pinned_slot();
  endtask

  // After a core reset, tiles on volumes of 8, 4 and 1 bricks install 13
  // bricks of each phase in slots 0 to 12. A volume change keeps the
  // round-robin pointer, so lane 0's own brick of each phase, fetched first
  // on the next volume, goes to slot 13. The other lanes roam over the 16
  // bricks of that volume, whose fills take the INVALID slots 14, 15 and 0
  // to 12 and evict nothing. The mask of a first beat then covers only an
  // INVALID slot, so lane 0 never misses its own bricks, and each is fetched
  // exactly once. Gaps between fill beats let lane 0 look up at first beats.
  task automatic run_pinned_slot();
    logic [39:0] base0, base1;
    $display("[%0d] reuse: lane 0 on its own bricks in slot 13 while the other lanes fill the rest", cycle);
    pulse_core_reset(random_offset());
    wait_core_released();
    latency_min = 0;
    latency_max = 3;
    rvalid_percent = 100;
    send_weight(random_range(0, 255));
    send_volume(random_base(), random_base(), 1, 1, 1);
    field_constant(0, 0, 0, 0, 0, 0);
    send_tile(0, 0, 0);
    send_volume(random_base(), random_base(), 1, 1, 0);
    send_tile(0, 0, 0);
    send_volume(random_base(), random_base(), 0, 0, 0);
    send_tile(0, 0, 0);
    wait_idle(30000);

    // count the bursts of lane 0's bricks, voxel (3, 3, 3) and (20, 12, 4)
    base0 = random_base();
    base1 = random_base();
    pinned_address[0] = base0;
    pinned_address[1] = base1 + 40'(512 * 6);
    pinned_bursts = 0;
    pinned_watch = 1'b1;
    rvalid_percent = 75;
    send_volume(base0, base1, 2, 2, 0);
    field_lane0_fixed(3, 3, 3, 20, 12, 4);
    send_tile(0, 0, 0);
    wait_idle(30000);
    pinned_watch = 1'b0;
    rvalid_percent = 100;
    $display("[%0d] reuse: %0d bursts of lane 0's two bricks", cycle, pinned_bursts);
    if (pinned_bursts != 2) fail($sformatf("%0d bursts of lane 0's two bricks, expected one each", pinned_bursts));
    check_status("pinned slot");
  endtask

  initial begin
    logic [63:0] mixed;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9375;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    mixed = mix64({32'd0, run_seed} ^ 64'h2545_f491_4f6c_dd1d);
    random_state = (mixed == 0) ? 64'h1 : mixed;
    memory_seed = run_seed * 32'd2654435761;
    $display("[0] test %s, seed %0d, clk period %0.4f ns", test_name, run_seed, clk_period);
    trace_event($sformatf("memory %0d %0d", memory_seed, memory_poison));

    initial_reset();
    $display("[%0d] reset released", cycle);

    if (test_name == "workload") run_workload();
    else if (test_name == "lane_miss") run_lane_miss();
    else if (test_name == "deadlock") run_deadlock();
    else if (test_name == "volume_change") run_volume_change();
    else if (test_name == "one_brick") run_one_brick();
    else if (test_name == "handshake") run_handshake();
    else if (test_name == "framing") run_framing();
    else if (test_name == "fill_error") run_fill_error();
    else if (test_name == "resets") run_resets();
    else if (test_name == "collision") run_collision();
    else if (test_name == "faces") run_faces();
    else if (test_name == "reuse") run_reuse();
    else if (test_name == "livelock") run_livelock();
    else fail($sformatf("unknown test %s", test_name));

    // a quiet tail must stay quiet
    wait_cycles(30);
    if (tile_head != tile_tail) fail("tiles left unfinished");
    finish_run("end of run");
  end

endmodule
