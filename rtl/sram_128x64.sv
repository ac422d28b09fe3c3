// Single-port 128x64 SRAM behind its own clock gate
module sram_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // Gate open for an access and during reset
  clock_gate u_gate (
    .clk(clk),
    .enable(ce | reset),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram7_128x64 macro (
    .clk(gated_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
