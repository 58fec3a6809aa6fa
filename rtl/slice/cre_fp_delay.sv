// -----------------------------------------------------------------------------
// cre_fp_delay.sv  Register chain of configurable depth
// -----------------------------------------------------------------------------
module cre_fp_delay #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] delayed
);

  if (DEPTH == 0) begin : g_through
    assign delayed = data;
  end else begin : g_chain
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= data;
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end

    assign delayed = stage[DEPTH-1];
  end

endmodule
