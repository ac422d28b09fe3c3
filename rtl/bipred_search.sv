// Bi-prediction search unit, top level
module bipred_search #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic [14:0]  load_tag,

  input  logic         md_req_valid,
  output logic         md_req_ready,
  input  logic [95:0]  md_req_data,

  output logic         md_res_valid,
  input  logic         md_res_ready,
  output logic [63:0]  md_res_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_enable,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic test_enable;
  logic core_hold_next;
  logic core_reset;
  logic ring_hold;
  logic ring_reset;

  // Port slices
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [14:0]  beat_tag;
  logic         request_valid;
  logic         request_ready;
  logic [95:0]  request_data;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;

  // Loader
  logic              block_start;
  logic              release_temporal;
  logic              release_disparity;
  logic              idle_pair_busy;
  logic              temporal_loaded;
  logic              disparity_loaded;
  logic              source_loaded;
  logic              current_pair;
  logic              tag_error;
  logic [3:0]        temporal_write;
  logic [3:0]        disparity_write;
  logic [3:0][7:0]   window_write_address;
  logic [3:0][63:0]  window_write_data;
  logic [1:0]        source_write;
  logic [6:0]        source_write_address;
  logic [127:0]      source_write_data;

  // Candidates and configuration
  logic              job_valid;
  logic              job_take;
  logic [39:0]       job_centers;
  logic [3:0]        job_temporal_base;
  logic [3:0]        job_disparity_base;
  logic [3:0]        job_start_count;
  logic [7:0][27:0]  job_start_pairs;
  logic [22:0]       job_config;
  logic              config_valid;
  logic [26:0]       config_staged;
  logic [26:0]       ring_config;
  logic              ring_config_written;
  logic              ring_tag_error;

  // Read commands
  logic              read_valid;
  logic [3:0]        read_row;
  logic              read_search_temporal;
  logic              read_held_copy;
  logic              read_copy_write;
  logic [3:0][7:0]   temporal_address;
  logic [1:0]        temporal_first_bank;
  logic [2:0]        temporal_shift;
  logic [3:0][7:0]   disparity_address;
  logic [1:0]        disparity_first_bank;
  logic [2:0]        disparity_shift;

  // Memory ports of the read network
  logic              temporal_read;
  logic [3:0][7:0]   temporal_read_address;
  logic [3:0][63:0]  temporal_data;
  logic              disparity_read;
  logic [3:0][7:0]   disparity_read_address;
  logic [3:0][63:0]  disparity_data;
  logic [1:0]        pair_enable;
  logic [1:0]        pair_write;
  logic [1:0][6:0]   pair_address;
  logic [127:0]      pair_write_data;
  logic [1:0][127:0] pair_data;

  // Memory ports after arbitration
  logic [3:0]        temporal_enable;
  logic [3:0][7:0]   temporal_address_port;
  logic [3:0]        disparity_enable;
  logic [3:0][7:0]   disparity_address_port;
  logic [1:0]        source_enable;
  logic [1:0]        source_write_enable;
  logic [1:0][6:0]   source_address;
  logic [1:0][127:0] source_data;

  // Lanes
  logic                   lane_row_valid;
  logic [3:0]             lane_row_index;
  // Lanes use pixels 0 to LANES + 14 of the 24 on S
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0]           searched_bus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]           held_bus;
  logic [127:0]           source_bus;
  logic [LANES-1:0][127:0] lane_searched;
  logic [LANES-1:0]       lane_satd_valid;
  logic [LANES-1:0][18:0] lane_satd;

  assign test_enable = scan_enable | test_mode;
  assign scan_out = 8'd0;

  // Resets
  reset_sync u_core_reset (
    .clk(clk),
    .reset_n_pin(rst_n),
    .hold_ports(),
    .hold_ports_next(core_hold_next),
    .reset(core_reset)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n_pin(ring_rst_n),
    .hold_ports(ring_hold),
    .hold_ports_next(),
    .reset(ring_reset)
  );

  // Port slices
  stream_slice #(.WIDTH(143)) u_load_slice (
    .clk(clk),
    .reset(core_reset),
    .hold_next(core_hold_next),
    .in_valid(load_valid),
    .in_ready(load_ready),
    .in_data({load_tag, load_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_tag, beat_data})
  );

  input_slice #(.WIDTH(96)) u_request_slice (
    .clk(clk),
    .reset(core_reset),
    .hold_next(core_hold_next),
    .in_valid(md_req_valid),
    .in_ready(md_req_ready),
    .in_data(md_req_data),
    .out_valid(request_valid),
    .out_ready(request_ready),
    .out_data(request_data)
  );

  output_slice #(.WIDTH(64)) u_result_slice (
    .clk(clk),
    .reset(core_reset),
    .in_valid(result_valid),
    .in_ready(result_ready),
    .in_data(result_data),
    .out_valid(md_res_valid),
    .out_ready(md_res_ready),
    .out_data(md_res_data)
  );

  // Loader
  load_unit u_load (
    .clk(clk),
    .reset(core_reset),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .block_start(block_start),
    .release_temporal(release_temporal),
    .release_disparity(release_disparity),
    .idle_pair_busy(idle_pair_busy),
    .temporal_loaded(temporal_loaded),
    .disparity_loaded(disparity_loaded),
    .source_loaded(source_loaded),
    .current_pair(current_pair),
    .tag_error(tag_error),
    .temporal_write(temporal_write),
    .disparity_write(disparity_write),
    .window_write_address(window_write_address),
    .window_write_data(window_write_data),
    .source_write(source_write),
    .source_write_address(source_write_address),
    .source_write_data(source_write_data)
  );

  // Candidates
  candidate_unit u_candidates (
    .clk(clk),
    .reset(core_reset),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .config_valid(config_valid),
    .config_staged(config_staged),
    .job_valid(job_valid),
    .job_take(job_take),
    .job_centers(job_centers),
    .job_temporal_base(job_temporal_base),
    .job_disparity_base(job_disparity_base),
    .job_start_count(job_start_count),
    .job_start_pairs(job_start_pairs),
    .job_config(job_config)
  );

  // Read network
  bank_read u_bank_read (
    .clk(clk),
    .reset(core_reset),
    .current_pair(current_pair),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_search_temporal(read_search_temporal),
    .read_held_copy(read_held_copy),
    .read_copy_write(read_copy_write),
    .temporal_address(temporal_address),
    .temporal_first_bank(temporal_first_bank),
    .temporal_shift(temporal_shift),
    .disparity_address(disparity_address),
    .disparity_first_bank(disparity_first_bank),
    .disparity_shift(disparity_shift),
    .temporal_read(temporal_read),
    .temporal_read_address(temporal_read_address),
    .temporal_data(temporal_data),
    .disparity_read(disparity_read),
    .disparity_read_address(disparity_read_address),
    .disparity_data(disparity_data),
    .pair_enable(pair_enable),
    .pair_write(pair_write),
    .pair_address(pair_address),
    .pair_write_data(pair_write_data),
    .pair_data(pair_data),
    .lane_row_valid(lane_row_valid),
    .lane_row_index(lane_row_index),
    .searched_bus(searched_bus),
    .held_bus(held_bus),
    .source_bus(source_bus)
  );

  // Lanes, lane k on searched pixels k to k + 15
  for (genvar k = 0; k < LANES; k++) begin : g_lane_bus
    assign lane_searched[k] = searched_bus[8*k +: 128];
  end

  satd_lane u_lane [LANES-1:0] (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .row_valid(lane_row_valid),
    .row_index(lane_row_index),
    .searched_row(lane_searched),
    .held_row(held_bus),
    .source_row(source_bus),
    .satd_valid(lane_satd_valid),
    .satd(lane_satd)
  );

  // Refinement control
  refine_ctrl #(.LANES(LANES)) u_refine (
    .clk(clk),
    .reset(core_reset),
    .job_valid(job_valid),
    .job_take(job_take),
    .job_centers(job_centers),
    .job_temporal_base(job_temporal_base),
    .job_disparity_base(job_disparity_base),
    .job_start_count(job_start_count),
    .job_start_pairs(job_start_pairs),
    .job_config(job_config),
    .temporal_loaded(temporal_loaded),
    .disparity_loaded(disparity_loaded),
    .source_loaded(source_loaded),
    .block_start(block_start),
    .release_temporal(release_temporal),
    .release_disparity(release_disparity),
    .idle_pair_busy(idle_pair_busy),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_search_temporal(read_search_temporal),
    .read_held_copy(read_held_copy),
    .read_copy_write(read_copy_write),
    .temporal_address(temporal_address),
    .temporal_first_bank(temporal_first_bank),
    .temporal_shift(temporal_shift),
    .disparity_address(disparity_address),
    .disparity_first_bank(disparity_first_bank),
    .disparity_shift(disparity_shift),
    .lane_satd_valid(lane_satd_valid),
    .lane_satd(lane_satd),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  // Register ring and its crossing
  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .hold_ports(ring_hold),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .config_registers(ring_config),
    .config_written(ring_config_written),
    .tag_error(ring_tag_error)
  );

  config_sync u_config (
    .clk(clk),
    .reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_config(ring_config),
    .ring_config_written(ring_config_written),
    .ring_tag_error(ring_tag_error),
    .config_valid(config_valid),
    .config_staged(config_staged),
    .tag_error(tag_error)
  );

  // Window bank ports
  // Reads and loader writes never meet on a window bank, because a store takes beats only while free.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      temporal_enable[b] = temporal_read | temporal_write[b];
      temporal_address_port[b] = temporal_write[b] ? window_write_address[b] : temporal_read_address[b];
      disparity_enable[b] = disparity_read | disparity_write[b];
      disparity_address_port[b] = disparity_write[b] ? window_write_address[b] : disparity_read_address[b];
    end
  end

  // Source pair ports
  // The read network owns the port, the loader writes only while idle_pair_busy is low.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      source_enable[p] = pair_enable[p] | source_write[p];
      source_write_enable[p] = pair_write[p] | source_write[p];
      source_address[p] = source_write[p] ? source_write_address : pair_address[p];
      source_data[p] = source_write[p] ? source_write_data : pair_write_data;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset) !(pair_enable[0] && source_write[0]));
  assert property (@(posedge clk) disable iff (core_reset) !(pair_enable[1] && source_write[1]));

  // Temporal window
  sram_256x64 T0 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(temporal_enable[0]),
    .we(temporal_write[0]),
    .addr(temporal_address_port[0]),
    .wdata(window_write_data[0]),
    .rdata(temporal_data[0])
  );

  sram_256x64 T1 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(temporal_enable[1]),
    .we(temporal_write[1]),
    .addr(temporal_address_port[1]),
    .wdata(window_write_data[1]),
    .rdata(temporal_data[1])
  );

  sram_256x64 T2 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(temporal_enable[2]),
    .we(temporal_write[2]),
    .addr(temporal_address_port[2]),
    .wdata(window_write_data[2]),
    .rdata(temporal_data[2])
  );

  sram_256x64 T3 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(temporal_enable[3]),
    .we(temporal_write[3]),
    .addr(temporal_address_port[3]),
    .wdata(window_write_data[3]),
    .rdata(temporal_data[3])
  );

  // Disparity window
  sram_256x64 D0 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(disparity_enable[0]),
    .we(disparity_write[0]),
    .addr(disparity_address_port[0]),
    .wdata(window_write_data[0]),
    .rdata(disparity_data[0])
  );

  sram_256x64 D1 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(disparity_enable[1]),
    .we(disparity_write[1]),
    .addr(disparity_address_port[1]),
    .wdata(window_write_data[1]),
    .rdata(disparity_data[1])
  );

  sram_256x64 D2 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(disparity_enable[2]),
    .we(disparity_write[2]),
    .addr(disparity_address_port[2]),
    .wdata(window_write_data[2]),
    .rdata(disparity_data[2])
  );

  sram_256x64 D3 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(disparity_enable[3]),
    .we(disparity_write[3]),
    .addr(disparity_address_port[3]),
    .wdata(window_write_data[3]),
    .rdata(disparity_data[3])
  );

  // Source pairs, pixels 0 to 7 in the first macro of each
  sram_128x64 SA0 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(source_enable[0]),
    .we(source_write_enable[0]),
    .addr(source_address[0]),
    .wdata(source_data[0][63:0]),
    .rdata(pair_data[0][63:0])
  );

  sram_128x64 SA1 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(source_enable[0]),
    .we(source_write_enable[0]),
    .addr(source_address[0]),
    .wdata(source_data[0][127:64]),
    .rdata(pair_data[0][127:64])
  );

  sram_128x64 SB0 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(source_enable[1]),
    .we(source_write_enable[1]),
    .addr(source_address[1]),
    .wdata(source_data[1][63:0]),
    .rdata(pair_data[1][63:0])
  );

  sram_128x64 SB1 (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .ce(source_enable[1]),
    .we(source_write_enable[1]),
    .addr(source_address[1]),
    .wdata(source_data[1][127:64]),
    .rdata(pair_data[1][127:64])
  );

endmodule
