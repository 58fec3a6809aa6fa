// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Behavioural model of the 128x64 1R1W macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Read port
  // A write to the row being read at the same edge returns the old row
  // inverted, so that any design relying on it fails in simulation. The check
  // assumes that rclk and wclk share their edges, as they do in the slice.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

endmodule
