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
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_spent;
  logic                   credit_left;

  // take the lowest waiting request, with parallel OR trees
  for (genvar i = 0; i < 16; i++) begin : g_first
    if (i == 0) begin : g_lowest
      assign first[i] = waiting[i];
    end else begin : g_above
      assign first[i] = waiting[i] && !(|waiting[i-1:0]);
    end
  end

  assign seen = |waiting;
  assign phase = |first[15:8];

  always_comb begin
    chosen = '0;
    for (int i = 0; i < 16; i++) begin
      chosen = chosen | (brick[i] & {15{first[i]}});
    end
  end

  // The credit flag is registered, and both outcomes of the send are summed
  // ahead, to keep the count off the send path.
  assign send = seen && credit_left;
  assign credits_kept = credits + CREDIT_BITS'(credit_return);
  assign credits_spent = credits_kept - CREDIT_BITS'(1);
  assign credits_next = send ? credits_spent : credits_kept;

  // A new lookup replaces the list, since it names every brick still missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      credits <= CREDIT_BITS'(REQUEST_CREDITS);
      credit_left <= 1'b1;
      request_valid <= 1'b0;
    end else begin
      if (load) begin
        waiting <= vector;
      end else if (send) begin
        waiting <= waiting & ~first;
      end
      credits <= credits_next;
      credit_left <= send ? credits_spent != '0 : credits_kept != '0;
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
