// Sample collector

module collector
  import mcr_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      smp_valid,
  input  logic [3:0][7:0] smp_data,
  output logic [3:0]      smp_credit,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [31:0]     out_data,
  output logic            out_last
);

  localparam int POINTER_BITS = $clog2(COLLECTOR_DEPTH);

  logic [3:0]                            in_valid;
  logic [3:0][7:0]                       in_data;
  logic [3:0][POINTER_BITS-1:0]          write_pointer;
  logic [3:0][POINTER_BITS:0]            fifo_count;
  logic [3:0]                            fifo_busy;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [9:0]                            beat;
  logic                                  pop;

  // register samples off the long wires
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  // pop all four FIFOs together
  assign out_valid = &fifo_busy;
  assign pop = out_valid & out_ready;
  assign out_last = &beat;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    logic [7:0] fifo_data [COLLECTOR_DEPTH];

    assign fifo_busy[lane] = fifo_count[lane] != '0;
    assign out_data[8*lane+:8] = fifo_data[read_pointer];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[lane] <= '0;
        fifo_count[lane] <= '0;
      end else begin
        if (in_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        fifo_count[lane] <= fifo_count[lane] + {{POINTER_BITS{1'b0}}, in_valid[lane]} - {{POINTER_BITS{1'b0}}, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[lane]) begin
        fifo_data[write_pointer[lane]] <= in_data[lane];
      end
    end
  end

  // advance the read side and return credits
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      beat <= 10'd0;
      smp_credit <= 4'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        beat <= beat + 10'd1;
      end
      smp_credit <= {4{pop}};
    end
  end

endmodule
