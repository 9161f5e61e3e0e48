module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  string        path;
  logic         victim_forced;

  initial begin
    path = $sformatf("%m");
  end

  // read-first: a write returns the old word, and rd_out holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 64'(bist_fault_pkg::read_word(path, int'(addr_in), 256'(mem[addr_in])));
      if (we_in) begin
        mem[addr_in] <= wd_in;
        victim_forced <= bist_fault_pkg::write_word(path, int'(addr_in), 256'(mem[addr_in]), 256'(wd_in));
      end
    end
  end

endmodule
