// Brick lookup for one phase

module lane_brick_lookup
  import mcr_pkg::*;
(
  input  logic [2:0][7:0]                  base,
  input  logic [2:0][7:0]                  upper,
  input  logic [7:0][BRICK_SLOTS-1:0]      tag_match,
  input  logic [BRICK_SLOTS-1:0]           slot_valid,
  output logic [7:0][BANK_ADDR_BITS-1:0]   bank_address,
  output logic [7:0][2:0]                  bank_byte,
  output logic [7:0]                       bank_request,
  output logic [BRICK_SLOTS-1:0]           hit_slots,
  output logic                             all_hit
);

  logic [BRICK_SLOTS-1:0]      found_slots;
  logic [7:0]                  bank_found;
  logic [2:0]                  parity;
  logic [2:0]                  same_brick;
  logic [7:0][BRICK_SLOTS-1:0] bank_match;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign parity[a] = base[a][0];
    assign same_brick[a] = base[a][7:3] == upper[a][7:3];
  end

  // The VALID bits come without the slot claimed in this cycle.
  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [2:0]             use_upper;
    logic [2:0][7:0]        coordinate;
    logic [BRICK_SLOTS-1:0] match;
    logic [SLOT_BITS-1:0]   slot;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign use_upper[a] = ((j >> a) % 2 == 1) ^ parity[a];
      assign coordinate[a] = use_upper[a] ? upper[a] : base[a];
    end

    assign match = slot_valid & tag_match[j];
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
    assign bank_request[j] = !bank_found[j] && !(|(use_upper & same_brick));
  end

  always_comb begin
    found_slots = '0;
    for (int j = 0; j < 8; j++) begin
      found_slots = found_slots | bank_match[j];
    end
  end

  assign hit_slots = found_slots;
  assign all_hit = &bank_found;

endmodule
