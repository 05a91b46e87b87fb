// Carmona-MCR top level

module mcr
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   bus_clk,
  input  logic                   rst_n,
  input  logic                   bus_rst_n,
  input  logic [31:0]            cmd_data,
  input  logic                   cmd_last,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arid,
  output logic                   axi_arlock,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic [3:0]             axi_rid,
  output logic [31:0]            out_tdata,
  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic                   out_tlast,
  input  logic [255:0]           bus_in_data,
  input  logic                   bus_in_valid,
  output logic [255:0]           bus_out_data,
  output logic                   bus_out_valid,
  output logic                   status_cmd_error,
  output logic                   status_fill_error,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic       rst;
  logic       core_reset_n;
  logic       core_reset;
  logic [3:0] lane_reset;
  logic       bus_reset;
  logic       bus_reset_n_unused;

  // scan
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in_unused;

  // command words
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;

  // displacement store
  logic [7:0]       store_rd_en;
  logic [7:0][6:0]  store_rd_addr;
  logic [7:0][63:0] store_rd_data;
  logic [7:0]       store_wr_en;
  logic [6:0]       store_wr_addr;
  logic [63:0]      store_wr_data;

  // buffer halves
  logic [1:0]       half_complete;
  logic [1:0]       half_release;
  logic [1:0][30:0] bind_base0;
  logic [1:0][30:0] bind_base1;
  logic [1:0][8:0]  bind_exp;
  logic [1:0][7:0]  bind_weight;
  logic [1:0][11:0] bind_origin;
  logic [1:0]       bind_change;

  // current volume
  logic [8:0]  vol_exp;
  logic [30:0] vol_base0;
  logic [30:0] vol_base1;
  logic        invalidate;

  // group broadcast
  logic         bc_valid;
  logic [479:0] bc_ctrl;
  logic [5:0]   bc_cell_x;
  logic [7:0]   bc_y;
  logic [7:0]   bc_z;
  logic [7:0]   bc_weight;

  // fill broadcast
  logic         fill_valid;
  logic [255:0] fill_data;
  logic [3:0]   fill_beat;
  logic         fill_phase;
  logic [14:0]  fill_brick;
  logic         fill_last;

  // lane returns
  logic [3:0]       bc_credit;
  logic [3:0]       lane_idle;
  logic [3:0]       req_valid;
  logic [3:0]       req_phase;
  logic [3:0][14:0] req_brick;
  logic [3:0]       req_credit;
  logic [3:0]       smp_valid;
  logic [3:0][7:0]  smp_data;
  logic [3:0]       smp_credit;

  // misses and fills
  logic        arbiter_empty;
  logic        miss_valid;
  logic        miss_phase;
  logic [14:0] miss_brick;
  logic        miss_take;
  logic        head_ready;
  logic        head_phase;
  logic [14:0] head_brick;
  logic        fill_done;
  logic        addr_valid;
  logic        addr_ready;
  logic [39:0] addr;
  logic        ar_valid;
  logic        ar_issued;
  logic        read_ready;

  // output beats
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        beat_last;

  // The first stage clears at once and gates the AXI outputs, whose partner
  // shares rst_n. The core reset asserts and releases on clk edges.
  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .async_reset_n (core_reset_n),
    .sync_reset    (rst)
  );

  reset_sync u_bus_reset (
    .clk           (bus_clk),
    .reset_n       (bus_rst_n),
    .async_reset_n (bus_reset_n_unused),
    .sync_reset    (bus_reset)
  );

  // register the reset once more for the units and each lane
  always_ff @(posedge clk) begin
    core_reset <= rst;
    lane_reset <= {4{rst}};
  end

  // command stream
  register_slice #(
    .WIDTH (33)
  ) u_cmd_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_last, cmd_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_last, word_data})
  );

  cmd_decoder u_cmd_decoder (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .in_valid      (word_valid),
    .in_ready      (word_ready),
    .in_data       (word_data),
    .in_last       (word_last),
    .read_busy     (store_rd_en),
    .wr_en         (store_wr_en),
    .wr_addr       (store_wr_addr),
    .wr_data       (store_wr_data),
    .half_release  (half_release),
    .half_complete (half_complete),
    .bind_base0    (bind_base0),
    .bind_base1    (bind_base1),
    .bind_exp      (bind_exp),
    .bind_weight   (bind_weight),
    .bind_origin   (bind_origin),
    .bind_change   (bind_change),
    .cmd_error     (status_cmd_error)
  );

  disp_store u_disp_store (
    .clk     (clk),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data)
  );

  grid_sequencer u_grid_sequencer (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .half_complete (half_complete),
    .half_release  (half_release),
    .bind_base0    (bind_base0),
    .bind_base1    (bind_base1),
    .bind_exp      (bind_exp),
    .bind_weight   (bind_weight),
    .bind_origin   (bind_origin),
    .bind_change   (bind_change),
    .rd_en         (store_rd_en),
    .rd_addr       (store_rd_addr),
    .rd_data       (store_rd_data),
    .lane_credit   (bc_credit),
    .lane_idle     (lane_idle),
    .arbiter_empty (arbiter_empty),
    .bc_valid      (bc_valid),
    .bc_ctrl       (bc_ctrl),
    .bc_cell_x     (bc_cell_x),
    .bc_y          (bc_y),
    .bc_z          (bc_z),
    .bc_weight     (bc_weight),
    .invalidate    (invalidate),
    .vol_exp       (vol_exp),
    .vol_base0     (vol_base0),
    .vol_base1     (vol_base1)
  );

  // brick misses and fills
  miss_arbiter u_miss_arbiter (
    .clk        (clk),
    .rst        (core_reset),
    .req_valid  (req_valid),
    .req_phase  (req_phase),
    .req_brick  (req_brick),
    .req_credit (req_credit),
    .ar_valid   (miss_valid),
    .ar_phase   (miss_phase),
    .ar_brick   (miss_brick),
    .ar_take    (miss_take),
    .ar_issued  (ar_issued),
    .fill_ready (head_ready),
    .fill_phase (head_phase),
    .fill_brick (head_brick),
    .fill_done  (fill_done),
    .empty      (arbiter_empty)
  );

  fill_master u_fill_master (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .vol_base0  (vol_base0),
    .vol_base1  (vol_base1),
    .vol_exp_xy (vol_exp[5:0]),
    .ar_valid   (miss_valid),
    .ar_phase   (miss_phase),
    .ar_brick   (miss_brick),
    .ar_take    (miss_take),
    .addr_valid (addr_valid),
    .addr_ready (addr_ready),
    .addr       (addr),
    .axi_rvalid (axi_rvalid),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .axi_rid    (axi_rid),
    .head_ready (head_ready),
    .head_phase (head_phase),
    .head_brick (head_brick),
    .fill_done  (fill_done),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .fill_error (status_fill_error)
  );

  // read address channel
  register_slice #(
    .WIDTH (40)
  ) u_ar_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (addr_valid),
    .in_ready  (addr_ready),
    .in_data   (addr),
    .out_valid (ar_valid),
    .out_ready (axi_arready),
    .out_data  (axi_araddr)
  );

  assign axi_arvalid = core_reset_n & ar_valid;

  // Register the AR handshake for the arbiter. The slice's own valid stands
  // for axi_arvalid, which differs only while rst_n is low and the arbiter
  // is about to be reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ar_issued <= 1'b0;
    end else begin
      ar_issued <= ar_valid & axi_arready;
    end
  end

  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arid = 4'd0;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;

  // A lane never refuses a fill beat. Ready falls with rst_n, since the
  // memory is reset by it too, and rises with the fill master's release,
  // so that no beat is taken while the fill master is in reset.
  always_ff @(posedge clk) begin
    read_ready <= ~rst;
  end

  assign axi_rready = core_reset_n & read_ready;

  // output stream
  collector u_collector (
    .clk        (clk),
    .rst        (core_reset),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_data   (beat_data),
    .out_last   (beat_last)
  );

  register_slice #(
    .WIDTH (33)
  ) u_out_slice (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_data}),
    .out_valid (out_tvalid),
    .out_ready (out_tready),
    .out_data  ({out_tlast, out_tdata})
  );

  // pass-through bus
  bus_pipe u_bus_pipe (
    .bus_clk   (bus_clk),
    .bus_reset (bus_reset),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

  // lanes
  mcr_lane u_lane0 (
    .clk        (clk),
    .rst        (lane_reset[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0]),
    .lane_index (2'd0),
    .vol_exp    (vol_exp),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_cell_x  (bc_cell_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_weight  (bc_weight),
    .bc_credit  (bc_credit[0]),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .invalidate (invalidate),
    .req_valid  (req_valid[0]),
    .req_phase  (req_phase[0]),
    .req_brick  (req_brick[0]),
    .req_credit (req_credit[0]),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .smp_credit (smp_credit[0]),
    .lane_idle  (lane_idle[0])
  );

  mcr_lane u_lane1 (
    .clk        (clk),
    .rst        (lane_reset[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16]),
    .lane_index (2'd1),
    .vol_exp    (vol_exp),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_cell_x  (bc_cell_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_weight  (bc_weight),
    .bc_credit  (bc_credit[1]),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .invalidate (invalidate),
    .req_valid  (req_valid[1]),
    .req_phase  (req_phase[1]),
    .req_brick  (req_brick[1]),
    .req_credit (req_credit[1]),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .smp_credit (smp_credit[1]),
    .lane_idle  (lane_idle[1])
  );

  mcr_lane u_lane2 (
    .clk        (clk),
    .rst        (lane_reset[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32]),
    .lane_index (2'd2),
    .vol_exp    (vol_exp),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_cell_x  (bc_cell_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_weight  (bc_weight),
    .bc_credit  (bc_credit[2]),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .invalidate (invalidate),
    .req_valid  (req_valid[2]),
    .req_phase  (req_phase[2]),
    .req_brick  (req_brick[2]),
    .req_credit (req_credit[2]),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .smp_credit (smp_credit[2]),
    .lane_idle  (lane_idle[2])
  );

  mcr_lane u_lane3 (
    .clk        (clk),
    .rst        (lane_reset[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48]),
    .lane_index (2'd3),
    .vol_exp    (vol_exp),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_cell_x  (bc_cell_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_weight  (bc_weight),
    .bc_credit  (bc_credit[3]),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .invalidate (invalidate),
    .req_valid  (req_valid[3]),
    .req_phase  (req_phase[3]),
    .req_brick  (req_brick[3]),
    .req_credit (req_credit[3]),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .smp_credit (smp_credit[3]),
    .lane_idle  (lane_idle[3])
  );

  // The top's own chains are stitched at scan insertion. Until then their
  // inputs are left open.
  assign scan_out[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS] = '0;
  assign top_scan_in_unused = scan_in[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS];

endmodule
