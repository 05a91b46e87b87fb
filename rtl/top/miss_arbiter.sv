// Brick miss arbiter

module miss_arbiter
  import mcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_phase,
  input  logic [3:0][14:0] req_brick,
  output logic [3:0]       req_credit,
  output logic             ar_valid,
  output logic             ar_phase,
  output logic [14:0]      ar_brick,
  input  logic             ar_take,
  input  logic             ar_issued,
  output logic             fill_ready,
  output logic             fill_phase,
  output logic [14:0]      fill_brick,
  input  logic             fill_done,
  output logic             empty
);

  localparam int QUEUE_BITS = $clog2(REQUEST_CREDITS);
  localparam int HELD_BITS = $clog2(MAX_OUTSTANDING);
  localparam int COUNT_BITS = HELD_BITS + 1;

  logic [3:0]                            in_valid;
  logic [3:0][15:0]                      in_tag;
  logic [15:0]                           queue_head [4];
  logic [3:0][QUEUE_BITS-1:0]            queue_write;
  logic [3:0][QUEUE_BITS-1:0]            queue_read;
  logic [3:0][QUEUE_BITS:0]              queue_count;
  logic [3:0]                            queue_busy;

  logic [1:0]  last_lane;
  logic [1:0]  grant_lane;
  logic        grant_any;
  logic        grant;
  logic        advance;

  logic        pick_valid;
  logic [15:0] pick_tag;
  logic        pick_match;
  logic        pick_done;
  logic        allocate;

  logic [15:0]                      held_tag [MAX_OUTSTANDING];
  logic [MAX_OUTSTANDING-1:0]       held_valid;
  logic [HELD_BITS-1:0]             held_head;
  logic [HELD_BITS-1:0]             held_issue;
  logic [HELD_BITS-1:0]             held_tail;
  logic [COUNT_BITS-1:0]            held_count;
  logic [COUNT_BITS-1:0]            queued_count;
  logic [COUNT_BITS-1:0]            issued_count;
  logic                             held_full;

  // register requests off the long wires
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      in_tag[lane] <= {req_phase[lane], req_brick[lane]};
    end
  end

  // queue requests per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic        take;
    logic [15:0] queue_tag [REQUEST_CREDITS];

    assign take = grant & (grant_lane == 2'(lane));
    assign queue_busy[lane] = queue_count[lane] != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_write[lane] <= '0;
        queue_read[lane] <= '0;
        queue_count[lane] <= '0;
      end else begin
        if (in_valid[lane]) begin
          queue_write[lane] <= queue_write[lane] + 1'b1;
        end
        if (take) begin
          queue_read[lane] <= queue_read[lane] + 1'b1;
        end
        queue_count[lane] <= queue_count[lane] + {{QUEUE_BITS{1'b0}}, in_valid[lane]} - {{QUEUE_BITS{1'b0}}, take};
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[lane]) begin
        queue_tag[queue_write[lane]] <= in_tag[lane];
      end
    end

    assign queue_head[lane] = queue_tag[queue_read[lane]];
  end

  // grant round-robin after the last lane served
  always_comb begin
    grant_any = 1'b0;
    grant_lane = last_lane;
    for (int offset = 4; offset >= 1; offset--) begin
      if (queue_busy[2'(last_lane + 2'(offset))]) begin
        grant_any = 1'b1;
        grant_lane = 2'(last_lane + 2'(offset));
      end
    end
  end

  assign held_full = held_count == COUNT_BITS'(MAX_OUTSTANDING);

  // A request that matches a held brick, queued or in flight, is dropped.
  always_comb begin
    pick_match = 1'b0;
    for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
      if (held_valid[entry] && held_tag[entry] == pick_tag) begin
        pick_match = 1'b1;
      end
    end
  end

  assign allocate = pick_valid & ~pick_match & ~held_full;
  assign pick_done = pick_valid & (pick_match | ~held_full);
  assign advance = ~pick_valid | pick_done;
  assign grant = advance & grant_any;

  // hold the picked request
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      last_lane <= 2'd3;
      req_credit <= 4'd0;
    end else begin
      if (advance) begin
        pick_valid <= grant_any;
      end
      if (grant) begin
        last_lane <= grant_lane;
      end
      for (int lane = 0; lane < 4; lane++) begin
        req_credit[lane] <= grant & (grant_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pick_tag <= queue_head[grant_lane];
    end
  end

  // hold bricks in allocation order, which is the burst order
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      held_head <= '0;
      held_issue <= '0;
      held_tail <= '0;
      held_count <= '0;
      queued_count <= '0;
      issued_count <= '0;
    end else begin
      if (allocate) begin
        held_valid[held_tail] <= 1'b1;
        held_tail <= held_tail + 1'b1;
      end
      if (fill_done) begin
        held_valid[held_head] <= 1'b0;
        held_head <= held_head + 1'b1;
      end
      if (ar_take) begin
        held_issue <= held_issue + 1'b1;
      end
      held_count <= held_count + {{HELD_BITS{1'b0}}, allocate} - {{HELD_BITS{1'b0}}, fill_done};
      queued_count <= queued_count + {{HELD_BITS{1'b0}}, allocate} - {{HELD_BITS{1'b0}}, ar_take};
      issued_count <= issued_count + {{HELD_BITS{1'b0}}, ar_issued} - {{HELD_BITS{1'b0}}, fill_done};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      held_tag[held_tail] <= pick_tag;
    end
  end

  // Offer the next burst and the current fill. A burst counts as issued
  // from its handshake at the pins, so a beat that comes before it is
  // not taken as one of its beats.
  assign ar_valid = queued_count != '0;
  assign ar_phase = held_tag[held_issue][15];
  assign ar_brick = held_tag[held_issue][14:0];
  assign fill_ready = issued_count != '0;
  assign fill_phase = held_tag[held_head][15];
  assign fill_brick = held_tag[held_head][14:0];

  assign empty = (held_count == '0) & ~pick_valid & ~(|queue_busy) & ~(|in_valid);

endmodule
