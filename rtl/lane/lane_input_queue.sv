// Input queue

module lane_input_queue
  import mcr_pkg::*;
#(
  parameter int WIDTH = 92
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             advance,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             taken,
  output logic             empty
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]             write_pointer;
  logic [DEPTH-1:0]             read_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_next;
  logic                         push;
  logic                         pull;
  logic [DEPTH-1:0][WIDTH-1:0]  selected;
  logic [WIDTH-1:0]             head;

  // bypass the queue when it is empty
  assign out_valid = in_valid | ~empty;
  assign out_data = empty ? in_data : head;
  assign taken = advance & out_valid;
  assign pull = advance & ~empty;
  assign push = in_valid & ~(empty & advance);

  // store entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign selected[i] = entry & {WIDTH{read_pointer[i]}};
  end

  // select the head with the one-hot read pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pull);

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pull) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

endmodule
