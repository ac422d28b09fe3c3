// Turns each request into a job for the refinement controller, with the window
// centers, the slot bases, the configuration staged when the header was taken
// and up to eight start pairs. Once the entries are in, a small sequencer
// scales each neighbor disparity on a shift-and-add multiplier and then looks
// every disparity candidate up in the base-view entries, one step per cycle.
// Pairs pass through a two-stage append pipeline (offset, then clamp) into the
// start list, which holds still until the job is taken.
module candidate_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             request_valid,
  output logic             request_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]      request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             config_valid,
  input  logic [26:0]      config_staged,
  output logic             job_valid,
  input  logic             job_take,
  output logic [39:0]      job_centers,
  output logic [3:0]       job_temporal_base,
  output logic [3:0]       job_disparity_base,
  output logic [3:0]       job_start_count,
  output logic [7:0][27:0] job_start_pairs,
  output logic [22:0]      job_config
);

  typedef enum logic [3:0] {
    HEADER,
    COLLECT,
    SCALE_SETUP,
    FACTOR_MULTIPLY,
    FACTOR_ROUND,
    VECTOR_SETUP,
    VECTOR_MULTIPLY,
    VECTOR_ROUND,
    VECTOR_CLIP,
    NEIGHBOR_PUSH,
    LOOKUP_SETUP,
    LOOKUP_POSITION,
    LOOKUP_DIFFERENCE,
    LOOKUP_CHECK,
    FINISH
  } state_t;

  state_t state;

  // Request beat fields
  logic [1:0] beat_kind;
  logic       beat_last;
  logic       beat_taken;
  logic       header_taken;
  logic       neighbor_taken;
  logic       base_taken;

  assign beat_kind = request_data[95:94];
  assign beat_last = request_data[93];

  // Header, configuration and entries
  logic signed [9:0]  temporal_center_x;
  logic signed [9:0]  temporal_center_y;
  logic signed [9:0]  disparity_center_x;
  logic signed [9:0]  disparity_center_y;
  logic [3:0]         temporal_base;
  logic [3:0]         disparity_base;
  logic [11:0]        block_x;
  logic [11:0]        block_y;
  logic [26:0]        block_config;
  logic signed [3:0]  view_distance;

  logic signed [9:0]  neighbor_temporal_x [4];
  logic signed [9:0]  neighbor_temporal_y [4];
  logic signed [9:0]  neighbor_disparity_x [4];
  logic signed [9:0]  neighbor_disparity_y [4];
  logic signed [3:0]  neighbor_distance [4];
  logic [2:0]         neighbor_count;

  logic signed [9:0]  base_temporal_x [4];
  logic signed [9:0]  base_temporal_y [4];
  logic [11:0]        base_position_x [4];
  logic [11:0]        base_position_y [4];
  logic [2:0]         base_count;

  assign view_distance = block_config[23:20];

  // Sequencer registers
  logic [2:0]         neighbor_index;
  logic [2:0]         candidate_index;
  logic [1:0]         base_index;
  logic               component;
  logic signed [9:0]  current_x;
  logic signed [9:0]  current_y;

  logic [14:0]        multiplicand;
  logic [9:0]         multiplier;
  logic [20:0]        product;
  logic [3:0]         multiply_steps;
  logic               factor_negative;
  logic [11:0]        factor_magnitude;
  logic               product_negative;
  logic [12:0]        rounded;

  logic signed [13:0] position_x;
  logic signed [13:0] position_y;
  logic [9:0]         coarse_difference_x;
  logic [9:0]         coarse_difference_y;
  logic               base_hit;

  // Start list and append pipeline
  logic [3:0]         pair_count;
  logic [27:0]        pair_list [1:7];
  logic               append_valid;
  logic [2:0]         append_index;
  logic signed [10:0] append_temporal_x;
  logic signed [10:0] append_temporal_y;
  logic signed [10:0] append_disparity_x;
  logic signed [10:0] append_disparity_y;
  logic               push;
  logic signed [9:0]  push_temporal_x;
  logic signed [9:0]  push_temporal_y;

  // Helpers
  function automatic logic [14:0] distance_reciprocal(input logic [3:0] magnitude);
    // (16384 + (|td| >> 1)) / |td| for |td| = 1 .. 8
    case (magnitude)
      4'd1:    distance_reciprocal = 15'd16384;
      4'd2:    distance_reciprocal = 15'd8192;
      4'd3:    distance_reciprocal = 15'd5461;
      4'd4:    distance_reciprocal = 15'd4096;
      4'd5:    distance_reciprocal = 15'd3277;
      4'd6:    distance_reciprocal = 15'd2731;
      4'd7:    distance_reciprocal = 15'd2341;
      default: distance_reciprocal = 15'd2048;
    endcase
  endfunction

  function automatic logic [3:0] magnitude4(input logic signed [3:0] value);
    magnitude4 = value[3] ? 4'(-value) : 4'(value);
  endfunction

  function automatic logic [9:0] magnitude10(input logic signed [9:0] value);
    magnitude10 = value[9] ? 10'(-value) : 10'(value);
  endfunction

  function automatic logic [6:0] clamp_offset(input logic signed [10:0] value, input logic signed [10:0] limit);
    if (value > limit) begin
      clamp_offset = 7'(limit);
    end else if (value < -limit) begin
      clamp_offset = 7'(-limit);
    end else begin
      clamp_offset = 7'(value);
    end
  endfunction

  function automatic logic [9:0] rounded_vector(input logic [12:0] value, input logic negative);
    if (negative) begin
      rounded_vector = (value >= 13'd512) ? 10'h200 : 10'(-value[9:0]);
    end else begin
      rounded_vector = (value > 13'd511) ? 10'h1ff : value[9:0];
    end
  endfunction

  function automatic logic [3:0] slot_base(input logic [3:0] value);
    slot_base = (value >= 4'd12) ? value - 4'd12 : value;
  endfunction

  // Request handshake
  always_comb begin
    case (state)
      HEADER:  request_ready = (beat_kind != 2'd0) | (~job_valid & config_valid);
      COLLECT: request_ready = (beat_kind != 2'd0);
      default: request_ready = 1'b0;
    endcase
  end

  assign beat_taken = request_valid & request_ready;
  assign header_taken = beat_taken & (state == HEADER) & (beat_kind == 2'd0);
  assign neighbor_taken = request_valid & (state == COLLECT) & (beat_kind == 2'd1) & ~neighbor_count[2];
  assign base_taken = request_valid & (state == COLLECT) & (beat_kind == 2'd2) & ~base_count[2];

  // Lookup hit and pair sources
  assign base_hit = (coarse_difference_x == 10'd0) & (coarse_difference_y == 10'd0);
  assign push = (state == NEIGHBOR_PUSH) | ((state == LOOKUP_CHECK) & base_hit);
  assign push_temporal_x = (state == NEIGHBOR_PUSH) ? neighbor_temporal_x[neighbor_index[1:0]] : base_temporal_x[base_index];
  assign push_temporal_y = (state == NEIGHBOR_PUSH) ? neighbor_temporal_y[neighbor_index[1:0]] : base_temporal_y[base_index];

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
      job_valid <= 1'b0;
      neighbor_count <= 3'd0;
      base_count <= 3'd0;
      pair_count <= 4'd1;
      neighbor_index <= 3'd0;
      candidate_index <= 3'd0;
      base_index <= 2'd0;
      component <= 1'b0;
      multiply_steps <= 4'd0;
    end else begin
      if (job_take) begin
        job_valid <= 1'b0;
      end

      case (state)
        HEADER: begin
          if (header_taken) begin
            neighbor_count <= 3'd0;
            base_count <= 3'd0;
            pair_count <= 4'd1;
            neighbor_index <= 3'd0;
            state <= beat_last ? SCALE_SETUP : COLLECT;
          end
        end

        // A header inside a request ends it and is left for the next one
        COLLECT: begin
          if (request_valid & (beat_kind == 2'd0)) begin
            state <= SCALE_SETUP;
          end else if (beat_taken) begin
            if (neighbor_taken) begin
              neighbor_count <= neighbor_count + 3'd1;
            end
            if (base_taken) begin
              base_count <= base_count + 3'd1;
            end
            if (beat_last) begin
              state <= SCALE_SETUP;
            end
          end
        end

        SCALE_SETUP: begin
          if (neighbor_index == neighbor_count) begin
            candidate_index <= 3'd0;
            state <= LOOKUP_SETUP;
          end else if ((neighbor_distance[neighbor_index[1:0]] == 4'sd0) | (neighbor_distance[neighbor_index[1:0]] == view_distance)) begin
            state <= NEIGHBOR_PUSH;
          end else begin
            multiply_steps <= 4'd4;
            state <= FACTOR_MULTIPLY;
          end
        end

        FACTOR_MULTIPLY: begin
          multiply_steps <= multiply_steps - 4'd1;
          if (multiply_steps == 4'd1) begin
            state <= FACTOR_ROUND;
          end
        end

        FACTOR_ROUND: begin
          component <= 1'b0;
          state <= VECTOR_SETUP;
        end

        VECTOR_SETUP: begin
          multiply_steps <= 4'd10;
          state <= VECTOR_MULTIPLY;
        end

        VECTOR_MULTIPLY: begin
          multiply_steps <= multiply_steps - 4'd1;
          if (multiply_steps == 4'd1) begin
            state <= VECTOR_ROUND;
          end
        end

        VECTOR_ROUND: begin
          state <= VECTOR_CLIP;
        end

        VECTOR_CLIP: begin
          component <= 1'b1;
          state <= component ? NEIGHBOR_PUSH : VECTOR_SETUP;
        end

        NEIGHBOR_PUSH: begin
          pair_count <= pair_count + 4'd1;
          neighbor_index <= neighbor_index + 3'd1;
          state <= SCALE_SETUP;
        end

        // Candidate 0 is the disparity window center, then the scaled neighbors
        LOOKUP_SETUP: begin
          if ((candidate_index > neighbor_count) | (pair_count == 4'd8) | (base_count == 3'd0)) begin
            state <= FINISH;
          end else begin
            state <= LOOKUP_POSITION;
          end
        end

        LOOKUP_POSITION: begin
          base_index <= 2'd0;
          state <= LOOKUP_DIFFERENCE;
        end

        LOOKUP_DIFFERENCE: begin
          state <= LOOKUP_CHECK;
        end

        LOOKUP_CHECK: begin
          if (base_hit | ({1'b0, base_index} == base_count - 3'd1)) begin
            candidate_index <= candidate_index + 3'd1;
            state <= LOOKUP_SETUP;
          end else begin
            base_index <= base_index + 2'd1;
            state <= LOOKUP_DIFFERENCE;
          end
          if (base_hit) begin
            pair_count <= pair_count + 4'd1;
          end
        end

        FINISH: begin
          job_valid <= 1'b1;
          state <= HEADER;
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Header and configuration capture
  always_ff @(posedge clk) begin
    if (header_taken) begin
      temporal_center_x <= request_data[9:0];
      temporal_center_y <= request_data[19:10];
      disparity_center_x <= request_data[29:20];
      disparity_center_y <= request_data[39:30];
      temporal_base <= slot_base(request_data[43:40]);
      disparity_base <= slot_base(request_data[47:44]);
      block_x <= request_data[59:48];
      block_y <= request_data[71:60];
      block_config <= config_staged;
    end
  end

  // Entry capture
  always_ff @(posedge clk) begin
    if (neighbor_taken) begin
      neighbor_temporal_x[neighbor_count[1:0]] <= request_data[9:0];
      neighbor_temporal_y[neighbor_count[1:0]] <= request_data[19:10];
      neighbor_distance[neighbor_count[1:0]] <= request_data[43:40];
    end
    if (base_taken) begin
      base_temporal_x[base_count[1:0]] <= request_data[9:0];
      base_temporal_y[base_count[1:0]] <= request_data[19:10];
      base_position_x[base_count[1:0]] <= request_data[31:20];
      base_position_y[base_count[1:0]] <= request_data[43:32];
    end
  end

  // Neighbor disparities are replaced by their scaled values once they are pushed
  always_ff @(posedge clk) begin
    if (neighbor_taken) begin
      neighbor_disparity_x[neighbor_count[1:0]] <= request_data[29:20];
      neighbor_disparity_y[neighbor_count[1:0]] <= request_data[39:30];
    end else if (state == NEIGHBOR_PUSH) begin
      neighbor_disparity_x[neighbor_index[1:0]] <= current_x;
      neighbor_disparity_y[neighbor_index[1:0]] <= current_y;
    end
  end

  // Disparity candidate
  always_ff @(posedge clk) begin
    case (state)
      SCALE_SETUP: begin
        current_x <= neighbor_disparity_x[neighbor_index[1:0]];
        current_y <= neighbor_disparity_y[neighbor_index[1:0]];
      end
      VECTOR_CLIP: begin
        if (component) begin
          current_y <= rounded_vector(rounded, product_negative);
        end else begin
          current_x <= rounded_vector(rounded, product_negative);
        end
      end
      LOOKUP_SETUP: begin
        if (candidate_index == 3'd0) begin
          current_x <= disparity_center_x;
          current_y <= disparity_center_y;
        end else begin
          current_x <= neighbor_disparity_x[2'(candidate_index - 3'd1)];
          current_y <= neighbor_disparity_y[2'(candidate_index - 3'd1)];
        end
      end
      default: begin
      end
    endcase
  end

  // Shift-and-add multiplier, multiplier bits taken from the top
  always_ff @(posedge clk) begin
    case (state)
      SCALE_SETUP: begin
        multiplicand <= distance_reciprocal(magnitude4(neighbor_distance[neighbor_index[1:0]]));
        multiplier <= {magnitude4(view_distance), 6'd0};
        product <= 21'd0;
        factor_negative <= view_distance[3] ^ neighbor_distance[neighbor_index[1:0]][3];
      end
      VECTOR_SETUP: begin
        multiplicand <= {3'd0, factor_magnitude};
        multiplier <= magnitude10(component ? current_y : current_x);
        product <= 21'd0;
        product_negative <= factor_negative ^ (component ? current_y[9] : current_x[9]);
      end
      FACTOR_MULTIPLY, VECTOR_MULTIPLY: begin
        product <= {product[19:0], 1'b0} + (multiplier[9] ? {6'd0, multiplicand} : 21'd0);
        multiplier <= {multiplier[8:0], 1'b0};
      end
      default: begin
      end
    endcase
  end

  // Rounding of the factor and of the scaled component
  always_ff @(posedge clk) begin
    if (state == FACTOR_ROUND) begin
      // We leave out the clip to -4096 .. 4095 of the formula, because |tb| <= 8 keeps the factor within 2048
      factor_magnitude <= 12'((product + (factor_negative ? 21'd31 : 21'd32)) >> 6);
    end
    if (state == VECTOR_ROUND) begin
      rounded <= 13'((product + 21'd127) >> 8);
    end
  end

  // Base-view lookup, a hit when the position lies 0 to 15 pixels past the entry
  always_ff @(posedge clk) begin
    if (state == LOOKUP_POSITION) begin
      position_x <= $signed({2'd0, block_x}) + 14'sd8 + 14'(current_x);
      position_y <= $signed({2'd0, block_y}) + 14'sd8 + 14'(current_y);
    end
    if (state == LOOKUP_DIFFERENCE) begin
      coarse_difference_x <= 10'((position_x - $signed({2'd0, base_position_x[base_index]})) >>> 4);
      coarse_difference_y <= 10'((position_y - $signed({2'd0, base_position_y[base_index]})) >>> 4);
    end
  end

  // Append, stage 1: window offsets
  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      append_index <= pair_count[2:0];
      append_temporal_x <= 11'(push_temporal_x) - 11'(temporal_center_x);
      append_temporal_y <= 11'(push_temporal_y) - 11'(temporal_center_y);
      append_disparity_x <= 11'(current_x) - 11'(disparity_center_x);
      append_disparity_y <= 11'(current_y) - 11'(disparity_center_y);
    end
  end

  // Append, stage 2: clamp into the window
  always_ff @(posedge clk) begin
    if (append_valid) begin
      pair_list[append_index] <= {
        clamp_offset(append_disparity_y, 11'sd32),
        clamp_offset(append_disparity_x, 11'sd40),
        clamp_offset(append_temporal_y, 11'sd32),
        clamp_offset(append_temporal_x, 11'sd40)
      };
    end
  end

  // Job
  assign job_centers = {disparity_center_y, disparity_center_x, temporal_center_y, temporal_center_x};
  assign job_temporal_base = temporal_base;
  assign job_disparity_base = disparity_base;
  assign job_start_count = pair_count;
  assign job_config = {block_config[26:24], block_config[19:0]};

  always_comb begin
    job_start_pairs[0] = 28'd0;
    for (int i = 1; i < 8; i++) begin
      job_start_pairs[i] = pair_list[i];
    end
  end

endmodule
