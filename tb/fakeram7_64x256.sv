module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int FAULT_WORD = 9;
  localparam int FAULT_BIT = 17;

  logic [255:0] words [64];
  logic [255:0] stuck;
  string        fault_name;
  string        path;

  // With +ram_fault=NAME the instance whose path ends with NAME reads bit 17 of
  // word 9 as 1. The strings are declared outside the block, because a
  // declaration inside it would add a scope to %m.
  initial begin
    stuck = '0;
    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      path = $sformatf("%m");
      if (fault_name.len() > 0 && path.len() >= fault_name.len()) begin
        if (path.substr(path.len() - fault_name.len(), path.len() - 1) == fault_name) begin
          stuck[FAULT_BIT] = 1'b1;
          $display("fakeram7_64x256: %s has bit %0d of word %0d stuck at 1", path, FAULT_BIT, FAULT_WORD);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end else if (addr_in == 6'(FAULT_WORD)) begin
        rd_out <= words[addr_in] | stuck;
      end else begin
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
