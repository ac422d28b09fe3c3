// Probes on the kit clock gate and the SRAM models, for the gate test (+test=gates)
`timescale 1ns / 1ps

module clock_gate_probe (
  input logic GCLK
);
  import bipred_search_bench_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    gate_pulses[name] = 0;
    gate_probes++;
  end

  always @(posedge GCLK) gate_pulses[name]++;

endmodule

// A macro clock edge with ce_in low is a gate left open while the macro is idle
module ram_clock_probe (
  input logic clk,
  input logic ce_in
);
  import bipred_search_bench_pkg::*;

  initial ram_probes++;

  always @(posedge clk) begin
    if (ram_clock_armed) begin
      if (ce_in) begin
        ram_access_edges++;
      end else begin
        if (ram_idle_edges == 0) ram_idle_first = $sformatf("%m at %0.3f ns", $realtime);
        ram_idle_edges++;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_probe u_gate_probe (.GCLK(GCLK));
bind fakeram_256x64 ram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 ram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in));
