// Adder tree

module lane_adder_tree #(
  parameter int WIDTH = 16,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum
);

  logic [1:0][WIDTH-1:0] rows;

  // compress to two rows, then add them
  lane_carry_save_tree #(
    .WIDTH (WIDTH),
    .COUNT (COUNT)
  ) u_tree (
    .operand (operand),
    .rows    (rows)
  );

  assign sum = rows[0] + rows[1];

endmodule
