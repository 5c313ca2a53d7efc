// Models of the two slice SRAMs for the lockstep run only. The project's
// models read X from an unwritten word and after a cycle without a read,
// where the real array's value is undefined; here both are a fixed choice
// (words start at 0, the output holds its last read), the same in both
// designs, so that the RTL's and the netlist's outputs can be compared bit
// for bit. The write and read timing is that of the project's models.
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  reg [63:0] mem [0:127];
  initial begin
    rd_out = '0;
    for (int i = 0; i < 128; i++) mem[i] = '0;
  end
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  reg [255:0] mem [0:63];
  initial begin
    rd_out = '0;
    for (int i = 0; i < 64; i++) mem[i] = '0;
  end
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
