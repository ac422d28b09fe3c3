// Two-entry register slice for a valid/ready port
module stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_register;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_taken;
  logic             out_open;

  assign in_ready = ready_register & ~hold;
  assign in_taken = in_valid & in_ready;
  assign out_open = ~out_valid | out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_register <= 1'b1;
    end else if (out_open) begin
      out_valid <= skid_valid | in_taken;
      skid_valid <= 1'b0;
      ready_register <= 1'b1;
    end else if (in_taken) begin
      skid_valid <= 1'b1;
      ready_register <= 1'b0;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_taken & ~out_open) begin
      skid_data <= in_data;
    end
  end

endmodule
