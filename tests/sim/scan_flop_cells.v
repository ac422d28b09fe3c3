// Scan flops of the netlist for the scan simulation. Each stands for SDFHxN_ASAP7_75t_{L,R,SL},
// uses the kit's RVT model of the same cell for the function, and delays QN by 10 ps.
// Without that delay a zero-delay simulation lets a flop whose clock comes through more
// buffers or a clock gate sample a neighbour that has already taken the same edge.
// CHAIN and PLACE, set by scan_trace.py, tell the capture probe where the flop sits.
`timescale 1ns/1ps

// At a clock edge with SE low the flop must take D, which QN shows inverted once its
// delay has passed
module scan_capture_probe #(
  parameter int CHAIN = -1,
  parameter int PLACE = -1
) (
  input CLK,
  input SE,
  input D,
  input QN
);
  import scan_capture_pkg::*;

  logic taken;

  always @(posedge CLK) begin
    if (SE !== 1'b1) begin
      taken = D;
      capture_edge(CHAIN, PLACE, SE, D);
      #0.020;
      if (QN !== ~taken) capture_miss(CHAIN, PLACE);
    end
  end
endmodule

module scan_flop_SDFHx1 #(parameter int CHAIN = -1, parameter int PLACE = -1)
    (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx1_ASAP7_75t_R kit_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.010 QN = qn;
  scan_capture_probe #(CHAIN, PLACE) probe (.CLK(CLK), .SE(SE), .D(D), .QN(QN));
endmodule

module scan_flop_SDFHx2 #(parameter int CHAIN = -1, parameter int PLACE = -1)
    (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx2_ASAP7_75t_R kit_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.010 QN = qn;
  scan_capture_probe #(CHAIN, PLACE) probe (.CLK(CLK), .SE(SE), .D(D), .QN(QN));
endmodule

module scan_flop_SDFHx3 #(parameter int CHAIN = -1, parameter int PLACE = -1)
    (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx3_ASAP7_75t_R kit_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.010 QN = qn;
  scan_capture_probe #(CHAIN, PLACE) probe (.CLK(CLK), .SE(SE), .D(D), .QN(QN));
endmodule

module scan_flop_SDFHx4 #(parameter int CHAIN = -1, parameter int PLACE = -1)
    (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx4_ASAP7_75t_R kit_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.010 QN = qn;
  scan_capture_probe #(CHAIN, PLACE) probe (.CLK(CLK), .SE(SE), .D(D), .QN(QN));
endmodule
