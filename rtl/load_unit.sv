// Writes load beats into the window banks and the idle source pair, and keeps
// the state of the three stores (free, loaded, in use). A beat is taken only
// while its store is free, and its write lands on the macros one cycle later.
// Malformed beats write nothing but still count for flow control and `last`,
// and after a reset we drop beats until one is marked `first`.
module load_unit (
  input  logic               clk,
  input  logic               reset,
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [127:0]       beat_data,
  input  logic [14:0]        beat_tag,
  input  logic               block_start,
  input  logic               release_temporal,
  input  logic               release_disparity,
  input  logic               idle_pair_busy,
  output logic               temporal_loaded,
  output logic               disparity_loaded,
  output logic               source_loaded,
  output logic               current_pair,
  output logic               tag_error,
  output logic [3:0]         temporal_write,
  output logic [3:0]         disparity_write,
  output logic [3:0][7:0]    window_write_address,
  output logic [3:0][63:0]   window_write_data,
  output logic [1:0]         source_write,
  output logic [6:0]         source_write_address,
  output logic [127:0]       source_write_data
);

  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_TEMPORAL = 2'd1;
  localparam logic [1:0] KIND_DISPARITY = 2'd2;
  localparam logic [1:0] KIND_UNDEFINED = 2'd3;

  typedef enum logic [1:0] {
    FREE,
    LOADED,
    IN_USE
  } store_state_t;

  store_state_t temporal_state;
  store_state_t disparity_state;
  store_state_t source_state;

  logic       discarding;
  logic [1:0] previous_kind;

  // Tag fields
  logic [1:0] tag_kind;
  logic [6:0] tag_row;
  logic [3:0] tag_slot;
  logic       tag_first;
  logic       tag_last;

  assign tag_kind = beat_tag[1:0];
  assign tag_row = beat_tag[8:2];
  assign tag_slot = beat_tag[12:9];
  assign tag_first = beat_tag[13];
  assign tag_last = beat_tag[14];

  // Target store and flow control
  logic [1:0] store_kind;
  logic       store_open;
  logic       discard_beat;
  logic       beat_taken;
  logic       accepted;
  logic       malformed;
  logic       write_beat;

  assign store_kind = (tag_kind == KIND_UNDEFINED) ? previous_kind : tag_kind;

  always_comb begin
    case (store_kind)
      KIND_TEMPORAL:  store_open = (temporal_state == FREE);
      KIND_DISPARITY: store_open = (disparity_state == FREE);
      default:        store_open = (source_state == FREE) & ~idle_pair_busy;
    endcase
  end

  assign discard_beat = discarding & ~tag_first;
  assign beat_ready = discard_beat | store_open;
  assign beat_taken = beat_valid & beat_ready;
  assign accepted = beat_taken & ~discard_beat;

  always_comb begin
    case (tag_kind)
      KIND_SOURCE:    malformed = (tag_row >= 7'd16);
      KIND_UNDEFINED: malformed = 1'b1;
      default:        malformed = (tag_row >= 7'd80) | (tag_slot >= 4'd12);
    endcase
  end

  assign write_beat = accepted & ~malformed;

  // Slot placement: pixels 0..7 in slot s, pixels 8..15 in slot s + 1 modulo 12
  logic [3:0] next_slot;
  logic [7:0] row_words;
  logic [7:0] first_word;
  logic [7:0] second_word;
  logic [1:0] first_bank;

  assign next_slot = (tag_slot == 4'd11) ? 4'd0 : tag_slot + 4'd1;
  assign row_words = {tag_row, 1'b0} + {1'b0, tag_row};
  assign first_word = row_words + {6'd0, tag_slot[3:2]};
  assign second_word = row_words + {6'd0, next_slot[3:2]};
  assign first_bank = tag_slot[1:0];

  // Store states
  always_ff @(posedge clk) begin
    if (reset) begin
      temporal_state <= FREE;
      disparity_state <= FREE;
      source_state <= FREE;
      current_pair <= 1'b0;
      discarding <= 1'b1;
      previous_kind <= KIND_SOURCE;
      tag_error <= 1'b0;
    end else begin
      if (beat_taken & tag_first) begin
        discarding <= 1'b0;
      end

      if (accepted & (tag_kind != KIND_UNDEFINED)) begin
        previous_kind <= tag_kind;
      end

      if (accepted & malformed) begin
        tag_error <= 1'b1;
      end

      if (accepted & tag_last & (store_kind == KIND_TEMPORAL)) begin
        temporal_state <= LOADED;
      end else if (block_start & (temporal_state == LOADED)) begin
        temporal_state <= IN_USE;
      end else if (release_temporal & (temporal_state == IN_USE)) begin
        temporal_state <= FREE;
      end

      if (accepted & tag_last & (store_kind == KIND_DISPARITY)) begin
        disparity_state <= LOADED;
      end else if (block_start & (disparity_state == LOADED)) begin
        disparity_state <= IN_USE;
      end else if (release_disparity & (disparity_state == IN_USE)) begin
        disparity_state <= FREE;
      end

      // The loaded idle pair becomes the running one, and the old one is free at once
      if (accepted & tag_last & (store_kind == KIND_SOURCE)) begin
        source_state <= LOADED;
      end else if (block_start) begin
        source_state <= FREE;
      end

      if (block_start) begin
        current_pair <= ~current_pair;
      end
    end
  end

  assign temporal_loaded = (temporal_state == LOADED);
  assign disparity_loaded = (disparity_state == LOADED);
  assign source_loaded = (source_state == LOADED);

  // Write strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      temporal_write <= 4'd0;
      disparity_write <= 4'd0;
      source_write <= 2'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        temporal_write[bank] <= write_beat & (tag_kind == KIND_TEMPORAL) & ((tag_slot[1:0] == 2'(bank)) | (next_slot[1:0] == 2'(bank)));
        disparity_write[bank] <= write_beat & (tag_kind == KIND_DISPARITY) & ((tag_slot[1:0] == 2'(bank)) | (next_slot[1:0] == 2'(bank)));
      end
      source_write[0] <= write_beat & (tag_kind == KIND_SOURCE) & current_pair;
      source_write[1] <= write_beat & (tag_kind == KIND_SOURCE) & ~current_pair;
    end
  end

  // Addresses and data
  logic [127:0] beat_register;
  logic [3:0]   upper_half;

  always_ff @(posedge clk) begin
    if (accepted) begin
      beat_register <= beat_data;
      source_write_address <= tag_row;
      for (int bank = 0; bank < 4; bank++) begin
        upper_half[bank] <= (first_bank != 2'(bank));
        window_write_address[bank] <= (first_bank == 2'(bank)) ? first_word : second_word;
      end
    end
  end

  // Each bank takes one half of the registered beat
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      window_write_data[bank] = upper_half[bank] ? beat_register[127:64] : beat_register[63:0];
    end
  end

  assign source_write_data = beat_register;

endmodule
