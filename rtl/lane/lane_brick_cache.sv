// Brick cache

module lane_brick_cache
  import mcr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // sample from the source coordinate stage
  input  logic                                  source_valid,
  input  logic [1:0][2:0][7:0]                  source_base,
  input  logic [1:0][2:0][7:0]                  source_upper,
  input  logic [1:0][2:0][3:0]                  source_fraction,
  input  logic [7:0]                            source_weight,
  input  logic                                  advance_source,
  input  logic                                  advance_lookup,
  output logic                                  stage_busy,

  // fill beat and invalidate from the port registers
  input  logic                                  fill_valid,
  input  logic                                  fill_first,
  input  logic [255:0]                          fill_data,
  input  logic [3:0]                            fill_beat,
  input  logic                                  fill_phase,
  input  logic [14:0]                           fill_brick,
  input  logic                                  fill_last,
  input  logic                                  invalidate,

  // installed beat, written one cycle later
  output logic                                  write_valid,
  output logic                                  write_phase,
  output logic [SLOT_BITS-1:0]                  write_slot,
  output logic [3:0]                            write_beat,
  output logic [255:0]                          write_data,

  // L7 register, read by the banks in L8
  output logic                                  read_valid,
  output logic [1:0][7:0][BANK_ADDR_BITS-1:0]   read_address,
  output logic [1:0][7:0][2:0]                  read_byte,
  output logic [1:0][2:0]                       read_parity,
  output logic [1:0][2:0][3:0]                  read_fraction,
  output logic [7:0]                            read_weight,

  // oldest waiting sample and its brick requests
  output logic                                  replay_wait,
  output logic                                  request_load,
  output logic [1:0][7:0]                       request_vector,
  output logic [1:0][7:0][14:0]                 request_brick
);

  localparam int SLOTS = BRICK_SLOTS;
  localparam int SELECT_COPIES = 8;

  // slot states and tags
  logic [1:0][SLOTS-1:0]        slot_valid;
  logic [1:0][SLOTS-1:0]        slot_pending;
  logic [1:0][SLOTS-1:0][14:0]  slot_tag;
  logic [1:0][SLOTS-1:0]        from_pointer;

  // fill in progress
  logic                         fill_installing;
  logic [SLOT_BITS-1:0]         fill_slot;
  logic [SLOTS-1:0]             fill_slots;
  logic [SLOTS-1:0]             install_slots;
  logic [SLOTS-1:0]             write_slots;
  logic [1:0]                   write_complete;
  logic                         fill_finished;
  logic                         write_clk;

  // install decision, worked out for both phases in parallel
  logic                         first_beat;
  logic [1:0]                   held;
  logic [1:0][SLOTS-1:0]        lookup_valid;
  logic [1:0]                   victim_found;
  logic [1:0][SLOTS-1:0]        victim;
  logic [1:0][SLOT_BITS-1:0]    victim_index;
  logic [1:0]                   needed;
  logic [1:0]                   claim_phase;
  logic                         claim;
  logic [1:0][SLOTS-1:0]        claim_slots;
  logic [1:0][SLOTS-1:0]        complete_slots;
  logic                         install;
  logic [SLOT_BITS-1:0]         install_slot;
  logic [1:0][SLOTS-1:0]        new_pins;

  // victim choice for the next cycle
  logic [1:0][SLOTS-1:0]        pending_hold;
  logic [1:0][SLOTS-1:0]        hit_pins;
  logic [1:0][SLOTS-1:0]        pointer_next;
  logic [1:0]                   victim_found_next;
  logic [1:0][SLOTS-1:0]        victim_next;
  logic [1:0]                   pointer_update;
  logic [1:0][SLOTS-1:0]        past_victim;
  logic [1:0][SLOTS-1:0]        next_pointer;

  // replay entry, the oldest waiting sample
  logic                         replay_valid;
  logic [SELECT_COPIES-1:0]     replay_select;
  logic                         replay_retry;
  logic                         replay_clk;
  logic                         replay_pins_clk;
  logic [1:0][2:0][7:0]         replay_base;
  logic [1:0][2:0][7:0]         replay_upper;
  logic [1:0][2:0][3:0]         replay_fraction;
  logic [7:0]                   replay_weight;
  logic [1:0][SLOTS-1:0]        replay_hit_slots;
  logic [1:0][SLOTS-1:0]        replay_fill_pins;

  // L6 register
  logic                         stage_clk;
  logic                         stage_valid;
  logic [1:0][2:0][7:0]         stage_base;
  logic [1:0][2:0][7:0]         stage_upper;
  logic [1:0][2:0][3:0]         stage_fraction;
  logic [7:0]                   stage_weight;

  // lookup
  logic [1:0][7:0][SLOTS-1:0]   target_match;
  logic [1:0][SLOTS-1:0]        target_union;
  logic                         lookup_active;
  logic [1:0][2:0][7:0]         target_base;
  logic [1:0][2:0][7:0]         target_upper;
  logic [1:0][2:0][3:0]         target_fraction;
  logic [7:0]                   target_weight;
  logic [1:0][2:0]              target_parity;
  logic [1:0][7:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [1:0][7:0][2:0]         bank_byte;
  logic [1:0][7:0]              bank_request;
  logic [1:0][SLOTS-1:0]        hit_slots;
  logic [1:0][SLOTS-1:0]        found_slots;
  logic [1:0]                   phase_hit;
  logic                         lookup_hit;

  // L7 register
  logic                         read_clk;
  logic [1:0][SLOTS-1:0]        read_hit_slots;

  // L6 register, held with L5 and the queue
  clock_gate u_gate_l6 (
    .clk         (clk),
    .enable      (advance_source),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_base <= source_base;
    stage_upper <= source_upper;
    stage_fraction <= source_fraction;
    stage_weight <= source_weight;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance_source) begin
      stage_valid <= source_valid;
    end
  end

  assign stage_busy = stage_valid;

  // look up the oldest waiting sample while one exists, else the sample in L6
  for (genvar p = 0; p < 2; p++) begin : g_target
    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign target_base[p][a] = replay_select[3 * p + a] ? replay_base[p][a] : stage_base[p][a];
      assign target_upper[p][a] = replay_select[3 * p + a] ? replay_upper[p][a] : stage_upper[p][a];
      assign target_fraction[p][a] = replay_select[3 * p + a] ? replay_fraction[p][a] : stage_fraction[p][a];
    end

    // compare the target's bricks with every tag in the lookup cycle
    lane_brick_match u_match (
      .base       (target_base[p]),
      .upper      (target_upper[p]),
      .slot_tag   (slot_tag[p]),
      .tag_match  (target_match[p]),
      .slot_match (target_union[p])
    );

    // VALID slots that hold a brick of the target, for the victim choice
    assign found_slots[p] = slot_valid[p] & target_union[p];
  end

  assign target_weight = replay_valid ? replay_weight : stage_weight;
  assign lookup_active = advance_lookup & (replay_valid ? replay_retry : stage_valid);

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign target_parity[p][a] = target_base[p][a][0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_lookup
    lane_brick_lookup u_lookup (
      .base         (target_base[p]),
      .upper        (target_upper[p]),
      .tag_match    (target_match[p]),
      .slot_valid   (lookup_valid[p]),
      .bank_address (bank_address[p]),
      .bank_byte    (bank_byte[p]),
      .bank_request (bank_request[p]),
      .hit_slots    (hit_slots[p]),
      .all_hit      (phase_hit[p])
    );
  end

  assign lookup_hit = &phase_hit;

  assign first_beat = fill_first;

  // Decide the install for each phase, then pick the fill's phase at the end
  // to keep the phase select off the tag compare.
  for (genvar p = 0; p < 2; p++) begin : g_install
    logic [SLOTS-1:0] held_slots;
    logic [2:0]       needed_axis;

    // check whether the brick is already VALID or PENDING
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign held_slots[s] = (slot_valid[p][s] || slot_pending[p][s]) && slot_tag[p][s] == fill_brick;
    end

    assign held[p] = |held_slots;

    // claim the victim at the first beat; a fill with no victim is skipped
    assign claim_phase[p] = first_beat && fill_phase == 1'(p) && !held[p] && victim_found[p];
    assign claim_slots[p] = claim_phase[p] ? victim[p] : '0;

    // At a first beat of this phase the lookup treats the victim as not
    // VALID, whether the fill is installed or not. The mask then comes from
    // registers alone and is ready before the tag compare ends; a sample
    // that hits a victim which is not claimed only replays.
    assign lookup_valid[p] = slot_valid[p] & ~((first_beat && fill_phase == 1'(p) && victim_found[p]) ? victim[p] : '0);

    // pin the victim when the oldest waiting sample needs this brick
    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign needed_axis[a] = fill_brick[5 * a +: 5] == target_base[p][a][7:3] || fill_brick[5 * a +: 5] == target_upper[p][a][7:3];
    end

    assign needed[p] = &needed_axis;
    assign new_pins[p] = needed[p] ? claim_slots[p] : '0;

    assign complete_slots[p] = write_complete[p] ? write_slots : '0;
  end

  assign claim = |claim_phase;
  assign install = first_beat ? claim : fill_valid & fill_installing;
  assign install_slot = first_beat ? victim_index[fill_phase] : fill_slot;
  assign install_slots = first_beat ? victim[fill_phase] : fill_slots;

  // Move the round-robin pointer past the victim one cycle after the claim.
  // Claims are at least a fill of sixteen beats apart, so this is never late.
  for (genvar p = 0; p < 2; p++) begin : g_pointer
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (s == 0) begin : g_first
        assign past_victim[p][s] = victim[p][SLOTS-1];
      end else begin : g_other
        assign past_victim[p][s] = (|victim[p][s-1:0]) || victim[p][SLOTS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (claim_phase[p]) begin
        next_pointer[p] <= past_victim[p];
      end
    end
  end

  // Only the sample in L8 and the oldest waiting sample pin slots. A younger
  // replay entry waits in the L6 register and pins nothing.
  //
  // The victim (the next slot in round-robin order that is neither PENDING
  // nor pinned) is chosen a cycle ahead from the next slot states and
  // registered. It is used only at a first beat, and first beats are a fill
  // apart, so the next states leave out any claim of this cycle. Both
  // outcomes of the lookup enable are chosen, and the enable picks one last.
  for (genvar p = 0; p < 2; p++) begin : g_candidate
    logic             waiting;
    logic             lookup_now;
    logic [SLOTS-1:0] lookup_pins;
    logic [SLOTS-1:0] hold_pins;
    logic [SLOTS-1:0] lookup_candidate;
    logic [SLOTS-1:0] hold_candidate;
    logic             lookup_found;
    logic             hold_found;
    logic [SLOTS-1:0] lookup_victim;
    logic [SLOTS-1:0] hold_victim;

    assign waiting = replay_select[6 + p];
    assign lookup_now = advance_lookup & (waiting ? replay_retry : stage_valid);
    assign pending_hold[p] = invalidate ? '0 : slot_pending[p] & ~complete_slots[p];
    assign hit_pins[p] = (read_valid ? read_hit_slots[p] : '0) | (waiting ? replay_hit_slots[p] : '0);

    // A lookup hands its hit slots to L8 or to the replay entry. The fill pins
    // of a sample that hits are dropped, but keeping them here is harmless,
    // since such a sample has no fill pin on a PENDING slot.
    assign lookup_pins = found_slots[p] | (waiting ? replay_fill_pins[p] & slot_pending[p] : '0);

    // A waiting sample also pins every VALID slot that holds one of its
    // bricks, not only the slots of its last hits. A retry that meets a first
    // beat misses the masked victim, and without this pin that slot would be
    // chosen again at the next first beat, so the retry could miss it forever.
    assign hold_pins = (advance_lookup ? (waiting ? replay_hit_slots[p] : '0) : hit_pins[p])
                     | (waiting ? replay_fill_pins[p] | found_slots[p] : '0);

    assign lookup_candidate = ~pending_hold[p] & ~lookup_pins;
    assign hold_candidate = ~pending_hold[p] & ~hold_pins;
    assign pointer_next[p] = pointer_update[p] ? next_pointer[p] : from_pointer[p];

    lane_victim_select u_lookup_victim (
      .candidate    (lookup_candidate),
      .from_pointer (pointer_next[p]),
      .found        (lookup_found),
      .victim       (lookup_victim)
    );

    lane_victim_select u_hold_victim (
      .candidate    (hold_candidate),
      .from_pointer (pointer_next[p]),
      .found        (hold_found),
      .victim       (hold_victim)
    );

    assign victim_found_next[p] = lookup_now ? lookup_found : hold_found;
    assign victim_next[p] = lookup_now ? lookup_victim : hold_victim;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_found <= '0;
    end else begin
      victim_found <= victim_found_next;
    end
    victim <= victim_next;
  end

  for (genvar p = 0; p < 2; p++) begin : g_victim_index
    always_comb begin
      victim_index[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        victim_index[p] = victim_index[p] | (victim[p][s] ? SLOT_BITS'(s) : '0);
      end
    end
  end

  // update slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_pending <= '0;
      from_pointer <= '1;
      pointer_update <= '0;
      fill_installing <= 1'b0;
      fill_slot <= '0;
      fill_slots <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (invalidate) begin
          slot_valid[p] <= '0;
          slot_pending[p] <= '0;
        end else begin
          slot_valid[p] <= (slot_valid[p] & ~claim_slots[p]) | complete_slots[p];
          slot_pending[p] <= (slot_pending[p] | claim_slots[p]) & ~complete_slots[p];
        end
        if (pointer_update[p]) begin
          from_pointer[p] <= next_pointer[p];
        end
      end
      pointer_update <= claim_phase;
      if (first_beat) begin
        fill_installing <= claim;
        fill_slot <= victim_index[fill_phase];
        fill_slots <= victim[fill_phase];
      end
    end
  end

  // write the tag of a claimed slot
  for (genvar p = 0; p < 2; p++) begin : g_phase_tag
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_tag
      logic        tag_clk;
      logic [14:0] tag;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (claim_slots[p][s]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= fill_brick;
      end

      assign slot_tag[p][s] = tag;
    end
  end

  // register the installed beat for the bank write
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_phase <= fill_phase;
    write_slot <= install_slot;
    write_slots <= install_slots;
    write_beat <= fill_beat;
    write_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_complete <= '0;
      fill_finished <= 1'b0;
    end else begin
      write_valid <= install;
      write_complete <= {install && fill_last && fill_phase, install && fill_last && !fill_phase};
      fill_finished <= fill_valid & fill_last;
    end
  end

  // capture the sample from L6 while no sample waits
  clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (advance_lookup & ~replay_valid),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_base <= stage_base;
    replay_upper <= stage_upper;
    replay_fraction <= stage_fraction;
    replay_weight <= stage_weight;
  end

  clock_gate u_gate_replay_pins (
    .clk         (clk),
    .enable      (lookup_active),
    .test_enable (scan_en),
    .gated_clk   (replay_pins_clk)
  );

  always_ff @(posedge replay_pins_clk) begin
    replay_hit_slots <= hit_slots;
  end

  // A missed sample waits here and is looked up again after the last beat of
  // every fill, whether this lane installed, held or skipped it. A fill pin is
  // kept through a lookup that finds the slot still PENDING, so that it lasts
  // until the lookup that follows the fill's last beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      replay_retry <= 1'b0;
      replay_fill_pins <= '0;
    end else begin
      if (lookup_active) begin
        replay_valid <= ~lookup_hit;
        replay_retry <= fill_finished;
      end else begin
        replay_retry <= replay_retry | fill_finished;
      end
      if (lookup_active && replay_valid) begin
        replay_fill_pins <= new_pins | (replay_fill_pins & slot_pending);
      end else if (lookup_active) begin
        replay_fill_pins <= new_pins;
      end else if (replay_valid) begin
        replay_fill_pins <= new_pins | replay_fill_pins;
      end else begin
        replay_fill_pins <= '0;
      end
    end
  end

  // Copies of the replay flag drive the wide selects: one per phase and axis
  // for the target coordinates (0 to 5), then one per phase for the victim
  // choice (6 and 7). They are kept apart in synthesis, which would merge
  // equal flops.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        replay_select[c] <= 1'b0;
      end else if (lookup_active) begin
        replay_select[c] <= ~lookup_hit;
      end
    end
  end

  assign replay_wait = replay_valid;

  // send the bricks that a lookup missed
  assign request_load = lookup_active;
  assign request_vector = bank_request;

  for (genvar p = 0; p < 2; p++) begin : g_request
    for (genvar j = 0; j < 8; j++) begin : g_bank
      for (genvar a = 0; a < 3; a++) begin : g_axis
        assign request_brick[p][j][5 * a +: 5] = (((j >> a) % 2 == 1) ^ replay_base[p][a][0]) ? replay_upper[p][a][7:3] : replay_base[p][a][7:3];
      end
    end
  end

  // L7 register
  clock_gate u_gate_l7 (
    .clk         (clk),
    .enable      (advance_lookup),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= bank_address;
    read_byte <= bank_byte;
    read_parity <= target_parity;
    read_fraction <= target_fraction;
    read_weight <= target_weight;
    read_hit_slots <= hit_slots;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (advance_lookup) begin
      read_valid <= lookup_active & lookup_hit;
    end
  end

endmodule
