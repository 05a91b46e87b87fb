// Brick tag match for one phase

module lane_brick_match
  import mcr_pkg::*;
(
  input  logic [2:0][7:0]                  base,
  input  logic [2:0][7:0]                  upper,
  input  logic [BRICK_SLOTS-1:0][14:0]     slot_tag,
  output logic [7:0][BRICK_SLOTS-1:0]      tag_match,
  output logic [BRICK_SLOTS-1:0]           slot_match
);

  logic [2:0][BRICK_SLOTS-1:0] lower_match;
  logic [2:0][BRICK_SLOTS-1:0] upper_match;

  // compare each axis against every tag
  for (genvar a = 0; a < 3; a++) begin : g_axis
    for (genvar s = 0; s < BRICK_SLOTS; s++) begin : g_slot
      assign lower_match[a][s] = slot_tag[s][5 * a +: 5] == base[a][7:3];
      assign upper_match[a][s] = slot_tag[s][5 * a +: 5] == upper[a][7:3];
    end
  end

  // Bank j serves corner j ^ parity, so each bank picks the lower or upper
  // brick per axis.
  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [2:0] use_upper;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign use_upper[a] = ((j >> a) % 2 == 1) ^ base[a][0];
    end

    assign tag_match[j] = (use_upper[0] ? upper_match[0] : lower_match[0]) & (use_upper[1] ? upper_match[1] : lower_match[1]) & (use_upper[2] ? upper_match[2] : lower_match[2]);
  end

  // slots that hold any corner's brick
  always_comb begin
    slot_match = '0;
    for (int j = 0; j < 8; j++) begin
      slot_match = slot_match | tag_match[j];
    end
  end

endmodule
