// Command packet decoder

module cmd_decoder
  import mcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [31:0]      in_data,
  input  logic             in_last,
  input  logic [7:0]       read_busy,
  output logic [7:0]       wr_en,
  output logic [6:0]       wr_addr,
  output logic [63:0]      wr_data,
  input  logic [1:0]       half_release,
  output logic [1:0]       half_complete,
  output logic [1:0][30:0] bind_base0,
  output logic [1:0][30:0] bind_base1,
  output logic [1:0][8:0]  bind_exp,
  output logic [1:0][7:0]  bind_weight,
  output logic [1:0][11:0] bind_origin,
  output logic [1:0]       bind_change,
  output logic             cmd_error
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DISCARD,
    STATE_TILE_WAIT,
    STATE_FLUSH
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  state_t      state;
  logic [3:0]  packet_type;
  logic [7:0]  remaining;
  logic        content_error;
  logic        origin_next;
  logic        write_half;
  logic        half_free;

  logic        take;
  logic [3:0]  header_type;
  logic [11:0] header_length;
  logic        header_known;
  logic        final_word;
  logic        is_volume;
  logic        is_weight;
  logic        is_tile;
  logic        point_high;
  logic        point_low_word;
  logic        base_misaligned;
  logic        exp_bad;
  logic        commit;
  logic        commit_volume;
  logic        commit_weight;
  logic        commit_tile;

  logic [30:0] volume_base0;
  logic [30:0] volume_base1;
  logic [30:0] pending_base0;
  logic [30:0] pending_base1;
  logic [8:0]  pending_exp;
  logic [7:0]  pending_weight;
  logic        pending_change;
  logic [11:0] tile_origin;
  logic [31:0] point_low;
  logic [2:0]  point_x;
  logic [2:0]  point_y;
  logic [2:0]  point_z;

  logic [QUEUE_DEPTH-1:0][2:0]  queue_bank;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_addr;
  logic [QUEUE_DEPTH-1:0][59:0] queue_point;
  logic [QUEUE_DEPTH-1:0]       queue_load;
  logic [QUEUE_DEPTH-1:0]       queue_clk;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        push;
  logic        pop;
  logic [2:0]  new_bank;
  logic [6:0]  new_addr;
  logic [59:0] new_point;

  logic        volume_word_clk;
  logic        pending_volume_clk;
  logic        point_low_clk;
  logic [1:0]  bind_clk;

  // decode the header
  assign take = in_valid & in_ready;
  assign header_type = in_data[31:28];
  assign header_length = in_data[11:0];

  always_comb begin
    header_known = 1'b0;
    if (header_type == PACKET_VOLUME && header_length == LENGTH_VOLUME) begin
      header_known = 1'b1;
    end
    if (header_type == PACKET_WEIGHT && header_length == LENGTH_WEIGHT) begin
      header_known = 1'b1;
    end
    if (header_type == PACKET_TILE && header_length == LENGTH_TILE) begin
      header_known = 1'b1;
    end
  end

  // classify payload words
  assign final_word = remaining == 8'd1;
  assign is_volume = packet_type == PACKET_VOLUME;
  assign is_weight = packet_type == PACKET_WEIGHT;
  assign is_tile = packet_type == PACKET_TILE;
  assign point_high = is_tile & ~origin_next & remaining[0];
  assign point_low_word = is_tile & ~origin_next & ~remaining[0];
  assign half_free = ~half_complete[write_half];
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);

  // Base words arrive with 5 and 3 words left. Bits 8:0 must be zero.
  assign base_misaligned = is_volume & remaining[0] & ~final_word & (in_data[8:0] != 9'd0);
  assign exp_bad = (in_data[2] & in_data[1]) | (in_data[5] & in_data[4]) | (in_data[8] & in_data[7]);

  // end a packet
  assign commit = take & (state == STATE_PAYLOAD) & final_word & in_last;
  assign commit_volume = commit & is_volume & ~content_error & ~exp_bad;
  assign commit_weight = commit & is_weight;
  assign commit_tile = commit & is_tile;

  // accept words
  always_comb begin
    case (state)
      STATE_HEADER: in_ready = 1'b1;
      STATE_PAYLOAD: in_ready = ~(queue_full & point_high);
      STATE_DISCARD: in_ready = 1'b1;
      default: in_ready = 1'b0;
    endcase
  end

  // track framing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      packet_type <= 4'd0;
      remaining <= 8'd0;
      content_error <= 1'b0;
      origin_next <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      if (take) begin
        case (state)
          STATE_HEADER: begin
            packet_type <= header_type;
            remaining <= header_length[7:0];
            content_error <= 1'b0;
            origin_next <= 1'b1;
            if (!header_known || in_last) begin
              cmd_error <= 1'b1;
              if (!in_last) begin
                state <= STATE_DISCARD;
              end
            end else if (header_type == PACKET_TILE && !half_free) begin
              state <= STATE_TILE_WAIT;
            end else begin
              state <= STATE_PAYLOAD;
            end
          end
          STATE_PAYLOAD: begin
            remaining <= remaining - 8'd1;
            origin_next <= 1'b0;
            if (base_misaligned) begin
              content_error <= 1'b1;
            end
            if (in_last && !final_word) begin
              cmd_error <= 1'b1;
              state <= STATE_HEADER;
            end else if (final_word && !in_last) begin
              cmd_error <= 1'b1;
              state <= STATE_DISCARD;
            end else if (final_word) begin
              if (is_volume && (content_error || exp_bad)) begin
                cmd_error <= 1'b1;
              end
              if (is_tile) begin
                state <= STATE_FLUSH;
              end else begin
                state <= STATE_HEADER;
              end
            end
          end
          STATE_DISCARD: begin
            if (in_last) begin
              state <= STATE_HEADER;
            end
          end
          default: begin
          end
        endcase
      end else if (state == STATE_TILE_WAIT && half_free) begin
        state <= STATE_PAYLOAD;
      end else if (state == STATE_FLUSH && queue_count == 3'd0) begin
        state <= STATE_HEADER;
      end
    end
  end

  // hand complete halves to the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      half_complete <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (half_release[half]) begin
          half_complete[half] <= 1'b0;
        end
      end
      if (state == STATE_FLUSH && queue_count == 3'd0) begin
        half_complete[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
    end
  end

  // hold volume words
  clock_gate u_volume_word_gate (
    .clk         (clk),
    .enable      (take & (state == STATE_PAYLOAD) & is_volume),
    .test_enable (scan_en),
    .gated_clk   (volume_word_clk)
  );

  always_ff @(posedge volume_word_clk) begin
    case (remaining[2:0])
      3'd5: volume_base0[22:0] <= in_data[31:9];
      3'd4: volume_base0[30:23] <= in_data[7:0];
      3'd3: volume_base1[22:0] <= in_data[31:9];
      3'd2: volume_base1[30:23] <= in_data[7:0];
      default: begin
      end
    endcase
  end

  // update the pending set
  clock_gate u_pending_volume_gate (
    .clk         (clk),
    .enable      (commit_volume | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_volume_clk)
  );

  always_ff @(posedge pending_volume_clk) begin
    if (rst) begin
      pending_base0 <= '0;
      pending_base1 <= '0;
      pending_exp <= '0;
    end else begin
      pending_base0 <= volume_base0;
      pending_base1 <= volume_base1;
      pending_exp <= in_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_weight <= 8'd0;
      pending_change <= 1'b0;
    end else begin
      if (commit_weight) begin
        pending_weight <= in_data[7:0];
      end
      if (commit_volume) begin
        pending_change <= 1'b1;
      end else if (commit_tile) begin
        pending_change <= 1'b0;
      end
    end
  end

  // hold the origin and low point words
  always_ff @(posedge clk) begin
    if (take && state == STATE_PAYLOAD && is_tile && origin_next) begin
      tile_origin <= in_data[11:0];
    end
  end

  clock_gate u_point_low_gate (
    .clk         (clk),
    .enable      (take & (state == STATE_PAYLOAD) & point_low_word),
    .test_enable (scan_en),
    .gated_clk   (point_low_clk)
  );

  always_ff @(posedge point_low_clk) begin
    point_low <= in_data;
  end

  // bind the pending set to a completed tile
  for (genvar half = 0; half < 2; half++) begin : g_bind
    logic [30:0] base0;
    logic [30:0] base1;
    logic [8:0]  exponents;
    logic [7:0]  weight;
    logic [11:0] origin;
    logic        change;

    clock_gate u_bind_gate (
      .clk         (clk),
      .enable      (commit_tile & (write_half == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (bind_clk[half])
    );

    always_ff @(posedge bind_clk[half]) begin
      base0 <= pending_base0;
      base1 <= pending_base1;
      exponents <= pending_exp;
      weight <= pending_weight;
      origin <= tile_origin;
      change <= pending_change;
    end

    assign bind_base0[half] = base0;
    assign bind_base1[half] = base1;
    assign bind_exp[half] = exponents;
    assign bind_weight[half] = weight;
    assign bind_origin[half] = origin;
    assign bind_change[half] = change;
  end

  // step the control point position
  assign push = take & (state == STATE_PAYLOAD) & point_high;

  always_ff @(posedge clk) begin
    if (rst || (take && state == STATE_HEADER)) begin
      point_x <= 3'd0;
      point_y <= 3'd0;
      point_z <= 3'd0;
    end else if (push) begin
      if (point_x == 3'd4) begin
        point_x <= 3'd0;
        if (point_y == 3'd4) begin
          point_y <= 3'd0;
          point_z <= point_z + 3'd1;
        end else begin
          point_y <= point_y + 3'd1;
        end
      end else begin
        point_x <= point_x + 3'd1;
      end
    end
  end

  // queue points, oldest at index 0
  assign new_bank = {point_z[0], point_y[0], point_x[0]};
  assign new_addr = {write_half, point_z[2:1], point_y[2:1], point_x[2:1]};
  assign new_point = {in_data[27:0], point_low};

  // Write the oldest point only into a macro that the sequencer leaves idle
  // in this cycle, because a read and a write of one macro in one cycle is
  // not allowed.
  always_comb begin
    wr_en = 8'd0;
    if (queue_count != 3'd0 && !read_busy[queue_bank[0]]) begin
      wr_en[queue_bank[0]] = 1'b1;
    end
  end

  assign wr_addr = queue_addr[0];
  assign wr_data = {4'd0, queue_point[0]};
  assign pop = |wr_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    assign queue_load[entry] = pop | (push & (queue_count == 3'(entry)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    if (entry == QUEUE_DEPTH - 1) begin : g_last
      always_ff @(posedge queue_clk[entry]) begin
        queue_bank[entry] <= new_bank;
        queue_addr[entry] <= new_addr;
        queue_point[entry] <= new_point;
      end
    end else begin : g_inner
      always_ff @(posedge queue_clk[entry]) begin
        if (pop && !(push && queue_count == 3'(entry + 1))) begin
          queue_bank[entry] <= queue_bank[entry+1];
          queue_addr[entry] <= queue_addr[entry+1];
          queue_point[entry] <= queue_point[entry+1];
        end else begin
          queue_bank[entry] <= new_bank;
          queue_addr[entry] <= new_addr;
          queue_point[entry] <= new_point;
        end
      end
    end
  end

endmodule
