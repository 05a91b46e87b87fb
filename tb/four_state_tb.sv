// Four-state reset testbench

module four_state_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CLK_HALF = 468.75;
  localparam realtime BUS_CLK_HALF = 500.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int ERROR_PRINT_LIMIT = 20;

  // The lane's rst is the top's rst_n after two synchronizer stages and one
  // register, so the shortest rst_n reaches a lane as ten cycles of rst.
  localparam int LANE_RESET_CYCLES = CORE_RESET_CYCLES + 2;

  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  int cycles = 300;
  int errors = 0;
  int checks = 0;
  int unchecked_samples = 0;
  int qualified_samples = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(BUS_CLK_HALF) bus_clk = ~bus_clk;

  // Icarus 13 returned 1 from $isunknown on a concatenation of known bits,
  // so X and Z are found by a reduction instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("four_state_tb: FAIL at %0.3f ns: %s", $realtime / 1000.0, what);
    end
  endtask

  task automatic expect_bit(input string name, input logic value, input logic wanted, input string when);
    checks++;
    if (value !== wanted) begin
      fail($sformatf("%s is %b, expected %b (%s)", name, value, wanted, when));
    end
  endtask

  task automatic expect_known(input string name, input logic [63:0] value, input string when);
    checks++;
    if (unknown(value)) begin
      fail($sformatf("%s is %h, unknown (%s)", name, value, when));
    end
  endtask

  // check the test for unknown values itself
  initial begin
    if (unknown(2'b01) !== 1'b0 || unknown({1'b0, 1'bx}) !== 1'b1 || unknown(1'bz) !== 1'b1) begin
      fail("the test for unknown values is broken in this simulator");
    end
  end

`ifdef FOUR_STATE_LANE

  logic         rst = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [1:0]   lane_index = 2'd0;
  logic [8:0]   vol_exp = '0;
  logic         bc_valid = 1'b0;
  logic [479:0] bc_ctrl = '0;
  logic [5:0]   bc_cell_x = '0;
  logic [7:0]   bc_y = '0;
  logic [7:0]   bc_z = '0;
  logic [7:0]   bc_weight = '0;
  logic         bc_credit;
  logic         fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic [3:0]   fill_beat = '0;
  logic         fill_phase = 1'b0;
  logic [14:0]  fill_brick = '0;
  logic         fill_last = 1'b0;
  logic         invalidate = 1'b0;
  logic         req_valid;
  logic         req_phase;
  logic [14:0]  req_brick;
  logic         req_credit = 1'b0;
  logic         smp_valid;
  logic [7:0]   smp_data;
  logic         smp_credit = 1'b0;
  logic         lane_idle;

  mcr_lane dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_index (lane_index),
    .vol_exp    (vol_exp),
    .bc_valid   (bc_valid),
    .bc_ctrl    (bc_ctrl),
    .bc_cell_x  (bc_cell_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_weight  (bc_weight),
    .bc_credit  (bc_credit),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_beat  (fill_beat),
    .fill_phase (fill_phase),
    .fill_brick (fill_brick),
    .fill_last  (fill_last),
    .invalidate (invalidate),
    .req_valid  (req_valid),
    .req_phase  (req_phase),
    .req_brick  (req_brick),
    .req_credit (req_credit),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .lane_idle  (lane_idle)
  );

  // watch the controls between edges too
  logic watch_lane = 1'b0;

  always @(bc_credit, req_valid, smp_valid, lane_idle) begin
    if (watch_lane && unknown({bc_credit, req_valid, smp_valid, lane_idle})) begin
      fail($sformatf("lane control unknown: bc_credit %b req_valid %b smp_valid %b lane_idle %b",
                     bc_credit, req_valid, smp_valid, lane_idle));
    end
  end

  // check the reset values and the qualified fields after an edge
  task automatic check_lane(input string when);
    expect_bit("bc_credit", bc_credit, 1'b0, when);
    expect_bit("req_valid", req_valid, 1'b0, when);
    expect_bit("smp_valid", smp_valid, 1'b0, when);
    expect_bit("lane_idle", lane_idle, 1'b1, when);
    if (req_valid === 1'b1) begin
      qualified_samples++;
      expect_known("req_phase, req_brick", {req_phase, req_brick}, when);
    end
    if (smp_valid === 1'b1) begin
      qualified_samples++;
      expect_known("smp_data", smp_data, when);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("four_state_tb: mcr_lane, clocks running, every register unknown");
    repeat (3) @(posedge clk);

    // hold rst for as long as the shortest rst_n does
    @(negedge clk);
    rst = 1'b1;
    $display("four_state_tb: rst asserted for %0d cycles", LANE_RESET_CYCLES);
    for (int edge_count = 1; edge_count <= LANE_RESET_CYCLES; edge_count++) begin
      @(posedge clk);
      #(CLK_HALF / 2);
      if (edge_count >= 2) begin
        watch_lane = 1'b1;
        check_lane($sformatf("edge %0d of rst", edge_count));
      end
    end

    // release and run on
    @(negedge clk);
    rst = 1'b0;
    $display("four_state_tb: rst released, checking %0d cycles", cycles);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      #(CLK_HALF / 2);
      check_lane($sformatf("edge %0d after release", edge_count));
      if (edge_count % 100 == 0) begin
        $display("four_state_tb: cycle %0d after release, %0d errors", edge_count, errors);
      end
    end

    $display("four_state_tb: qualified fields sampled while valid in %0d cycles", qualified_samples);
    $display("four_state_tb: RESULT %s mcr_lane checks=%0d errors=%0d",
             errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

`else

  logic         rst_n = 1'b1;
  logic         bus_rst_n = 1'b1;
  logic [31:0]  cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [31:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic         out_tlast;
  logic [255:0] bus_in_data = '0;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_out_data;
  logic         bus_out_valid;
  logic         status_cmd_error;
  logic         status_fill_error;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;

  mcr dut (
    .clk               (clk),
    .bus_clk           (bus_clk),
    .rst_n             (rst_n),
    .bus_rst_n         (bus_rst_n),
    .cmd_data          (cmd_data),
    .cmd_last          (cmd_last),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arid          (axi_arid),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rid           (axi_rid),
    .out_tdata         (out_tdata),
    .out_tvalid        (out_tvalid),
    .out_tready        (out_tready),
    .out_tlast         (out_tlast),
    .bus_in_data       (bus_in_data),
    .bus_in_valid      (bus_in_valid),
    .bus_out_data      (bus_out_data),
    .bus_out_valid     (bus_out_valid),
    .status_cmd_error  (status_cmd_error),
    .status_fill_error (status_fill_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // watch the controls between edges too, each once it is defined
  logic watch_axi = 1'b0;
  logic watch_handshake = 1'b0;
  logic watch_status = 1'b0;
  logic watch_bus = 1'b0;

  always @(axi_arvalid, axi_rready) begin
    if (watch_axi && unknown({axi_arvalid, axi_rready})) begin
      fail($sformatf("axi_arvalid %b axi_rready %b unknown", axi_arvalid, axi_rready));
    end
  end

  always @(cmd_ready, out_tvalid) begin
    if (watch_handshake && unknown({cmd_ready, out_tvalid})) begin
      fail($sformatf("cmd_ready %b out_tvalid %b unknown", cmd_ready, out_tvalid));
    end
  end

  always @(status_cmd_error, status_fill_error) begin
    if (watch_status && unknown({status_cmd_error, status_fill_error})) begin
      fail($sformatf("status_cmd_error %b status_fill_error %b unknown", status_cmd_error, status_fill_error));
    end
  end

  always @(bus_out_valid) begin
    if (watch_bus && unknown(bus_out_valid)) begin
      fail("bus_out_valid unknown");
    end
  end

  // check the qualified fields after an edge
  task automatic check_fields(input string when);
    if (axi_arvalid === 1'b1) begin
      qualified_samples++;
      expect_known("AR fields", {axi_araddr, axi_arlen, axi_arsize, axi_arburst}, when);
      expect_known("AR attributes", {axi_arid, axi_arlock, axi_arcache, axi_arprot}, when);
    end
    if (out_tvalid === 1'b1) begin
      qualified_samples++;
      expect_known("out_tlast", out_tlast, when);
    end else if (unknown(out_tlast)) begin
      unchecked_samples++;
    end
  endtask

  // check the core outputs of an idle block out of reset
  task automatic check_core_idle(input string when, input logic rready, input logic cmd);
    expect_bit("axi_arvalid", axi_arvalid, 1'b0, when);
    expect_bit("axi_rready", axi_rready, rready, when);
    expect_bit("cmd_ready", cmd_ready, cmd, when);
    expect_bit("out_tvalid", out_tvalid, 1'b0, when);
    expect_bit("status_cmd_error", status_cmd_error, 1'b0, when);
    expect_bit("status_fill_error", status_fill_error, 1'b0, when);
    check_fields(when);
  endtask

  // pulse rst_n for the minimum length, then run on
  task automatic core_reset(input logic from_unknown, input int run_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    $display("four_state_tb: rst_n asserted for %0d cycles", CORE_RESET_CYCLES);

    // The AXI outputs follow the first synchronizer stage, so they fall
    // without a clock edge.
    #1;
    watch_axi = 1'b1;
    expect_bit("axi_arvalid", axi_arvalid, 1'b0, "rst_n asserted");
    expect_bit("axi_rready", axi_rready, 1'b0, "rst_n asserted");

    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(posedge clk);
      #(CLK_HALF / 2);
      expect_bit("axi_arvalid", axi_arvalid, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
      expect_bit("axi_rready", axi_rready, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
      // cmd_ready falls at the second edge, out_tvalid at the third
      if (edge_count >= 3) begin
        watch_handshake = 1'b1;
        expect_bit("cmd_ready", cmd_ready, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
        expect_bit("out_tvalid", out_tvalid, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
      end else if (edge_count == 2) begin
        expect_bit("cmd_ready", cmd_ready, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
        if (!from_unknown) begin
          expect_bit("out_tvalid", out_tvalid, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
        end
      end else if (!from_unknown) begin
        expect_bit("cmd_ready", cmd_ready, 1'b1, $sformatf("edge %0d of rst_n", edge_count));
        expect_bit("out_tvalid", out_tvalid, 1'b0, $sformatf("edge %0d of rst_n", edge_count));
      end
    end

    @(negedge clk);
    rst_n = 1'b1;
    watch_status = 1'b1;
    $display("four_state_tb: rst_n released, checking %0d clk cycles", run_cycles);
    for (int edge_count = 1; edge_count <= run_cycles; edge_count++) begin
      @(posedge clk);
      #(CLK_HALF / 2);
      check_core_idle($sformatf("edge %0d after rst_n", edge_count), edge_count >= 5, edge_count >= 5);
      if (edge_count % 100 == 0) begin
        $display("four_state_tb: clk cycle %0d after release, %0d errors", edge_count, errors);
      end
    end
  endtask

  // pulse bus_rst_n for the minimum length, then run on
  task automatic bus_reset(input int run_cycles);
    @(negedge bus_clk);
    bus_rst_n = 1'b0;
    $display("four_state_tb: bus_rst_n asserted for %0d cycles", BUS_RESET_CYCLES);
    for (int edge_count = 1; edge_count <= BUS_RESET_CYCLES; edge_count++) begin
      @(posedge bus_clk);
      #(BUS_CLK_HALF / 2);
      if (edge_count >= 3) begin
        watch_bus = 1'b1;
        expect_bit("bus_out_valid", bus_out_valid, 1'b0, $sformatf("bus_clk edge %0d of bus_rst_n", edge_count));
      end
    end

    @(negedge bus_clk);
    bus_rst_n = 1'b1;
    $display("four_state_tb: bus_rst_n released, checking %0d bus_clk cycles", run_cycles);
    for (int edge_count = 1; edge_count <= run_cycles; edge_count++) begin
      @(posedge bus_clk);
      #(BUS_CLK_HALF / 2);
      expect_bit("bus_out_valid", bus_out_valid, 1'b0, $sformatf("bus_clk edge %0d after bus_rst_n", edge_count));
    end
  endtask

  // run one domain on while the other is reset
  task automatic core_steady(input int run_cycles);
    for (int edge_count = 1; edge_count <= run_cycles; edge_count++) begin
      @(posedge clk);
      #(CLK_HALF / 2);
      check_core_idle("during bus_rst_n", 1'b1, 1'b1);
    end
  endtask

  task automatic bus_steady(input int run_cycles);
    for (int edge_count = 1; edge_count <= run_cycles; edge_count++) begin
      @(posedge bus_clk);
      #(BUS_CLK_HALF / 2);
      expect_bit("bus_out_valid", bus_out_valid, 1'b0, "during rst_n");
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("four_state_tb: mcr, clocks running, every register unknown");
    repeat (3) @(posedge clk);

    // assert both resets from the unknown state
    fork
      core_reset(1'b1, cycles);
      bus_reset(cycles);
    join

    // reset the core alone
    $display("four_state_tb: rst_n alone");
    fork
      core_reset(1'b0, cycles / 4);
      bus_steady(cycles / 4);
    join

    // reset the pass-through alone
    $display("four_state_tb: bus_rst_n alone");
    fork
      bus_reset(cycles / 4);
      core_steady(cycles / 4);
    join

    $display("four_state_tb: qualified fields sampled while valid in %0d cycles", qualified_samples);
    if (unchecked_samples > 0) begin
      $display("four_state_tb: note: out_tlast unknown while out_tvalid was 0 in %0d samples", unchecked_samples);
    end
    $display("four_state_tb: RESULT %s mcr checks=%0d errors=%0d",
             errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

`endif

endmodule
