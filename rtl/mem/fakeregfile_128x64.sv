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

  // Fault injection
  // The plusarg +cre_macro_fault=ROW,BIT,VALUE,PATH holds bit BIT of row ROW
  // at VALUE in every read of the instance whose path ends in PATH. Only the
  // letters and digits of both paths are compared, and each dot-separated
  // part of PATH need only appear in order, with the last at the end, so that
  // a netlist's escaped and prefixed instance names (u_bank1.low_macro for
  // bank1.low_macro) match the RTL's. Without the plusarg no fault is
  // planted.
  logic       fault_enable = 1'b0;
  logic [6:0] fault_row    = 7'd0;
  logic [5:0] fault_bit    = 6'd0;
  logic       fault_value  = 1'b0;

  function automatic string letters_and_digits(string text);
    string kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9")) begin
        kept = {kept, text.substr(i, i)};
      end
    end
    return kept;
  endfunction

  // Icarus stops on a queue of strings, so the parts are taken one at a time.
  function automatic bit path_matches(string own, string path);
    string part = "";
    int    from = 0;
    int    found;
    bit    last;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != ".") begin
        part = {part, path.substr(i, i)};
      end
      last = (i == path.len() - 1);
      if ((path[i] == "." || last) && part.len() != 0) begin
        part = letters_and_digits(part);
        if (last) begin
          return own.len() - part.len() >= from && own.substr(own.len() - part.len(), own.len() - 1) == part;
        end
        found = -1;
        for (int at = from; at + part.len() <= own.len() && found < 0; at++) begin
          if (own.substr(at, at + part.len() - 1) == part) found = at;
        end
        if (found < 0) return 1'b0;
        from = found + part.len();
        part = "";
      end
    end
    return 1'b0;
  endfunction

  // The parse variables sit at module scope, because a block that declares
  // its own would add an unnamed scope to %m.
  string selector;
  string path;
  string own_path;
  int    row;
  int    position;
  int    value;

  initial begin
    if ($value$plusargs("cre_macro_fault=%s", selector)) begin
      if ($sscanf(selector, "%d,%d,%d,%s", row, position, value, path) != 4) begin
        $fatal(1, "cre_macro_fault=%s is not ROW,BIT,VALUE,PATH", selector);
      end
      own_path = letters_and_digits($sformatf("%m"));
      if (path_matches(own_path, path)) begin
        fault_enable = 1'b1;
        fault_row    = 7'(row);
        fault_bit    = 6'(position);
        fault_value  = 1'(value);
        $display("%m: read data bit %0d of row %0d stuck at %0d", position, row, value);
      end
    end
  end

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
      if (fault_enable && raddr_in == fault_row) begin
        rdata_out[fault_bit] <= fault_value;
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
