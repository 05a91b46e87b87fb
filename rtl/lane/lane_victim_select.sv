// Round-robin victim choice

module lane_victim_select
  import mcr_pkg::*;
(
  input  logic [BRICK_SLOTS-1:0] candidate,
  input  logic [BRICK_SLOTS-1:0] from_pointer,
  output logic                   found,
  output logic [BRICK_SLOTS-1:0] victim
);

  logic [BRICK_SLOTS-1:0] after_pointer;
  logic [BRICK_SLOTS-1:0] first_after;
  logic [BRICK_SLOTS-1:0] first_any;

  assign after_pointer = candidate & from_pointer;

  // find the lowest set bit of both vectors with parallel OR trees
  for (genvar s = 0; s < BRICK_SLOTS; s++) begin : g_first
    if (s == 0) begin : g_lowest
      assign first_after[s] = after_pointer[s];
      assign first_any[s] = candidate[s];
    end else begin : g_above
      assign first_after[s] = after_pointer[s] && !(|after_pointer[s-1:0]);
      assign first_any[s] = candidate[s] && !(|candidate[s-1:0]);
    end
  end

  // take the first candidate at or after the pointer, else the first overall
  assign found = |candidate;
  assign victim = (|after_pointer) ? first_after : first_any;

endmodule
