// Output grid sequencer

module grid_sequencer
  import mcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        half_complete,
  output logic [1:0]        half_release,
  input  logic [1:0][30:0]  bind_base0,
  input  logic [1:0][30:0]  bind_base1,
  input  logic [1:0][8:0]   bind_exp,
  input  logic [1:0][7:0]   bind_weight,
  input  logic [1:0][11:0]  bind_origin,
  input  logic [1:0]        bind_change,
  output logic [7:0]        rd_en,
  output logic [7:0][6:0]   rd_addr,
  input  logic [7:0][63:0]  rd_data,
  input  logic [3:0]        lane_credit,
  input  logic [3:0]        lane_idle,
  input  logic              arbiter_empty,
  output logic              bc_valid,
  output logic [479:0]      bc_ctrl,
  output logic [5:0]        bc_cell_x,
  output logic [7:0]        bc_y,
  output logic [7:0]        bc_z,
  output logic [7:0]        bc_weight,
  output logic              invalidate,
  output logic [8:0]        vol_exp,
  output logic [30:0]       vol_base0,
  output logic [30:0]       vol_base1
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_APPLY
  } state_t;

  localparam logic [3:0] CREDITS_RESET = 4'(LANE_QUEUE_DEPTH);

  state_t      state;
  logic        read_half;
  logic [9:0]  group;
  logic        issue;
  logic        tile_end;
  logic [1:0]  cell_x;
  logic [1:0]  cell_y;
  logic [1:0]  cell_z;

  logic [3:0]       credit_in;
  logic [3:0]       idle_in;
  logic [3:0][3:0]  credit_count;
  logic [3:0]       credit_ok;
  logic             credits_home;
  logic             settled;
  logic [1:0]       settle_count;

  logic             s1_valid;
  logic [2:0]       s1_parity;
  logic             s1_first;
  logic [5:0]       s1_cell_x;
  logic [7:0]       s1_y;
  logic [7:0]       s1_z;
  logic [7:0]       s1_weight;
  logic [63:0]      bank_data [8];
  logic [7:0][59:0] corner;
  logic [30:0]      tile_base0;
  logic [30:0]      tile_base1;
  logic [8:0]       tile_exp;
  logic [7:0]       tile_weight;
  logic [11:0]      tile_origin;
  logic             tile_change;
  logic             next_complete;
  logic             next_change;
  logic [3:0][59:0] face;
  logic             stage_clk;
  logic             face_clk;
  logic             broadcast_clk;

  // register lane status off the long wires
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 4'd0;
      idle_in <= 4'd0;
    end else begin
      credit_in <= lane_credit;
      idle_in <= lane_idle;
    end
  end

  // select the binding of the half in use
  always_comb begin
    if (read_half) begin
      tile_base0 = bind_base0[1];
      tile_base1 = bind_base1[1];
      tile_exp = bind_exp[1];
      tile_weight = bind_weight[1];
      tile_origin = bind_origin[1];
      tile_change = bind_change[1];
      next_complete = half_complete[0];
      next_change = bind_change[0];
    end else begin
      tile_base0 = bind_base0[0];
      tile_base1 = bind_base1[0];
      tile_exp = bind_exp[0];
      tile_weight = bind_weight[0];
      tile_origin = bind_origin[0];
      tile_change = bind_change[0];
      next_complete = half_complete[1];
      next_change = bind_change[1];
    end
  end

  // issue a group when every lane holds a credit
  assign issue = (state == STATE_RUN) & (&credit_ok);
  assign tile_end = issue & (&group);
  assign cell_x = group[1:0];
  assign cell_y = group[5:4];
  assign cell_z = group[9:8];

  // count input queue credits per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic [3:0] count_next;

    assign count_next = credit_count[lane] - {3'd0, issue} + {3'd0, credit_in[lane]};

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[lane] <= CREDITS_RESET;
        credit_ok[lane] <= 1'b1;
      end else begin
        credit_count[lane] <= count_next;
        credit_ok[lane] <= count_next != 4'd0;
      end
    end
  end

  assign credits_home = (credit_count[0] == CREDITS_RESET) & (credit_count[1] == CREDITS_RESET) & (credit_count[2] == CREDITS_RESET) & (credit_count[3] == CREDITS_RESET);

  // The lanes' idle flags and the arbiter lag the credits by a few cycles,
  // so the drain waits for four settled cycles in a row.
  assign settled = credits_home & (&idle_in) & arbiter_empty & ~s1_valid & ~bc_valid;

  // step through tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      read_half <= 1'b0;
      group <= 10'd0;
      settle_count <= 2'd0;
      half_release <= 2'b00;
      invalidate <= 1'b0;
    end else begin
      half_release <= 2'b00;
      invalidate <= 1'b0;
      if (issue) begin
        group <= group + 10'd1;
      end
      if (settled) begin
        settle_count <= settle_count + 2'd1;
      end else begin
        settle_count <= 2'd0;
      end
      case (state)
        STATE_IDLE: begin
          if (half_complete[read_half]) begin
            if (tile_change) begin
              state <= STATE_DRAIN;
            end else begin
              state <= STATE_RUN;
            end
          end
        end
        STATE_RUN: begin
          if (tile_end) begin
            half_release[read_half] <= 1'b1;
            read_half <= ~read_half;
            if (!next_complete) begin
              state <= STATE_IDLE;
            end else if (next_change) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (settled && settle_count == 2'd3) begin
            state <= STATE_APPLY;
          end
        end
        STATE_APPLY: begin
          invalidate <= 1'b1;
          state <= STATE_RUN;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // change the volume only while the lanes are drained
  always_ff @(posedge clk) begin
    if (rst) begin
      vol_exp <= 9'd0;
      vol_base0 <= 31'd0;
      vol_base1 <= 31'd0;
    end else if (state == STATE_APPLY) begin
      vol_exp <= tile_exp;
      vol_base0 <= tile_base0;
      vol_base1 <= tile_base1;
    end
  end

  // Each macro holds one corner of the cell. After the first cell of a row
  // only the macros of the new x face are read.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    localparam logic [2:0] BANK = 3'(bank);

    logic [1:0] point_x;
    logic [1:0] point_y;
    logic [1:0] point_z;

    assign point_x = {1'b0, cell_x[1]} + {1'b0, cell_x[0] & ~BANK[0]};
    assign point_y = {1'b0, cell_y[1]} + {1'b0, cell_y[0] & ~BANK[1]};
    assign point_z = {1'b0, cell_z[1]} + {1'b0, cell_z[0] & ~BANK[2]};
    assign rd_addr[bank] = {read_half, point_z, point_y, point_x};
    assign rd_en[bank] = issue & ((cell_x == 2'd0) | (BANK[0] != cell_x[0]));
  end

  // track the read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_parity <= {cell_z[0], cell_y[0], cell_x[0]};
    s1_first <= cell_x == 2'd0;
    s1_cell_x <= {tile_origin[3:0], cell_x};
    s1_y <= {tile_origin[7:4], group[5:2]};
    s1_z <= {tile_origin[11:8], group[9:6]};
    s1_weight <= tile_weight;
  end

  // Corner k sits in macro k ^ parity. The low x face comes from the face
  // register except at the first cell of a row.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_data
    assign bank_data[bank] = rd_data[bank];
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      corner[index] = bank_data[3'(index) ^ s1_parity][59:0];
      if (index[0] == 1'b0 && !s1_first) begin
        corner[index] = face[index >> 1];
      end
    end
  end

  clock_gate u_face_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (face_clk)
  );

  always_ff @(posedge face_clk) begin
    for (int index = 0; index < 4; index++) begin
      face[index] <= corner[2 * index + 1];
    end
  end

  // register the broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= s1_valid;
    end
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_ctrl <= corner;
    bc_cell_x <= s1_cell_x;
    bc_y <= s1_y;
    bc_z <= s1_z;
    bc_weight <= s1_weight;
  end

endmodule
