// Brick cache

module lane_brick_cache
  import mcr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // sample in L5 from the source coordinate stage
  input  logic                                  source_valid,
  input  logic [1:0][2:0][7:0]                  source_base,
  input  logic [1:0][2:0][7:0]                  source_upper,
  input  logic [1:0][2:0][3:0]                  source_fraction,
  input  logic [7:0]                            source_weight,
  input  logic                                  advance_lookup,

  // fill beat and invalidate from the port registers
  input  logic                                  fill_valid,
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

  // L5 register, read by the banks in L6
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

  // slot states and tags
  logic [1:0][SLOTS-1:0]        slot_valid;
  logic [1:0][SLOTS-1:0]        slot_pending;
  logic [1:0][SLOTS-1:0][14:0]  slot_tag;
  logic [1:0][SLOTS-1:0]        from_pointer;

  // fill in progress
  logic                         fill_installing;
  logic [SLOT_BITS-1:0]         fill_slot;
  logic                         write_last;
  logic                         fill_finished;
  logic                         write_clk;

  // install decision, worked out for both phases in parallel
  logic                         first_beat;
  logic [1:0]                   held;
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
  logic [1:0]                   pointer_update;
  logic [1:0][SLOTS-1:0]        last_victim;
  logic [1:0][SLOTS-1:0]        next_pointer;

  // replay entry, the oldest waiting sample
  logic                         replay_valid;
  logic                         replay_retry;
  logic                         replay_clk;
  logic                         replay_pins_clk;
  logic [1:0][2:0][7:0]         replay_base;
  logic [1:0][2:0][7:0]         replay_upper;
  logic [1:0][2:0][3:0]         replay_fraction;
  logic [7:0]                   replay_weight;
  logic [1:0][SLOTS-1:0]        replay_hit_slots;
  logic [1:0][SLOTS-1:0]        replay_fill_pins;

  // lookup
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
  logic [1:0]                   phase_hit;
  logic                         lookup_hit;

  // L5 register
  logic                         read_clk;
  logic [1:0][SLOTS-1:0]        read_hit_slots;

  // look up the oldest waiting sample while one exists, else the sample from L4
  assign target_base = replay_valid ? replay_base : source_base;
  assign target_upper = replay_valid ? replay_upper : source_upper;
  assign target_fraction = replay_valid ? replay_fraction : source_fraction;
  assign target_weight = replay_valid ? replay_weight : source_weight;
  assign lookup_active = advance_lookup & (replay_valid ? replay_retry : source_valid);

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign target_parity[p][a] = target_base[p][a][0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_lookup
    lane_brick_lookup u_lookup (
      .base         (target_base[p]),
      .upper        (target_upper[p]),
      .slot_valid   (slot_valid[p]),
      .slot_tag     (slot_tag[p]),
      .slot_claim   (claim_slots[p]),
      .bank_address (bank_address[p]),
      .bank_byte    (bank_byte[p]),
      .bank_request (bank_request[p]),
      .hit_slots    (hit_slots[p]),
      .all_hit      (phase_hit[p])
    );
  end

  assign lookup_hit = &phase_hit;

  assign first_beat = fill_valid && fill_beat == 4'd0;

  // Decide the install for each phase, then pick the fill's phase at the end
  // to keep the phase select off the tag compare.
  for (genvar p = 0; p < 2; p++) begin : g_install
    logic [SLOTS-1:0] held_slots;
    logic [SLOTS-1:0] pinned;
    logic [SLOTS-1:0] candidate;
    logic [2:0]       needed_axis;

    // check whether the brick is already VALID or PENDING
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign held_slots[s] = (slot_valid[p][s] || slot_pending[p][s]) && slot_tag[p][s] == fill_brick;
    end

    assign held[p] = |held_slots;

    // Only the sample in L6 and the oldest waiting sample pin slots. A
    // younger replay entry waits in the L4 register and pins nothing.
    assign pinned = (read_valid ? read_hit_slots[p] : '0) | (replay_valid ? replay_hit_slots[p] | replay_fill_pins[p] : '0);
    assign candidate = ~slot_pending[p] & ~pinned;

    lane_victim_select u_victim (
      .candidate    (candidate),
      .from_pointer (from_pointer[p]),
      .found        (victim_found[p]),
      .victim       (victim[p]),
      .victim_index (victim_index[p])
    );

    // claim the victim at the first beat; a fill with no victim is skipped
    assign claim_phase[p] = first_beat && fill_phase == 1'(p) && !held[p] && victim_found[p];
    assign claim_slots[p] = claim_phase[p] ? victim[p] : '0;

    // pin the victim when the oldest waiting sample needs this brick
    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign needed_axis[a] = fill_brick[5 * a +: 5] == target_base[p][a][7:3] || fill_brick[5 * a +: 5] == target_upper[p][a][7:3];
    end

    assign needed[p] = &needed_axis;
    assign new_pins[p] = needed[p] ? claim_slots[p] : '0;

    for (genvar s = 0; s < SLOTS; s++) begin : g_complete
      assign complete_slots[p][s] = write_valid && write_last && write_phase == 1'(p) && write_slot == SLOT_BITS'(s);
    end
  end

  assign claim = |claim_phase;
  assign install = first_beat ? claim : fill_valid & fill_installing;
  assign install_slot = first_beat ? victim_index[fill_phase] : fill_slot;

  // Move the round-robin pointer past the victim one cycle after the claim.
  // Claims are at least a fill of sixteen beats apart, so this is never late.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (claim_phase[p]) begin
        last_victim[p] <= victim[p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pointer
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (s == 0) begin : g_first
        assign next_pointer[p][s] = last_victim[p][SLOTS-1];
      end else begin : g_other
        assign next_pointer[p][s] = (|last_victim[p][s-1:0]) || last_victim[p][SLOTS-1];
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
    write_beat <= fill_beat;
    write_data <= fill_data;
    write_last <= fill_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      fill_finished <= 1'b0;
    end else begin
      write_valid <= install;
      fill_finished <= fill_valid & fill_last;
    end
  end

  // capture the sample from L4 while no sample waits
  clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (advance_lookup & ~replay_valid),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_base <= source_base;
    replay_upper <= source_upper;
    replay_fraction <= source_fraction;
    replay_weight <= source_weight;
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

  // L5 register
  clock_gate u_gate_l5 (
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
