// Reset synchronizer, pin sampled as data
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic hold_ports,
  output logic hold_ports_next,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Ready outputs drop one cycle before the logic enters reset
  assign hold_ports = stage2 | stage3;
  assign hold_ports_next = stage1 | stage2;
  assign reset = stage3;

endmodule
