// Register ring node: hop-count frame decode and the working registers
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        hold_ports,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [26:0] config_registers,
  output logic        config_written,
  input  logic        tag_error
);

  localparam logic [2:0] ADDRESS_SEARCH = 3'd0;
  localparam logic [2:0] ADDRESS_LAMBDA = 3'd1;
  localparam logic [2:0] ADDRESS_VIEW = 3'd2;
  localparam logic [2:0] ADDRESS_PASSES = 3'd3;
  localparam logic [2:0] ADDRESS_STATUS = 3'd4;

  // Frame fields
  logic        frame_write;
  logic        frame_done;
  logic [3:0]  frame_hop;
  logic [2:0]  frame_register;
  logic [13:0] frame_data;
  logic        frame_here;
  logic        register_write;

  assign frame_write = in_data[31];
  assign frame_done = in_data[30];
  assign frame_hop = in_data[29:26];
  assign frame_register = in_data[18:16];
  assign frame_data = in_data[13:0];
  assign frame_here = in_valid & ~hold_ports & ~frame_done & (frame_hop == 4'd0);
  assign register_write = frame_here & frame_write & (frame_register <= ADDRESS_PASSES);

  // Registers
  logic [5:0] range_h;
  logic [5:0] range_v;
  logic [7:0] lambda;
  logic [3:0] view_distance;
  logic [2:0] passes;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      range_h <= 6'd8;
      range_v <= 6'd4;
      lambda <= 8'd4;
      view_distance <= 4'd1;
      passes <= 3'd4;
      config_written <= 1'b0;
    end else begin
      config_written <= register_write;
      if (register_write) begin
        case (frame_register)
          ADDRESS_SEARCH: begin
            range_h <= (frame_data[5:0] > 6'd40) ? 6'd40 : frame_data[5:0];
            range_v <= (frame_data[13:8] > 6'd32) ? 6'd32 : frame_data[13:8];
          end
          ADDRESS_LAMBDA: begin
            lambda <= frame_data[7:0];
          end
          ADDRESS_VIEW: begin
            // A view distance of 0 would scale every neighbor disparity to zero, so a write
            // of 0 stores 1, as PASSES does (specification, section Errata).
            view_distance <= (frame_data[3:0] == 4'd0) ? 4'd1 : frame_data[3:0];
          end
          default: begin
            if (frame_data[2:0] == 3'd0) begin
              passes <= 3'd1;
            end else if (frame_data[2:0] > 3'd4) begin
              passes <= 3'd4;
            end else begin
              passes <= frame_data[2:0];
            end
          end
        endcase
      end
    end
  end

  assign config_registers = {passes, view_distance, lambda, range_v, range_h};

  // Read data
  logic [15:0] read_data;

  always_comb begin
    case (frame_register)
      ADDRESS_SEARCH: read_data = {2'd0, range_v, 2'd0, range_h};
      ADDRESS_LAMBDA: read_data = {8'd0, lambda};
      ADDRESS_VIEW:   read_data = {12'd0, view_distance};
      ADDRESS_PASSES: read_data = {13'd0, passes};
      ADDRESS_STATUS: read_data = {15'd0, tag_error};
      default:        read_data = 16'd0;
    endcase
  end

  // Outgoing frame
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~hold_ports;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      out_data <= in_data;
      if (~frame_done) begin
        if (frame_hop != 4'd0) begin
          out_data[29:26] <= frame_hop - 4'd1;
        end else begin
          out_data[30] <= 1'b1;
          if (~frame_write) begin
            out_data[15:0] <= read_data;
          end
        end
      end
    end
  end

endmodule
