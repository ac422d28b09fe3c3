// Output register slice for a valid/ready port that carries one beat per block.
// Valid and data leave from flops that drive nothing else, and the pin's ready
// reaches only the two valid flops, never the data enables. The register takes a
// new beat only while it is empty, so it spends one cycle empty after each transfer.
module output_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic out_valid_next;
  logic empty;

  // Control
  always_comb begin
    if (reset) begin
      out_valid_next = 1'b0;
    end else if (!empty) begin
      out_valid_next = ~out_ready;
    end else begin
      out_valid_next = in_valid;
    end
  end

  // The empty flag is a second, inverted copy of valid that serves every use inside, so that
  // the pin's flop drives the pin alone and synthesis cannot merge the two.
  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
    empty <= ~out_valid_next;
  end

  assign in_ready = empty;

  // Data
  always_ff @(posedge clk) begin
    if (empty) begin
      out_data <= in_data;
    end
  end

endmodule
