// Refinement controller. It starts a block when its request and all three stores
// are ready, walks the start groups and the refinement passes, and issues one read
// command per row with the bank word addresses already formed. Each group's lane
// offsets, validity, rates and next-phase read setups are prepared while its rows
// are in the lanes, so that the compare can update the best pair in one cycle and
// the first read at the new center follows two cycles later.
module refine_ctrl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  // Parsed request
  input  logic                   job_valid,
  output logic                   job_take,
  input  logic [39:0]            job_centers,
  input  logic [3:0]             job_temporal_base,
  input  logic [3:0]             job_disparity_base,
  input  logic [3:0]             job_start_count,
  input  logic [7:0][27:0]       job_start_pairs,
  input  logic [22:0]            job_config,

  // Store control
  input  logic                   temporal_loaded,
  input  logic                   disparity_loaded,
  input  logic                   source_loaded,
  output logic                   block_start,
  output logic                   release_temporal,
  output logic                   release_disparity,
  output logic                   idle_pair_busy,

  // Read command
  output logic                   read_valid,
  output logic [3:0]             read_row,
  output logic                   read_search_temporal,
  output logic                   read_held_copy,
  output logic                   read_copy_write,
  output logic [3:0][7:0]        temporal_address,
  output logic [1:0]             temporal_first_bank,
  output logic [2:0]             temporal_shift,
  output logic [3:0][7:0]        disparity_address,
  output logic [1:0]             disparity_first_bank,
  output logic [2:0]             disparity_shift,

  // Lanes
  input  logic [LANES-1:0]       lane_satd_valid,
  input  logic [LANES-1:0][18:0] lane_satd,

  // Result
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data
);

  localparam logic [23:0] COST_MAX = 24'hffffff;

  // Read setup of one window: physical column (0 to 95) and the words of row slots 0, 1 and 2
  typedef struct packed {
    logic [6:0] column;
    logic [7:0] word0;
    logic [7:0] word1;
    logic [7:0] word2;
  } setup_t;

  // Group position and flags
  typedef struct packed {
    logic [2:0]        phase;
    logic signed [7:0] temporal_x;
    logic signed [7:0] temporal_y;
    logic signed [7:0] disparity_x;
    logic signed [7:0] disparity_y;
    logic              last_in_phase;
    logic              last_in_block;
    logic              held_copy;
    logic              release_held;
  } group_t;

  typedef struct packed {
    logic [2:0]        phase;
    logic signed [7:0] temporal_x;
    logic signed [7:0] temporal_y;
    logic signed [7:0] disparity_x;
    logic signed [7:0] disparity_y;
    logic              last_in_phase;
    logic              last_in_block;
  } flight_t;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    SEARCH,
    RESULT
  } block_state_t;

  function automatic logic [6:0] wrap_column(logic signed [8:0] sum);
    if (sum < -9'sd96) begin
      return 7'(sum + 9'sd192);
    end else if (sum < 0) begin
      return 7'(sum + 9'sd96);
    end else if (sum >= 9'sd192) begin
      return 7'(sum - 9'sd192);
    end else if (sum >= 9'sd96) begin
      return 7'(sum - 9'sd96);
    end
    return 7'(sum);
  endfunction

  // Bank b reads slot word (m or m + 1) of the row, with m = first slot div 4
  function automatic logic [3:0][7:0] bank_words(setup_t setup);
    logic [1:0] first_bank;
    logic [1:0] group;
    logic [1:0] offset;
    first_bank = setup.column[4:3];
    group = setup.column[6:5];
    for (int b = 0; b < 4; b++) begin
      if (2'(b) >= first_bank) begin
        offset = group;
      end else begin
        offset = group == 2'd2 ? 2'd0 : group + 2'd1;
      end
      case (offset)
        2'd0: bank_words[b] = setup.word0;
        2'd1: bank_words[b] = setup.word1;
        default: bank_words[b] = setup.word2;
      endcase
    end
  endfunction

  function automatic logic [4:0] vector_bits(logic signed [7:0] value);
    logic [7:0] magnitude;
    logic [4:0] length;
    magnitude = value < 0 ? 8'(-value) : 8'(value);
    length = 5'd1;
    for (int i = 0; i < 8; i++) begin
      if (magnitude[i]) begin
        length = 5'(2 * i + 3);
      end
    end
    return length;
  endfunction

  function automatic logic inside_window(logic signed [7:0] x, logic signed [7:0] y);
    return x >= -8'sd40 && x <= 8'sd40 && y >= -8'sd32 && y <= 8'sd32;
  endfunction

  block_state_t state;

  // Block registers
  logic [39:0]            centers;
  logic [3:0]             temporal_base;
  logic [3:0]             disparity_base;
  logic [3:0]             start_count;
  logic [7:0][27:0]       start_pairs;
  logic [5:0]             range_h;
  logic [5:0]             range_v;
  logic [7:0]             lambda;
  logic [2:0]             passes;
  logic [6:0]             temporal_held_column;
  logic [6:0]             disparity_held_column;
  logic [6:0]             temporal_center_column;
  logic [6:0]             disparity_center_column;
  logic [7:0]             center_row;
  logic                   single_group_pass;
  logic                   copy_enabled;

  // Walker: position of the next group to prepare
  logic                   walk_valid;
  logic                   walk_skip;
  logic [2:0]             walk_phase;
  logic [2:0]             walk_index;
  logic [6:0]             walk_row;
  logic [7:0]             walk_column;
  logic [1:0]             walk_count;
  logic signed [7:0]      walk_row_start;
  logic signed [7:0]      walk_temporal_x;
  logic signed [7:0]      walk_temporal_y;
  logic signed [7:0]      walk_disparity_x;
  logic signed [7:0]      walk_disparity_y;
  logic                   walk_searches_temporal;
  logic                   walk_row_last;
  logic                   walk_column_last;
  logic                   walk_last_pass;
  group_t                 walk_group;

  // Setup pipeline
  logic                   setup1_valid;
  group_t                 setup1_group;
  logic [6:0]             setup1_temporal_column;
  logic [6:0]             setup1_disparity_column;
  logic [7:0]             setup1_temporal_row;
  logic [7:0]             setup1_disparity_row;
  logic                   setup2_valid;
  group_t                 setup2_group;
  setup_t                 setup2_temporal;
  setup_t                 setup2_disparity;
  logic                   setup1_take;
  logic                   setup2_take;

  // Issue
  group_t                 issue_group;
  logic                   issue_next;
  logic                   turn_issue;

  // In-flight group, lane preparation
  flight_t                flight_group;
  logic                   flight_refresh;
  logic                   flight_searches_temporal;
  logic                   flight_next_searches_temporal;
  logic signed [7:0]      flight_searched_x;
  logic signed [7:0]      flight_searched_y;
  logic signed [7:0]      flight_held_x;
  logic signed [7:0]      flight_held_y;
  logic                   searched_is_center;
  logic [6:0]             common_bits;
  logic [6:0]             searched_constant;
  logic [6:0]             held_constant;

  logic                   lanes_refresh;
  logic                   lanes_searches_temporal;
  logic                   lanes_last_in_phase;
  logic                   lanes_last_in_block;
  logic [2:0]             lanes_phase;
  logic signed [7:0]      lanes_searched_y;
  logic signed [7:0]      lanes_held_x;
  logic signed [7:0]      lanes_held_y;
  logic [LANES-1:0]       lanes_inside;
  logic signed [7:0]      lanes_x [LANES];
  logic [6:0]             lanes_bits [LANES];
  logic [6:0]             lanes_next_column [LANES];
  logic [7:0]             lanes_next_row;
  logic [6:0]             lanes_held_next_column;
  logic [7:0]             lanes_held_next_row;

  logic                   rated_refresh;
  logic                   rated_searches_temporal;
  logic                   rated_last_in_phase;
  logic                   rated_last_in_block;
  logic [2:0]             rated_phase;
  logic signed [7:0]      rated_searched_y;
  logic signed [7:0]      rated_held_x;
  logic signed [7:0]      rated_held_y;
  logic [LANES-1:0]       rated_inside;
  logic signed [7:0]      rated_x [LANES];
  logic [14:0]            rated_rate [LANES];
  logic [6:0]             rated_next_column [LANES];
  logic [7:0]             rated_next_word;
  logic [6:0]             rated_held_next_column;
  logic [7:0]             rated_held_next_word;

  // Cost and compare
  logic                   cost_valid;
  logic [23:0]            cost [LANES];
  logic [LANES-1:0]       beats_best;
  logic [LANES-1:0][LANES-1:0] lower_lane;
  logic [LANES-1:0][25:0] best_margin;
  logic [LANES-1:0][LANES-1:0][25:0] lane_margin;
  logic [LANES-1:0]       winner;
  logic                   compared;
  logic                   compared_last_in_phase;
  logic                   compared_last_in_block;
  logic [2:0]             compared_phase;

  // Best pair and the read setups of its vectors for the next phase
  logic signed [7:0]      best_temporal_x;
  logic signed [7:0]      best_temporal_y;
  logic signed [7:0]      best_disparity_x;
  logic signed [7:0]      best_disparity_y;
  logic [23:0]            best_cost;
  setup_t                 best_next_temporal;
  setup_t                 best_next_disparity;

  // Turn
  logic [2:0]             turn_phase;
  logic                   turn_searches_temporal;
  logic signed [7:0]      turn_temporal_x;
  logic signed [7:0]      turn_temporal_y;
  logic signed [7:0]      turn_disparity_x;
  logic signed [7:0]      turn_disparity_y;

  logic [5:0]             job_range_h;
  logic [5:0]             job_range_v;
  logic                   start_ready;
  logic                   release_held_now;
  logic                   release_end_now;
  logic                   held_is_temporal;

  // Block control
  assign job_range_h = job_config[5:0];
  assign job_range_v = job_config[11:6];
  assign start_ready = state == IDLE & job_valid & temporal_loaded & disparity_loaded & source_loaded & result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      block_start <= 1'b0;
      job_take <= 1'b0;
    end else begin
      block_start <= start_ready;
      job_take <= start_ready;
      case (state)
        IDLE: begin
          if (start_ready) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= SEARCH;
        end
        SEARCH: begin
          if (compared & compared_last_in_block) begin
            state <= RESULT;
          end
        end
        default: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count <= 4'd1;
      range_h <= '0;
      range_v <= '0;
      lambda <= '0;
      passes <= 3'd1;
      temporal_base <= '0;
      disparity_base <= '0;
    end else if (start_ready) begin
      start_count <= job_start_count;
      range_h <= job_range_h;
      range_v <= job_range_v;
      lambda <= job_config[19:12];
      passes <= job_config[22:20];
      temporal_base <= job_temporal_base;
      disparity_base <= job_disparity_base;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ready) begin
      centers <= job_centers;
      start_pairs <= job_start_pairs;
    end
  end

  // Block constants, settled during SETUP
  always_ff @(posedge clk) begin
    temporal_held_column <= wrap_column(9'sd40 + $signed({2'b00, temporal_base, 3'b000}));
    disparity_held_column <= wrap_column(9'sd40 + $signed({2'b00, disparity_base, 3'b000}));
    temporal_center_column <= wrap_column($signed({2'b00, temporal_held_column}) - $signed({3'b000, range_h}));
    disparity_center_column <= wrap_column($signed({2'b00, disparity_held_column}) - $signed({3'b000, range_h}));
    center_row <= 8'd32 - {2'b00, range_v};
    single_group_pass <= range_v == 6'd0 && 7'(LANES) > {range_h, 1'b0};
    copy_enabled <= range_v != 6'd0 || {1'b0, range_h} >= 7'(LANES);
  end

  // Walker
  assign walk_searches_temporal = walk_phase == 3'd0 || walk_phase[0];
  assign walk_row_last = walk_row == {range_v, 1'b0};
  assign walk_column_last = walk_column + 8'(LANES) > {1'b0, range_h, 1'b0};
  assign walk_last_pass = walk_phase == passes;

  always_comb begin
    walk_group.phase = walk_phase;
    walk_group.temporal_x = walk_temporal_x;
    walk_group.temporal_y = walk_temporal_y;
    walk_group.disparity_x = walk_disparity_x;
    walk_group.disparity_y = walk_disparity_y;
    if (walk_phase == 3'd0) begin
      walk_group.last_in_phase = {1'b0, walk_index} == start_count - 4'd1;
    end else begin
      walk_group.last_in_phase = walk_row_last & walk_column_last;
    end
    walk_group.last_in_block = walk_group.last_in_phase & walk_last_pass;
    walk_group.held_copy = walk_last_pass & walk_count >= 2'd2;
    walk_group.release_held = walk_last_pass & walk_count == 2'd2;
  end

  assign setup1_take = walk_valid & ~walk_skip & (~setup1_valid | setup2_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_skip <= 1'b0;
      walk_phase <= '0;
      walk_index <= '0;
      walk_row <= '0;
      walk_column <= '0;
      walk_count <= '0;
    end else if (state == SETUP) begin
      walk_valid <= 1'b1;
      walk_skip <= 1'b0;
      walk_phase <= '0;
      walk_index <= '0;
      walk_row <= '0;
      walk_column <= '0;
      walk_count <= '0;
    end else if (turn_issue) begin
      // The first group of the pass is issued from the best pair, so the walker steps past it
      walk_valid <= ~single_group_pass;
      walk_skip <= 1'b1;
      walk_phase <= turn_phase;
      walk_row <= '0;
      walk_column <= '0;
      walk_count <= '0;
    end else if (walk_skip | setup1_take) begin
      walk_skip <= 1'b0;
      if (walk_group.last_in_phase) begin
        walk_valid <= 1'b0;
      end else if (walk_phase == 3'd0) begin
        walk_index <= walk_index + 3'd1;
      end else begin
        walk_count <= walk_count == 2'd3 ? 2'd3 : walk_count + 2'd1;
        if (walk_column_last) begin
          walk_row <= walk_row + 7'd1;
          walk_column <= '0;
        end else begin
          walk_column <= walk_column + 8'(LANES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      walk_temporal_x <= 8'($signed(start_pairs[0][6:0]));
      walk_temporal_y <= 8'($signed(start_pairs[0][13:7]));
      walk_disparity_x <= 8'($signed(start_pairs[0][20:14]));
      walk_disparity_y <= 8'($signed(start_pairs[0][27:21]));
    end else if (turn_issue) begin
      walk_temporal_x <= turn_temporal_x;
      walk_temporal_y <= turn_temporal_y;
      walk_disparity_x <= turn_disparity_x;
      walk_disparity_y <= turn_disparity_y;
      walk_row_start <= turn_searches_temporal ? turn_temporal_x : turn_disparity_x;
    end else if ((walk_skip | setup1_take) & ~walk_group.last_in_phase) begin
      if (walk_phase == 3'd0) begin
        walk_temporal_x <= 8'($signed(start_pairs[3'(walk_index + 3'd1)][6:0]));
        walk_temporal_y <= 8'($signed(start_pairs[3'(walk_index + 3'd1)][13:7]));
        walk_disparity_x <= 8'($signed(start_pairs[3'(walk_index + 3'd1)][20:14]));
        walk_disparity_y <= 8'($signed(start_pairs[3'(walk_index + 3'd1)][27:21]));
      end else if (walk_searches_temporal) begin
        walk_temporal_x <= walk_column_last ? walk_row_start : walk_temporal_x + 8'(LANES);
        walk_temporal_y <= walk_column_last ? walk_temporal_y + 8'sd1 : walk_temporal_y;
      end else begin
        walk_disparity_x <= walk_column_last ? walk_row_start : walk_disparity_x + 8'(LANES);
        walk_disparity_y <= walk_column_last ? walk_disparity_y + 8'sd1 : walk_disparity_y;
      end
    end
  end

  // Setup pipeline: column and row, then the three slot words
  always_ff @(posedge clk) begin
    if (reset) begin
      setup1_valid <= 1'b0;
      setup2_valid <= 1'b0;
    end else begin
      if (setup1_take) begin
        setup1_valid <= 1'b1;
      end else if (setup2_take) begin
        setup1_valid <= 1'b0;
      end
      if (setup2_take) begin
        setup2_valid <= 1'b1;
      end else if (issue_next) begin
        setup2_valid <= 1'b0;
      end
    end
  end

  assign setup2_take = setup1_valid & (~setup2_valid | issue_next);

  always_ff @(posedge clk) begin
    if (setup1_take) begin
      setup1_group <= walk_group;
      setup1_temporal_column <= wrap_column(9'(walk_temporal_x) + $signed({2'b00, temporal_held_column}));
      setup1_disparity_column <= wrap_column(9'(walk_disparity_x) + $signed({2'b00, disparity_held_column}));
      setup1_temporal_row <= 8'(walk_temporal_y) + 8'd32;
      setup1_disparity_row <= 8'(walk_disparity_y) + 8'd32;
    end
    if (setup2_take) begin
      setup2_group <= setup1_group;
      setup2_temporal.column <= setup1_temporal_column;
      setup2_temporal.word0 <= 8'(3 * setup1_temporal_row);
      setup2_temporal.word1 <= 8'(3 * setup1_temporal_row + 1);
      setup2_temporal.word2 <= 8'(3 * setup1_temporal_row + 2);
      setup2_disparity.column <= setup1_disparity_column;
      setup2_disparity.word0 <= 8'(3 * setup1_disparity_row);
      setup2_disparity.word1 <= 8'(3 * setup1_disparity_row + 1);
      setup2_disparity.word2 <= 8'(3 * setup1_disparity_row + 2);
    end
  end

  // Issue: one read command per row, groups back to back within a phase
  assign issue_next = setup2_valid & state == SEARCH & (~read_valid | read_row == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_row <= '0;
      read_copy_write <= 1'b0;
    end else if (turn_issue) begin
      read_valid <= 1'b1;
      read_row <= '0;
      read_copy_write <= turn_phase == passes & copy_enabled;
    end else if (issue_next) begin
      read_valid <= 1'b1;
      read_row <= '0;
      read_copy_write <= 1'b0;
    end else if (read_valid) begin
      read_valid <= read_row != 4'd15;
      read_row <= read_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_issue) begin
      read_search_temporal <= turn_searches_temporal;
      temporal_address <= bank_words(best_next_temporal);
      temporal_first_bank <= best_next_temporal.column[4:3];
      temporal_shift <= best_next_temporal.column[2:0];
      disparity_address <= bank_words(best_next_disparity);
      disparity_first_bank <= best_next_disparity.column[4:3];
      disparity_shift <= best_next_disparity.column[2:0];
    end else if (issue_next) begin
      read_search_temporal <= setup2_group.phase == 3'd0 || setup2_group.phase[0];
      temporal_address <= bank_words(setup2_temporal);
      temporal_first_bank <= setup2_temporal.column[4:3];
      temporal_shift <= setup2_temporal.column[2:0];
      disparity_address <= bank_words(setup2_disparity);
      disparity_first_bank <= setup2_disparity.column[4:3];
      disparity_shift <= setup2_disparity.column[2:0];
    end else begin
      for (int b = 0; b < 4; b++) begin
        temporal_address[b] <= temporal_address[b] + 8'd3;
        disparity_address[b] <= disparity_address[b] + 8'd3;
      end
    end
  end

  // Group being read
  assign read_held_copy = issue_group.held_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_group <= '0;
    end else if (turn_issue) begin
      issue_group.phase <= turn_phase;
      issue_group.temporal_x <= turn_temporal_x;
      issue_group.temporal_y <= turn_temporal_y;
      issue_group.disparity_x <= turn_disparity_x;
      issue_group.disparity_y <= turn_disparity_y;
      issue_group.last_in_phase <= single_group_pass;
      issue_group.last_in_block <= single_group_pass & turn_phase == passes;
      issue_group.held_copy <= 1'b0;
      issue_group.release_held <= 1'b0;
    end else if (issue_next) begin
      issue_group <= setup2_group;
    end
  end

  // Store control
  // The held window of the last pass is released at the first read from the copy, the
  // other window after the block's last read. A window is released exactly once.
  assign held_is_temporal = ~passes[0];
  assign release_held_now = read_valid & read_row == 4'd0 & issue_group.release_held;
  assign release_end_now = read_valid & read_row == 4'd15 & issue_group.last_in_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_temporal <= 1'b0;
      release_disparity <= 1'b0;
      idle_pair_busy <= 1'b0;
    end else begin
      release_temporal <= held_is_temporal ? release_held_now | (release_end_now & ~copy_enabled) : release_end_now;
      release_disparity <= held_is_temporal ? release_end_now : release_held_now | (release_end_now & ~copy_enabled);
      if (turn_issue & turn_phase == passes) begin
        idle_pair_busy <= 1'b1;
      end else if (release_end_now) begin
        idle_pair_busy <= 1'b0;
      end
    end
  end

  // In-flight group, taken at its last read command
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_group <= '0;
      flight_refresh <= 1'b0;
    end else if (turn_issue) begin
      // Refresh the best pair's next-phase setups for the roles of the new phase
      flight_group.phase <= turn_phase;
      flight_group.temporal_x <= best_temporal_x;
      flight_group.temporal_y <= best_temporal_y;
      flight_group.disparity_x <= best_disparity_x;
      flight_group.disparity_y <= best_disparity_y;
      flight_group.last_in_phase <= 1'b0;
      flight_group.last_in_block <= 1'b0;
      flight_refresh <= 1'b1;
    end else begin
      flight_refresh <= 1'b0;
      if (read_valid & read_row == 4'd15) begin
        flight_group.phase <= issue_group.phase;
        flight_group.temporal_x <= issue_group.temporal_x;
        flight_group.temporal_y <= issue_group.temporal_y;
        flight_group.disparity_x <= issue_group.disparity_x;
        flight_group.disparity_y <= issue_group.disparity_y;
        flight_group.last_in_phase <= issue_group.last_in_phase;
        flight_group.last_in_block <= issue_group.last_in_block;
      end
    end
  end

  assign flight_searches_temporal = flight_group.phase == 3'd0 || flight_group.phase[0];
  assign flight_next_searches_temporal = ~flight_group.phase[0];
  assign flight_searched_x = flight_searches_temporal ? flight_group.temporal_x : flight_group.disparity_x;
  assign flight_searched_y = flight_searches_temporal ? flight_group.temporal_y : flight_group.disparity_y;
  assign flight_held_x = flight_searches_temporal ? flight_group.disparity_x : flight_group.temporal_x;
  assign flight_held_y = flight_searches_temporal ? flight_group.disparity_y : flight_group.temporal_y;

  // Lane offsets, validity, vector bits and next-phase columns
  // A window searched in the next phase is addressed at the pass's first group (center
  // minus the ranges), a window held in it at the vector itself.
  assign searched_is_center = flight_searches_temporal == flight_next_searches_temporal;
  assign common_bits = 7'(vector_bits(flight_searched_y)) + 7'(vector_bits(flight_held_x)) + 7'(vector_bits(flight_held_y));

  always_comb begin
    if (flight_searches_temporal) begin
      searched_constant = searched_is_center ? temporal_center_column : temporal_held_column;
      held_constant = searched_is_center ? disparity_held_column : disparity_center_column;
    end else begin
      searched_constant = searched_is_center ? disparity_center_column : disparity_held_column;
      held_constant = searched_is_center ? temporal_held_column : temporal_center_column;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lanes_x[k] <= flight_searched_x + 8'(k);
      lanes_inside[k] <= inside_window(flight_searched_x + 8'(k), flight_searched_y) & inside_window(flight_held_x, flight_held_y);
      lanes_bits[k] <= common_bits + 7'(vector_bits(flight_searched_x + 8'(k)));
      lanes_next_column[k] <= wrap_column(9'(flight_searched_x) + 9'(k) + $signed({2'b00, searched_constant}));
    end
    lanes_next_row <= 8'(flight_searched_y) + (searched_is_center ? center_row : 8'd32);
    lanes_held_next_column <= wrap_column(9'(flight_held_x) + $signed({2'b00, held_constant}));
    lanes_held_next_row <= 8'(flight_held_y) + (searched_is_center ? 8'd32 : center_row);
    lanes_searches_temporal <= flight_searches_temporal;
    lanes_phase <= flight_group.phase;
    lanes_searched_y <= flight_searched_y;
    lanes_held_x <= flight_held_x;
    lanes_held_y <= flight_held_y;
    lanes_last_in_phase <= flight_group.last_in_phase;
    lanes_last_in_block <= flight_group.last_in_block;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_refresh <= 1'b0;
      rated_refresh <= 1'b0;
    end else begin
      lanes_refresh <= flight_refresh;
      rated_refresh <= lanes_refresh;
    end
  end

  // Rates and next-phase row words
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      rated_rate[k] <= 15'(lambda * lanes_bits[k]);
      rated_x[k] <= lanes_x[k];
      rated_next_column[k] <= lanes_next_column[k];
    end
    rated_inside <= lanes_inside;
    rated_next_word <= 8'(3 * lanes_next_row);
    rated_held_next_column <= lanes_held_next_column;
    rated_held_next_word <= 8'(3 * lanes_held_next_row);
    rated_searches_temporal <= lanes_searches_temporal;
    rated_phase <= lanes_phase;
    rated_searched_y <= lanes_searched_y;
    rated_held_x <= lanes_held_x;
    rated_held_y <= lanes_held_y;
    rated_last_in_phase <= lanes_last_in_phase;
    rated_last_in_block <= lanes_last_in_block;
  end

  // Cost register
  // SATD plus rate stays below 2^20, so the saturation at 2^24 - 1 never acts.
  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= |lane_satd_valid;
    end
  end

  // Each comparison is one signed sum, so that synthesis builds a carry-save tree and a
  // single carry chain instead of an adder followed by a comparator
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      best_margin[k] = 26'(lane_satd[k]) + 26'(rated_rate[k]) - 26'(best_cost);
      for (int j = 0; j < LANES; j++) begin
        lane_margin[k][j] = 26'(lane_satd[k]) + 26'(rated_rate[k]) - 26'(lane_satd[j]) - 26'(rated_rate[j]);
      end
    end
  end

  // The cost comparisons are made here, a cycle ahead of the update, so that the
  // compare-and-update loop holds only the winner's select. This is safe because groups
  // reach the cost register 16 cycles apart, so best_cost cannot change in between.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      cost[k] <= 24'(lane_satd[k]) + 24'(rated_rate[k]);
      beats_best[k] <= rated_inside[k] & best_margin[k][25];
      for (int j = 0; j < LANES; j++) begin
        lower_lane[k][j] <= lane_margin[k][j][25];
      end
    end
  end

  // Compare: a valid lane wins when strictly below the best and below every lower lane,
  // and not above any higher lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      winner[k] = beats_best[k];
      for (int j = 0; j < LANES; j++) begin
        if (j < k && beats_best[j] && !lower_lane[k][j]) begin
          winner[k] = 1'b0;
        end
        if (j > k && beats_best[j] && lower_lane[j][k]) begin
          winner[k] = 1'b0;
        end
      end
    end
  end

  // Groups never reach the cost register in two consecutive cycles
  assert property (@(posedge clk) disable iff (reset) cost_valid |-> ~|lane_satd_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      compared <= 1'b0;
      compared_last_in_phase <= 1'b0;
      compared_last_in_block <= 1'b0;
      compared_phase <= '0;
    end else begin
      compared <= cost_valid;
      compared_last_in_phase <= rated_last_in_phase;
      compared_last_in_block <= rated_last_in_block;
      compared_phase <= rated_phase;
    end
  end

  // Best pair
  always_ff @(posedge clk) begin
    if (reset) begin
      best_cost <= COST_MAX;
      best_temporal_x <= '0;
      best_temporal_y <= '0;
      best_disparity_x <= '0;
      best_disparity_y <= '0;
      best_next_temporal <= '0;
      best_next_disparity <= '0;
    end else if (state == SETUP) begin
      best_cost <= COST_MAX;
      best_temporal_x <= 8'($signed(start_pairs[0][6:0]));
      best_temporal_y <= 8'($signed(start_pairs[0][13:7]));
      best_disparity_x <= 8'($signed(start_pairs[0][20:14]));
      best_disparity_y <= 8'($signed(start_pairs[0][27:21]));
    end else if (rated_refresh) begin
      if (rated_searches_temporal) begin
        best_next_temporal <= '{rated_next_column[0], rated_next_word, rated_next_word + 8'd1, rated_next_word + 8'd2};
        best_next_disparity <= '{rated_held_next_column, rated_held_next_word, rated_held_next_word + 8'd1, rated_held_next_word + 8'd2};
      end else begin
        best_next_disparity <= '{rated_next_column[0], rated_next_word, rated_next_word + 8'd1, rated_next_word + 8'd2};
        best_next_temporal <= '{rated_held_next_column, rated_held_next_word, rated_held_next_word + 8'd1, rated_held_next_word + 8'd2};
      end
    end else if (cost_valid) begin
      for (int k = 0; k < LANES; k++) begin
        if (winner[k]) begin
          best_cost <= cost[k];
          if (rated_searches_temporal) begin
            best_temporal_x <= rated_x[k];
            best_temporal_y <= rated_searched_y;
            best_disparity_x <= rated_held_x;
            best_disparity_y <= rated_held_y;
            best_next_temporal <= '{rated_next_column[k], rated_next_word, rated_next_word + 8'd1, rated_next_word + 8'd2};
            best_next_disparity <= '{rated_held_next_column, rated_held_next_word, rated_held_next_word + 8'd1, rated_held_next_word + 8'd2};
          end else begin
            best_disparity_x <= rated_x[k];
            best_disparity_y <= rated_searched_y;
            best_temporal_x <= rated_held_x;
            best_temporal_y <= rated_held_y;
            best_next_disparity <= '{rated_next_column[k], rated_next_word, rated_next_word + 8'd1, rated_next_word + 8'd2};
            best_next_temporal <= '{rated_held_next_column, rated_held_next_word, rated_held_next_word + 8'd1, rated_held_next_word + 8'd2};
          end
        end
      end
    end
  end

  // Turn: the next phase starts from the best pair two cycles after the last compare
  assign turn_issue = state == SEARCH & compared & compared_last_in_phase & ~compared_last_in_block;
  assign turn_phase = compared_phase + 3'd1;
  assign turn_searches_temporal = turn_phase[0];
  assign turn_temporal_x = turn_searches_temporal ? best_temporal_x - 8'(range_h) : best_temporal_x;
  assign turn_temporal_y = turn_searches_temporal ? best_temporal_y - 8'(range_v) : best_temporal_y;
  assign turn_disparity_x = turn_searches_temporal ? best_disparity_x : best_disparity_x - 8'(range_h);
  assign turn_disparity_y = turn_searches_temporal ? best_disparity_y : best_disparity_y - 8'(range_v);

  // Result: window centers plus the best offsets, modulo 2^10
  assign result_valid = state == RESULT;
  assign result_data = {
    best_cost,
    10'(centers[39:30] + 10'(best_disparity_y)),
    10'(centers[29:20] + 10'(best_disparity_x)),
    10'(centers[19:10] + 10'(best_temporal_y)),
    10'(centers[9:0] + 10'(best_temporal_x))
  };

endmodule
