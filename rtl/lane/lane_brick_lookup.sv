// Brick lookup for one phase

module lane_brick_lookup
  import mcr_pkg::*;
(
  input  logic [2:0][7:0]                  base,
  input  logic [2:0][7:0]                  upper,
  input  logic [BRICK_SLOTS-1:0]           slot_valid,
  input  logic [BRICK_SLOTS-1:0][14:0]     slot_tag,
  input  logic [BRICK_SLOTS-1:0]           slot_claim,
  output logic [7:0][BANK_ADDR_BITS-1:0]   bank_address,
  output logic [7:0][2:0]                  bank_byte,
  output logic [7:0]                       bank_request,
  output logic [BRICK_SLOTS-1:0]           hit_slots,
  output logic                             all_hit
);

  logic [BRICK_SLOTS-1:0]      found_slots;
  logic [7:0]                  bank_found;

  logic [2:0][BRICK_SLOTS-1:0] lower_match;
  logic [2:0][BRICK_SLOTS-1:0] upper_match;
  logic [2:0]                  parity;
  logic [2:0]                  same_brick;
  logic [7:0][BRICK_SLOTS-1:0] bank_match;

  // compare each axis against every tag
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign parity[a] = base[a][0];
    assign same_brick[a] = base[a][7:3] == upper[a][7:3];

    for (genvar s = 0; s < BRICK_SLOTS; s++) begin : g_slot
      assign lower_match[a][s] = slot_tag[s][5 * a +: 5] == base[a][7:3];
      assign upper_match[a][s] = slot_tag[s][5 * a +: 5] == upper[a][7:3];
    end
  end

  // Bank j serves corner j ^ parity, so each bank picks the lower or upper
  // brick and coordinate per axis.
  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [2:0]             use_upper;
    logic [2:0][7:0]        coordinate;
    logic [BRICK_SLOTS-1:0] match;
    logic [SLOT_BITS-1:0]   slot;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign use_upper[a] = ((j >> a) % 2 == 1) ^ parity[a];
      assign coordinate[a] = use_upper[a] ? upper[a] : base[a];
    end

    assign match = slot_valid & (use_upper[0] ? upper_match[0] : lower_match[0]) & (use_upper[1] ? upper_match[1] : lower_match[1]) & (use_upper[2] ? upper_match[2] : lower_match[2]);
    assign bank_match[j] = match;
    assign bank_found[j] = |match;

    always_comb begin
      slot = '0;
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        slot = slot | (match[s] ? SLOT_BITS'(s) : '0);
      end
    end

    assign bank_address[j] = {slot, coordinate[2][2:1], coordinate[1][2]};
    assign bank_byte[j] = {coordinate[1][1], coordinate[0][2:1]};
    assign bank_request[j] = !(|(match & ~slot_claim)) && !(|(use_upper & same_brick));
  end

  // A slot claimed in this cycle counts as not VALID. It only removes hits,
  // so it is applied after the compare to keep it off the tag path.
  always_comb begin
    found_slots = '0;
    for (int j = 0; j < 8; j++) begin
      found_slots = found_slots | bank_match[j];
    end
  end

  assign hit_slots = found_slots & ~slot_claim;
  assign all_hit = (&bank_found) && !(|(found_slots & slot_claim));

endmodule
