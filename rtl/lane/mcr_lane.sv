// Carmona-MCR lane partition

module mcr_lane
  import mcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  lane_index,
  input  logic [8:0]                  vol_exp,
  input  logic                        bc_valid,
  input  logic [479:0]                bc_ctrl,
  input  logic [5:0]                  bc_cell_x,
  input  logic [7:0]                  bc_y,
  input  logic [7:0]                  bc_z,
  input  logic [7:0]                  bc_weight,
  output logic                        bc_credit,
  input  logic                        fill_valid,
  input  logic [255:0]                fill_data,
  input  logic [3:0]                  fill_beat,
  input  logic                        fill_phase,
  input  logic [14:0]                 fill_brick,
  input  logic                        fill_last,
  input  logic                        invalidate,
  output logic                        req_valid,
  output logic                        req_phase,
  output logic [14:0]                 req_brick,
  input  logic                        req_credit,
  output logic                        smp_valid,
  output logic [7:0]                  smp_data,
  input  logic                        smp_credit,
  output logic                        lane_idle
);

  localparam int QUEUE_WIDTH = 6 * 14 + 8;

  // port registers
  logic                        lane_reset;
  logic [1:0]                  lane_number;
  logic [8:0]                  volume_exponent;
  logic                        valid_l1;
  logic [479:0]                control_l1;
  logic [5:0]                  cell_x_l1;
  logic [7:0]                  y_l1;
  logic [7:0]                  z_l1;
  logic [7:0]                  weight_l1;
  logic [5:0][1:0]             y_weight_l1;
  logic [5:0][1:0]             lane_weight;
  logic                        fill_valid_in;
  logic                        fill_first_in;
  logic [255:0]                fill_data_in;
  logic [3:0]                  fill_beat_in;
  logic                        fill_phase_in;
  logic [14:0]                 fill_brick_in;
  logic                        fill_last_in;
  logic                        invalidate_in;
  logic                        request_credit_in;
  logic                        sample_credit_in;

  // L4 and the queue
  logic                        displacement_busy;
  logic                        valid_l4;
  logic [1:0][2:0][13:0]       position_l4;
  logic [7:0]                  weight_l4;
  logic                        queue_valid;
  logic [QUEUE_WIDTH-1:0]      queue_data;
  logic                        queue_taken;
  logic                        queue_empty;

  // L5
  logic                        valid_l5;
  logic [1:0][2:0][7:0]        base_l5;
  logic [1:0][2:0][7:0]        upper_l5;
  logic [1:0][2:0][3:0]        fraction_l5;
  logic [7:0]                  weight_l5;

  // stall and advance enables
  logic                        output_ready;
  logic                        advance_lookup;
  logic                        advance_source;
  logic                        read_issue;
  logic [1:0][7:0]             read_enable;
  logic                        replay_wait;
  logic                        tag_stage_busy;

  // L6, L7 and the fill write
  logic                        read_valid;
  logic [1:0][7:0][BANK_ADDR_BITS-1:0] read_address;
  logic [1:0][7:0][2:0]        read_byte;
  logic [1:0][2:0]             read_parity;
  logic [1:0][2:0][3:0]        read_fraction;
  logic [7:0]                  read_weight;
  logic                        write_valid;
  logic                        write_phase;
  logic [SLOT_BITS-1:0]        write_slot;
  logic [3:0]                  write_beat;
  logic [255:0]                write_data;
  logic                        request_load;
  logic [1:0][7:0]             request_vector;
  logic [1:0][7:0][14:0]       request_brick;

  // L8 to L15
  logic [1:0][7:0][63:0]       read_data;
  logic                        valid_l9;
  logic [1:0][7:0][7:0]        voxel_l9;
  logic [1:0][2:0][3:0]        fraction_l9;
  logic [7:0]                  weight_l9;
  logic                        valid_l13;
  logic [1:0][7:0]             sample_l13;
  logic [7:0]                  weight_l13;
  logic                        valid_l15;
  logic [7:0]                  sample_l15;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register every input at the port
  always_ff @(posedge clk) begin
    lane_reset <= rst;
    lane_number <= lane_index;
    volume_exponent <= vol_exp;
    control_l1 <= bc_ctrl;
    cell_x_l1 <= bc_cell_x;
    y_l1 <= bc_y;
    z_l1 <= bc_z;
    weight_l1 <= bc_weight;
    fill_data_in <= fill_data;
    fill_beat_in <= fill_beat;
    fill_phase_in <= fill_phase;
    fill_brick_in <= fill_brick;
    fill_last_in <= fill_last;
  end

  // The low bits of y and of the lane index pick the corners of every
  // component, so each component gets its own copy of them. The copies are
  // kept apart in synthesis, which would merge equal flops.
  for (genvar m = 0; m < 6; m++) begin : g_weight_copy
    (* keep *) always_ff @(posedge clk) begin
      y_weight_l1[m] <= bc_y[1:0];
      lane_weight[m] <= lane_index;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      valid_l1 <= 1'b0;
      fill_valid_in <= 1'b0;
      fill_first_in <= 1'b0;
      invalidate_in <= 1'b0;
      request_credit_in <= 1'b0;
      sample_credit_in <= 1'b0;
    end else begin
      valid_l1 <= bc_valid;
      fill_valid_in <= fill_valid;
      fill_first_in <= fill_valid && fill_beat == 4'd0;
      invalidate_in <= invalidate;
      request_credit_in <= req_credit;
      sample_credit_in <= smp_credit;
    end
  end

  // L2 to L4
  lane_displacement_interpolator u_displacement (
    .clk            (clk),
    .reset          (lane_reset),
    .scan_en        (scan_en),
    .in_valid       (valid_l1),
    .in_control     (control_l1),
    .in_lane        (lane_number),
    .in_cell_x      (cell_x_l1),
    .in_y           (y_l1),
    .in_z           (z_l1),
    .in_y_weight    (y_weight_l1),
    .in_lane_weight (lane_weight),
    .in_weight      (weight_l1),
    .busy           (displacement_busy),
    .out_valid      (valid_l4),
    .out_position   (position_l4),
    .out_weight     (weight_l4)
  );

  // input queue, one credit per entry freed
  lane_input_queue #(
    .WIDTH (QUEUE_WIDTH)
  ) u_queue (
    .clk       (clk),
    .reset     (lane_reset),
    .scan_en   (scan_en),
    .in_valid  (valid_l4),
    .in_data   ({weight_l4, position_l4}),
    .advance   (advance_source),
    .out_valid (queue_valid),
    .out_data  (queue_data),
    .taken     (queue_taken),
    .empty     (queue_empty)
  );

  // L5
  lane_source_coordinates u_source (
    .clk             (clk),
    .reset           (lane_reset),
    .scan_en         (scan_en),
    .volume_exponent (volume_exponent),
    .advance         (advance_source),
    .in_valid        (queue_valid),
    .in_position     (queue_data[6*14-1:0]),
    .in_weight       (queue_data[QUEUE_WIDTH-1:6*14]),
    .out_valid       (valid_l5),
    .out_base        (base_l5),
    .out_upper       (upper_l5),
    .out_fraction    (fraction_l5),
    .out_weight      (weight_l5)
  );

  // L6 register, lookup into L7, slot states, fills and replay
  lane_brick_cache u_cache (
    .clk                 (clk),
    .reset               (lane_reset),
    .scan_en             (scan_en),
    .source_valid        (valid_l5),
    .source_base         (base_l5),
    .source_upper        (upper_l5),
    .source_fraction     (fraction_l5),
    .source_weight       (weight_l5),
    .advance_source      (advance_source),
    .advance_lookup      (advance_lookup),
    .stage_busy          (tag_stage_busy),
    .fill_valid          (fill_valid_in),
    .fill_first          (fill_first_in),
    .fill_data           (fill_data_in),
    .fill_beat           (fill_beat_in),
    .fill_phase          (fill_phase_in),
    .fill_brick          (fill_brick_in),
    .fill_last           (fill_last_in),
    .invalidate          (invalidate_in),
    .write_valid         (write_valid),
    .write_phase         (write_phase),
    .write_slot          (write_slot),
    .write_beat          (write_beat),
    .write_data          (write_data),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_byte           (read_byte),
    .read_parity         (read_parity),
    .read_fraction       (read_fraction),
    .read_weight         (read_weight),
    .replay_wait         (replay_wait),
    .request_load        (request_load),
    .request_vector      (request_vector),
    .request_brick       (request_brick)
  );

  // stall and bank read enables
  lane_bank_read_control u_read_control (
    .output_ready        (output_ready),
    .replay_wait         (replay_wait),
    .read_valid          (read_valid),
    .write_valid         (write_valid),
    .advance_lookup      (advance_lookup),
    .advance_source      (advance_source),
    .read_issue          (read_issue),
    .read_enable         (read_enable)
  );

  // L8 banks
  lane_bank_array u_banks (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_valid  (write_valid),
    .write_phase  (write_phase),
    .write_slot   (write_slot),
    .write_beat   (write_beat),
    .write_data   (write_data)
  );

  // L9
  lane_byte_select u_byte_select (
    .clk           (clk),
    .reset         (lane_reset),
    .scan_en       (scan_en),
    .output_ready  (output_ready),
    .read_issue    (read_issue),
    .read_byte     (read_byte),
    .read_parity   (read_parity),
    .read_fraction (read_fraction),
    .read_weight   (read_weight),
    .read_data     (read_data),
    .out_valid     (valid_l9),
    .out_voxel     (voxel_l9),
    .out_fraction  (fraction_l9),
    .out_weight    (weight_l9)
  );

  // L10 to L13
  lane_corner_interpolator u_corner (
    .clk         (clk),
    .reset       (lane_reset),
    .scan_en     (scan_en),
    .advance     (output_ready),
    .in_valid    (valid_l9),
    .in_voxel    (voxel_l9),
    .in_fraction (fraction_l9),
    .in_weight   (weight_l9),
    .out_valid   (valid_l13),
    .out_sample  (sample_l13),
    .out_weight  (weight_l13)
  );

  // L14 and L15
  lane_temporal_blend u_blend (
    .clk        (clk),
    .reset      (lane_reset),
    .scan_en    (scan_en),
    .advance    (output_ready),
    .in_valid   (valid_l13),
    .in_sample  (sample_l13),
    .in_weight  (weight_l13),
    .out_valid  (valid_l15),
    .out_sample (sample_l15)
  );

  // L16 against collector credits
  lane_output_stage u_output (
    .clk           (clk),
    .reset         (lane_reset),
    .scan_en       (scan_en),
    .in_valid      (valid_l15),
    .in_sample     (sample_l15),
    .credit_return (sample_credit_in),
    .output_ready  (output_ready),
    .sample_valid  (smp_valid),
    .sample_data   (smp_data)
  );

  // brick requests against request credits
  lane_request_queue u_requests (
    .clk           (clk),
    .reset         (lane_reset),
    .scan_en       (scan_en),
    .load          (request_load),
    .vector        (request_vector),
    .brick         (request_brick),
    .credit_return (request_credit_in),
    .request_valid (req_valid),
    .request_phase (req_phase),
    .request_brick (req_brick)
  );

  // queue credits and idle flag
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      bc_credit <= 1'b0;
      lane_idle <= 1'b1;
    end else begin
      bc_credit <= queue_taken;
      lane_idle <= !(valid_l1 || displacement_busy || !queue_empty || valid_l5 || tag_stage_busy || replay_wait);
    end
  end

endmodule
