// AXI4 brick fill master

module fill_master
  import mcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [30:0]  vol_base0,
  input  logic [30:0]  vol_base1,
  input  logic [5:0]   vol_exp_xy,
  input  logic         ar_valid,
  input  logic         ar_phase,
  input  logic [14:0]  ar_brick,
  output logic         ar_take,
  output logic         addr_valid,
  input  logic         addr_ready,
  output logic [39:0]  addr,
  input  logic         axi_rvalid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,
  input  logic         head_ready,
  input  logic         head_phase,
  input  logic [14:0]  head_brick,
  output logic         fill_done,
  output logic         fill_valid,
  output logic [255:0] fill_data,
  output logic [3:0]   fill_beat,
  output logic         fill_phase,
  output logic [14:0]  fill_brick,
  output logic         fill_last,
  output logic         fill_error
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_INDEX,
    STEP_ADDRESS_LOW,
    STEP_ADDRESS_HIGH,
    STEP_SEND
  } step_t;

  step_t       step;
  logic        brick_phase;
  logic [14:0] term_z;
  logic [9:0]  term_y;
  logic [4:0]  term_x;
  logic [15:0] brick_index;
  logic [30:0] brick_base;
  logic        carry;
  logic [3:0]  shift_zy;

  logic         r_valid;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic [3:0]   r_id;
  logic [3:0]   beat;
  logic         beat_last;
  logic         beat_bad;
  logic         beat_take;
  logic         fill_clk;

  // Address one brick at a time over four cycles. A burst of 16 beats
  // takes far longer, so this never limits the fill rate.
  assign ar_take = (step == STEP_IDLE) & ar_valid;
  assign shift_zy = {1'b0, vol_exp_xy[2:0]} + {1'b0, vol_exp_xy[5:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      addr_valid <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (ar_valid) begin
            step <= STEP_INDEX;
          end
        end
        STEP_INDEX: begin
          step <= STEP_ADDRESS_LOW;
        end
        STEP_ADDRESS_LOW: begin
          step <= STEP_ADDRESS_HIGH;
        end
        STEP_ADDRESS_HIGH: begin
          addr_valid <= 1'b1;
          step <= STEP_SEND;
        end
        STEP_SEND: begin
          if (addr_ready) begin
            addr_valid <= 1'b0;
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // form the brick index terms
  always_ff @(posedge clk) begin
    if (ar_take) begin
      brick_phase <= ar_phase;
      term_z <= {10'd0, ar_brick[14:10]} << shift_zy;
      term_y <= {5'd0, ar_brick[9:5]} << vol_exp_xy[2:0];
      term_x <= ar_brick[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_INDEX) begin
      brick_index <= {1'b0, term_z} + {6'd0, term_y} + {11'd0, term_x};
    end
  end

  // add the burst address in two halves
  always_ff @(posedge clk) begin
    if (step == STEP_INDEX) begin
      if (brick_phase) begin
        brick_base <= vol_base1;
      end else begin
        brick_base <= vol_base0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_ADDRESS_LOW) begin
      {carry, addr[24:9]} <= {1'b0, brick_base[15:0]} + {1'b0, brick_index};
    end
    if (step == STEP_ADDRESS_HIGH) begin
      addr[39:25] <= brick_base[30:16] + {14'd0, carry};
    end
  end

  assign addr[8:0] = 9'd0;

  // register read data at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    r_id <= axi_rid;
  end

  // check each beat
  assign beat_last = beat == 4'd15;
  assign beat_take = r_valid & head_ready;
  assign beat_bad = (r_resp >= 2'd2) | (r_id != 4'd0) | (r_last != beat_last) | ~head_ready;
  assign fill_done = beat_take & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 4'd0;
      fill_error <= 1'b0;
    end else begin
      if (beat_take) begin
        beat <= beat + 4'd1;
      end
      if (r_valid && beat_bad) begin
        fill_error <= 1'b1;
      end
    end
  end

  // broadcast the fill to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_take;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // A bad beat is installed as zeros.
  always_ff @(posedge fill_clk) begin
    if (beat_bad) begin
      fill_data <= '0;
    end else begin
      fill_data <= r_data;
    end
    fill_beat <= beat;
    fill_phase <= head_phase;
    fill_brick <= head_brick;
    fill_last <= beat_last;
  end

endmodule
