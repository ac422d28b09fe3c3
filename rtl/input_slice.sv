// Input register slice for a valid/ready port that carries a few beats per block.
// The pins go straight into flops: the data is captured every cycle, and valid only
// through the AND with our own ready, so the pins see one flop load each. Ready is
// high at most every other cycle, and only while the output register will be free
// when the captured beat arrives, so a beat is accepted at most once in three cycles.
module input_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             pin_taken;
  logic [WIDTH-1:0] pin_data;
  logic             out_valid_next;
  logic             in_ready_next;
  logic             closed;

  // Capture at the pins
  always_ff @(posedge clk) begin
    pin_taken <= in_valid & ~closed;
    pin_data <= in_data;
  end

  // Control
  always_comb begin
    if (reset) begin
      out_valid_next = 1'b0;
    end else if (pin_taken) begin
      out_valid_next = 1'b1;
    end else begin
      out_valid_next = out_valid & ~out_ready;
    end
  end

  // Ready is raised only after a cycle low and only when the output register is empty
  // in the next cycle, so the beat that it lets in never meets a full output register.
  // The closed flag is a second, inverted copy of ready, so that the pin's flop drives the
  // pin alone and synthesis cannot merge the two.
  assign in_ready_next = closed & ~out_valid_next & ~hold_next;

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
    in_ready <= in_ready_next;
    closed <= ~in_ready_next;
  end

  // Data
  always_ff @(posedge clk) begin
    if (pin_taken) begin
      out_data <= pin_data;
    end
  end

endmodule
