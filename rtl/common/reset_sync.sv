// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic async_reset_n,
  output logic sync_reset
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign async_reset_n = release_stage[1];

  // The asynchronous output is synchronized again so that the core reset
  // asserts on a clock edge as well as releasing on one.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], ~release_stage[1]};
  end

  assign sync_reset = assert_stage[1];

endmodule
