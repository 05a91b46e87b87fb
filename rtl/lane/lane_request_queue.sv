// Request queue

module lane_request_queue
  import mcr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [1:0][7:0]          vector,
  input  logic [15:0][14:0]        brick,
  input  logic                     credit_return,
  output logic                     request_valid,
  output logic                     request_phase,
  output logic [14:0]              request_brick
);

  localparam int CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);

  logic                   request_clk;
  logic [15:0]            waiting;
  logic [15:0]            first;
  logic                   seen;
  logic                   send;
  logic                   phase;
  logic [14:0]            chosen;
  logic [CREDIT_BITS-1:0] credits;

  // take the lowest waiting request
  always_comb begin
    seen = 1'b0;
    phase = 1'b0;
    chosen = '0;
    for (int i = 0; i < 16; i++) begin
      first[i] = waiting[i] & !seen;
      seen = seen | waiting[i];
      phase = phase | (first[i] & (i >= 8));
      chosen = chosen | (brick[i] & {15{first[i]}});
    end
    send = seen && credits != '0;
  end

  // A new lookup replaces the list, since it names every brick still missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      credits <= CREDIT_BITS'(REQUEST_CREDITS);
      request_valid <= 1'b0;
    end else begin
      if (load) begin
        waiting <= vector;
      end else if (send) begin
        waiting <= waiting & ~first;
      end
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
      request_valid <= send;
    end
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // request registers, at the port
  always_ff @(posedge request_clk) begin
    request_phase <= phase;
    request_brick <= chosen;
  end

endmodule
