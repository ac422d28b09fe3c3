// One SATD lane. It takes one block row per cycle, forms the residual against
// the rounded bi-prediction, applies the horizontal Hadamard and accumulates the
// vertical transform into 64 coefficient registers per 4-row strip. After each
// strip the coefficient magnitudes are reduced in two stages and added into the
// candidate's SATD, which is registered together with satd_valid after row 15.
module satd_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         row_valid,
  input  logic [3:0]   row_index,
  input  logic [127:0] searched_row,
  input  logic [127:0] held_row,
  input  logic [127:0] source_row,
  output logic         satd_valid,
  output logic [18:0]  satd
);

  logic gated_clk;
  logic busy;

  // Stage 1 registers
  logic              residual_valid;
  logic [3:0]        residual_row;
  logic signed [8:0] residual [16];
  logic signed [10:0] residual_wide [16];

  // Stage 2 registers
  logic               horizontal_valid;
  logic [3:0]         horizontal_row;
  logic signed [10:0] horizontal [16];

  // Stage 3 registers
  logic               strip_done;
  logic [1:0]         strip_index;
  logic signed [12:0] coefficient [64];

  // Stage 4 registers
  logic        partial_valid;
  logic [1:0]  partial_strip;
  logic [14:0] partial_sum [8];
  logic [14:0] partial [8];

  // Stage 5 sum, twice the SATD of the strips so far
  logic [19:0] strip_sum;
  logic [19:0] satd_twice;

  assign busy = row_valid | residual_valid | horizontal_valid | strip_done | partial_valid | satd_valid;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy | reset),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Valid and row tags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      strip_done <= 1'b0;
      partial_valid <= 1'b0;
      satd_valid <= 1'b0;
    end else begin
      residual_valid <= row_valid;
      horizontal_valid <= residual_valid;
      strip_done <= horizontal_valid & (horizontal_row[1:0] == 2'd3);
      partial_valid <= strip_done;
      satd_valid <= partial_valid & (partial_strip == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    residual_row <= row_index;
    horizontal_row <= residual_row;
    strip_index <= horizontal_row[3:2];
    partial_strip <= strip_index;
  end

  // Stage 1: residual against the rounded average
  // Written as (2s - p - q) >>> 1, which equals s - ((p + q + 1) >> 1) with one adder.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      residual[i] <= 9'(($signed({2'b00, source_row[8*i +: 8], 1'b0}) - $signed({3'b000, searched_row[8*i +: 8]}) - $signed({3'b000, held_row[8*i +: 8]})) >>> 1);
    end
  end

  // Stage 2: horizontal 4-point Hadamard
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residual_wide[i] = 11'(residual[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < 4; g++) begin
      horizontal[4*g + 0] <= residual_wide[4*g] + residual_wide[4*g + 1] + residual_wide[4*g + 2] + residual_wide[4*g + 3];
      horizontal[4*g + 1] <= residual_wide[4*g] - residual_wide[4*g + 1] + residual_wide[4*g + 2] - residual_wide[4*g + 3];
      horizontal[4*g + 2] <= residual_wide[4*g] + residual_wide[4*g + 1] - residual_wide[4*g + 2] - residual_wide[4*g + 3];
      horizontal[4*g + 3] <= residual_wide[4*g] - residual_wide[4*g + 1] - residual_wide[4*g + 2] + residual_wide[4*g + 3];
    end
  end

  // Stage 3: vertical transform, coefficient index 16 * block + 4 * vertical + horizontal
  // The first row of a strip loads instead of adding.
  always_ff @(posedge gated_clk) begin
    if (horizontal_valid) begin
      for (int g = 0; g < 4; g++) begin
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            if (horizontal_row[1:0] == 2'd0) begin
              coefficient[16*g + 4*u + v] <= 13'(horizontal[4*g + v]);
            end else if (((u & 1) != 0 && horizontal_row[0]) ^ ((u & 2) != 0 && horizontal_row[1])) begin
              coefficient[16*g + 4*u + v] <= coefficient[16*g + 4*u + v] - 13'(horizontal[4*g + v]);
            end else begin
              coefficient[16*g + 4*u + v] <= coefficient[16*g + 4*u + v] + 13'(horizontal[4*g + v]);
            end
          end
        end
      end
    end
  end

  // Stage 4: magnitudes summed over half sub-blocks
  // A magnitude is taken as the ones' complement plus the sign bit, so each sum stays one adder tree.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      partial_sum[p] = '0;
      for (int c = 0; c < 8; c++) begin
        partial_sum[p] = partial_sum[p] + 15'(coefficient[8*p + c][11:0] ^ {12{coefficient[8*p + c][12]}}) + 15'(coefficient[8*p + c][12]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (strip_done) begin
      partial <= partial_sum;
    end
  end

  // Stage 5: strip SATD added into the candidate
  // Per sub-block (s + 1) >> 1 is summed as (s + s[0]) / 2, so we add the parity of each
  // sub-block and keep twice the SATD, whose low bit is always zero.
  always_comb begin
    strip_sum = partial_strip == 2'd0 ? 20'd0 : satd_twice;
    for (int p = 0; p < 8; p++) begin
      strip_sum = strip_sum + 20'(partial[p]);
    end
    for (int b = 0; b < 4; b++) begin
      strip_sum = strip_sum + 20'(partial[2*b][0] ^ partial[2*b + 1][0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid) begin
      satd_twice <= strip_sum;
    end
  end

  assign satd = satd_twice[19:1];

endmodule
