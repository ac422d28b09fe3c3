// Bank read network. Every read cycle it reads one row of all four banks of each
// window and both source macros of the current pair, puts the bank words in column
// order, rotates each window by its pixel shift and swaps the results into the
// searched bus S and the held bus H. In a block's last pass it also writes the
// held rows into the idle pair and later reads H back from that copy.
module bank_read (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 current_pair,

  // Read command, registered in the controller
  input  logic                 read_valid,
  input  logic [3:0]           read_row,
  input  logic                 read_search_temporal,
  input  logic                 read_held_copy,
  input  logic                 read_copy_write,
  input  logic [3:0][7:0]      temporal_address,
  input  logic [1:0]           temporal_first_bank,
  input  logic [2:0]           temporal_shift,
  input  logic [3:0][7:0]      disparity_address,
  input  logic [1:0]           disparity_first_bank,
  input  logic [2:0]           disparity_shift,

  // Window banks
  output logic                 temporal_read,
  output logic [3:0][7:0]      temporal_read_address,
  input  logic [3:0][63:0]     temporal_data,
  output logic                 disparity_read,
  output logic [3:0][7:0]      disparity_read_address,
  input  logic [3:0][63:0]     disparity_data,

  // Source pairs, index 0 for SA0/SA1 and 1 for SB0/SB1
  output logic [1:0]           pair_enable,
  output logic [1:0]           pair_write,
  output logic [1:0][6:0]      pair_address,
  output logic [127:0]         pair_write_data,
  input  logic [1:0][127:0]    pair_data,

  // Lane buses
  output logic                 lane_row_valid,
  output logic [3:0]           lane_row_index,
  output logic [191:0]         searched_bus,
  output logic [127:0]         held_bus,
  output logic [127:0]         source_bus
);

  // Access cycle tags
  logic       access_valid;
  logic [3:0] access_row;
  logic       access_search_temporal;
  logic       access_held_copy;
  logic       access_copy_write;
  logic [1:0] access_temporal_bank;
  logic [2:0] access_temporal_shift;
  logic [1:0] access_disparity_bank;
  logic [2:0] access_disparity_shift;

  // Column-order register
  logic           column_valid;
  logic [3:0]     column_row;
  logic           column_search_temporal;
  logic           column_held_copy;
  logic           column_copy_write;
  logic [2:0]     column_temporal_shift;
  logic [2:0]     column_disparity_shift;
  logic [255:0]   temporal_columns;
  logic [255:0]   disparity_columns;
  logic [127:0]   source_columns;
  logic [127:0]   copy_columns;
  logic [255:0]   temporal_ordered;
  logic [255:0]   disparity_ordered;

  // Rotator and swap register
  logic           swap_valid;
  logic [3:0]     swap_row;
  logic           swap_copy_write;
  logic [191:0]   swap_searched;
  logic [127:0]   swap_held;
  logic [127:0]   swap_source;
  logic [191:0]   temporal_rotated;
  logic [191:0]   disparity_rotated;

  logic idle_pair;

  assign idle_pair = ~current_pair;

  // Window bank reads
  // The held window is not read while H comes from the copy, because it may already be reloading.
  assign temporal_read = read_valid & ~(read_held_copy & ~read_search_temporal);
  assign disparity_read = read_valid & ~(read_held_copy & read_search_temporal);
  assign temporal_read_address = temporal_address;
  assign disparity_read_address = disparity_address;

  // Source pair ports
  // The copy write comes from the swap register and has the idle pair to itself, since
  // the copy reads of the same pass start only after the last copy write.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (p[0] == current_pair) begin
        pair_enable[p] = read_valid;
        pair_write[p] = 1'b0;
        pair_address[p] = {3'b000, read_row};
      end else if (swap_copy_write) begin
        pair_enable[p] = 1'b1;
        pair_write[p] = 1'b1;
        pair_address[p] = {3'b001, swap_row};
      end else begin
        pair_enable[p] = read_valid & read_held_copy;
        pair_write[p] = 1'b0;
        pair_address[p] = {3'b001, read_row};
      end
    end
  end

  assign pair_write_data = swap_held;

  // Access cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_copy_write <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_copy_write <= read_valid & read_copy_write;
    end
  end

  always_ff @(posedge clk) begin
    access_row <= read_row;
    access_search_temporal <= read_search_temporal;
    access_held_copy <= read_held_copy;
    access_temporal_bank <= temporal_first_bank;
    access_temporal_shift <= temporal_shift;
    access_disparity_bank <= disparity_first_bank;
    access_disparity_shift <= disparity_shift;
  end

  // 4:1 bank select into column order
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      temporal_ordered[64*j +: 64] = temporal_data[2'(access_temporal_bank + 2'(j))];
      disparity_ordered[64*j +: 64] = disparity_data[2'(access_disparity_bank + 2'(j))];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      column_copy_write <= 1'b0;
    end else begin
      column_valid <= access_valid;
      column_copy_write <= access_copy_write;
    end
  end

  always_ff @(posedge clk) begin
    column_row <= access_row;
    column_search_temporal <= access_search_temporal;
    column_held_copy <= access_held_copy;
    column_temporal_shift <= access_temporal_shift;
    column_disparity_shift <= access_disparity_shift;
    temporal_columns <= temporal_ordered;
    disparity_columns <= disparity_ordered;
    source_columns <= pair_data[current_pair];
    copy_columns <= pair_data[idle_pair];
  end

  // Rotate left by the pixel shift, then swap into S and H
  assign temporal_rotated = 192'(temporal_columns >> {column_temporal_shift, 3'b000});
  assign disparity_rotated = 192'(disparity_columns >> {column_disparity_shift, 3'b000});

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_valid <= 1'b0;
      swap_copy_write <= 1'b0;
    end else begin
      swap_valid <= column_valid;
      swap_copy_write <= column_copy_write;
    end
  end

  always_ff @(posedge clk) begin
    swap_row <= column_row;
    swap_source <= source_columns;
    if (column_search_temporal) begin
      swap_searched <= temporal_rotated;
      swap_held <= column_held_copy ? copy_columns : disparity_rotated[127:0];
    end else begin
      swap_searched <= disparity_rotated;
      swap_held <= column_held_copy ? copy_columns : temporal_rotated[127:0];
    end
  end

  // Distribution register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_row_valid <= 1'b0;
    end else begin
      lane_row_valid <= swap_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_row_index <= swap_row;
    searched_bus <= swap_searched;
    held_bus <= swap_held;
    source_bus <= swap_source;
  end

endmodule
