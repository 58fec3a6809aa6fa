// -----------------------------------------------------------------------------
// cre_reset_sync.sv  Reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module cre_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign reset = stage[1];

endmodule
