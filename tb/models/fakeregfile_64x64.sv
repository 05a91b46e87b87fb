// Behavioural model of the 64x64 two-port SRAM

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in a cycle in which this macro is written is not confirmed safe,
  // so it returns X and is flagged, which a two-state simulator would hide.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in) begin
        rdata_out <= 'x;
        $error("fakeregfile_64x64 %m: read and write in one cycle");
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
