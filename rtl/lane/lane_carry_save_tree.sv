// Carry-save tree

module lane_carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [1:0][WIDTH-1:0]       rows
);

  // operands left after each level of 3:2 compressors
  function automatic int left_after(int levels);
    int count;
    count = COUNT;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][COUNT-1:0][WIDTH-1:0] row;

  assign row[0] = operand;

  // compress three rows into a sum row and a shifted carry row
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = left_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = left_after(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = row[l][3 * g];
      assign b = row[l][3 * g + 1];
      assign c = row[l][3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign row[l + 1][2 * g] = a ^ b ^ c;
      assign row[l + 1][2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < IN % 3; r++) begin : g_pass
      assign row[l + 1][2 * GROUPS + r] = row[l][3 * GROUPS + r];
    end

    for (genvar u = OUT; u < COUNT; u++) begin : g_unused
      assign row[l + 1][u] = '0;
    end
  end

  // hand on the last two rows
  if (COUNT == 1) begin : g_single
    assign rows[0] = row[LEVELS][0];
    assign rows[1] = '0;
  end else begin : g_pair
    assign rows[0] = row[LEVELS][0];
    assign rows[1] = row[LEVELS][1];
  end

endmodule
