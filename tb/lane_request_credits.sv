// Lane request credit check

module lane_request_credit_check
  import mcr_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic req_valid,
  input logic req_credit
);

  int credit_limit;
  int credits_less = 0;
  int credits_held;
  int requests = 0;
  int limit_reached = 0;

  // The count can be set wrong on purpose, to see the check fail.
  initial begin
    void'($value$plusargs("request_credits_less=%d", credits_less));
    credit_limit = REQUEST_CREDITS - credits_less;
    credits_held = credit_limit;
  end

  // A return counts from the cycle after it reaches the port, which is
  // earlier than the lane itself can use it.
  always @(posedge clk) begin
    if (rst) begin
      credits_held = credit_limit;
    end else begin
      if (req_valid === 1'b1) begin
        if (credits_held <= 0) begin
          $error("request sent with no request credit left (%0d sent since reset)", requests);
        end
        credits_held--;
        requests++;
        if (credits_held == 0) limit_reached++;
      end
      if (req_credit === 1'b1) begin
        credits_held++;
        if (credits_held > credit_limit) begin
          $error("request credit returned with no request outstanding");
        end
      end
    end
  end

  final begin
    $display("CREDITS %m: %0d requests, all %0d credits spent %0d times", requests, credit_limit, limit_reached);
  end

endmodule

bind mcr_lane lane_request_credit_check u_request_credit_check (
  .clk        (clk),
  .rst        (rst),
  .req_valid  (req_valid),
  .req_credit (req_credit)
);
