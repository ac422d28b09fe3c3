// Self-checking testbench of bipred_search

`timescale 1ns / 1ps

package bipred_search_bench_pkg;
  import bipred_search_model_pkg::*;

  localparam int LANES = 3;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_MIN = 50.0;
  localparam int PICTURE = 256;
  localparam int STALL_LIMIT = 60000;

  localparam int STORE_SOURCE    = 0;
  localparam int STORE_TEMPORAL  = 1;
  localparam int STORE_DISPARITY = 2;
  localparam int STORE_JUNK      = 3;

  localparam int WINDOW_AUTO = 0;
  localparam int WINDOW_FULL = 1;

  // Filled by the probes of tb/clock_gate_probes.sv, which only the gate test binds
  int gate_probes = 0;
  longint gate_pulses[string];
  int ram_probes = 0;
  bit ram_clock_armed = 0;
  longint ram_access_edges = 0;
  longint ram_idle_edges = 0;
  string ram_idle_first = "";

  function automatic vector_t vec(int x, int y);
    vector_t v;
    v.x = x;
    v.y = y;
    return v;
  endfunction

  function automatic vector_t vec_add(vector_t a, vector_t b);
    return vec(a.x + b.x, a.y + b.y);
  endfunction

  function automatic config_t make_config(int range_h, int range_v, int lambda, int passes, int view);
    config_t cfg;
    cfg.range_h = range_h;
    cfg.range_v = range_v;
    cfg.lambda = lambda;
    cfg.passes = passes;
    cfg.view = view;
    return cfg;
  endfunction

  function automatic logic [31:0] ring_frame(bit write, bit done, int hop, int address,
                                             logic [15:0] data, logic [6:0] reserved = '0);
    logic [31:0] frame;
    frame[31] = write;
    frame[30] = done;
    frame[29:26] = 4'(hop);
    frame[25:19] = reserved;
    frame[18:16] = 3'(address);
    frame[15:0] = data;
    return frame;
  endfunction

  class block_c;
    int index;
    int x;
    int y;
    vector_t t_center;
    vector_t d_center;
    int t_base;
    int d_base;
    logic [95:0] request[$];
    config_t cfg;
    bit cfg_taken;
    bit loaded;
    bit wait_loaded;
    bit checked;
    bit matched;
    bipred_search_model model;
    result_t expected;
    logic [63:0] result_word;
    longint load_done_cycle = -1;
    longint held_done_cycle = -1;
    longint request_done_cycle = -1;
    longint result_cycle = -1;

    function new(int index);
      this.index = index;
      model = new();
    endfunction
  endclass

  typedef struct {
    logic [127:0] data;
    logic [14:0] tag;
    int block;
    int store;
    bit ends_store;
    bit ends_block;
  } beat_t;

  typedef struct {
    logic [95:0] data;
    int block;
    bit header;
    bit final_beat;
  } request_item_t;

  // Untimed state and helpers sit in a class because Verilator inlines module
  // tasks and functions at every call, which made the bench take minutes to
  // compile.
  class bench_state;
    // Named checks

    int check_state[string];
    int check_prints[string];
    string check_order[$];

    function void check_register(string name);
      if (!check_state.exists(name)) begin
        check_state[name] = -1;
        check_prints[name] = 0;
        check_order.push_back(name);
      end
    endfunction

    function void check(string name, bit condition, string message = "");
      check_register(name);
      if (condition) begin
        if (check_state[name] < 0) check_state[name] = 0;
      end else begin
        check_state[name] = 1;
        if (check_prints[name] < 6)
          $display("ERROR %0t %s: %s", $realtime, name, message);
        check_prints[name]++;
      end
    endfunction

    function void note(string message);
      $display("NOTE %0t %s", $realtime, message);
    endfunction

    // Pictures

    byte unsigned picture[3][PICTURE][PICTURE];
    real texture[PICTURE][PICTURE];
    real smoothing[PICTURE][PICTURE];

    function byte unsigned saturate(real value);
      if (value < 0.0) return 0;
      if (value > 255.0) return 255;
      return byte'(int'(value));
    endfunction

    function byte unsigned pixel(int store, int x, int y);
      return picture[store][y & (PICTURE - 1)][x & (PICTURE - 1)];
    endfunction

    // Box-filtered noise, stretched back to a wide range. The temporal and
    // disparity pictures are the source texture moved by the true vectors.
    function void make_pictures(vector_t t_motion, vector_t d_motion, int radius);
      real mean = 0.0;
      real spread = 0.0;
      real gain;

      for (int y = 0; y < PICTURE; y++)
        for (int x = 0; x < PICTURE; x++)
          texture[y][x] = real'($urandom_range(255));

      repeat (2) begin
        for (int y = 0; y < PICTURE; y++)
          for (int x = 0; x < PICTURE; x++) begin
            real sum = 0.0;
            for (int k = -radius; k <= radius; k++) sum += texture[y][(x + k) & (PICTURE - 1)];
            smoothing[y][x] = sum;
          end
        for (int y = 0; y < PICTURE; y++)
          for (int x = 0; x < PICTURE; x++) begin
            real sum = 0.0;
            for (int k = -radius; k <= radius; k++) sum += smoothing[(y + k) & (PICTURE - 1)][x];
            texture[y][x] = sum;
          end
      end

      for (int y = 0; y < PICTURE; y++)
        for (int x = 0; x < PICTURE; x++) mean += texture[y][x];
      mean /= real'(PICTURE * PICTURE);
      for (int y = 0; y < PICTURE; y++)
        for (int x = 0; x < PICTURE; x++) spread += (texture[y][x] - mean) * (texture[y][x] - mean);
      spread = $sqrt(spread / real'(PICTURE * PICTURE));
      gain = 45.0 / spread;

      for (int y = 0; y < PICTURE; y++)
        for (int x = 0; x < PICTURE; x++) begin
          int tx = (x - t_motion.x) & (PICTURE - 1);
          int ty = (y - t_motion.y) & (PICTURE - 1);
          int dx = (x - d_motion.x) & (PICTURE - 1);
          int dy = (y - d_motion.y) & (PICTURE - 1);
          picture[STORE_SOURCE][y][x] = saturate(128.0 + gain * (texture[y][x] - mean) +
                                                 real'($urandom_range(6)) - 3.0);
          picture[STORE_TEMPORAL][y][x] = saturate(128.0 + gain * (texture[ty][tx] - mean) +
                                                   real'($urandom_range(6)) - 3.0);
          picture[STORE_DISPARITY][y][x] = saturate(128.0 + gain * (texture[dy][dx] - mean) +
                                                    real'($urandom_range(6)) - 3.0);
        end
      generator_valid[STORE_TEMPORAL] = 0;
      generator_valid[STORE_DISPARITY] = 0;
    endfunction

    // Blocks

    block_c blocks[$];

    function block_c new_block(int x, int y, vector_t t_center, vector_t d_center,
                               int t_base, int d_base);
      block_c b = new(blocks.size());
      b.x = x;
      b.y = y;
      b.t_center = t_center;
      b.d_center = d_center;
      b.t_base = t_base % 12;
      b.d_base = d_base % 12;
      b.request.push_back(header_beat(t_center, d_center, t_base, d_base, x, y, 1'b1));
      blocks.push_back(b);
      return b;
    endfunction

    // Appending an entry moves the last bit onto it
    function void add_beat(block_c b, logic [95:0] beat);
      b.request[b.request.size() - 1][93] = 1'b0;
      beat[93] = 1'b1;
      b.request.push_back(beat);
    endfunction

    function void add_neighbor(block_c b, vector_t t, vector_t d, int td);
      add_beat(b, neighbor_beat(t, d, td, 1'b1));
    endfunction

    function void add_base(block_c b, vector_t t, int x, int y);
      add_beat(b, base_beat(t, x, y, 1'b1));
    endfunction

    // Load stream

    beat_t load_queue[$];
    bit generator_valid[3];
    int generator_origin_x[3];
    int generator_origin_y[3];
    int generator_base[3];

    function logic [14:0] make_tag(int kind, int row, int slot, bit first, bit last);
      logic [14:0] tag;
      tag[1:0] = 2'(kind);
      tag[8:2] = 7'(row);
      tag[12:9] = 4'(slot);
      tag[13] = first;
      tag[14] = last;
      return tag;
    endfunction

    function beat_t make_beat(int block, int store, int kind, int row, int slot,
                              logic [127:0] data, bit first = 0, bit last = 0);
      beat_t beat;
      beat.data = data;
      beat.tag = make_tag(kind, row, slot, first, last);
      beat.block = block;
      beat.store = store;
      beat.ends_store = last;
      beat.ends_block = 0;
      return beat;
    endfunction

    function logic [127:0] picture_row(int store, int x, int y);
      logic [127:0] data;
      for (int i = 0; i < 16; i++) data[8 * i +: 8] = pixel(store, x + i, y);
      return data;
    endfunction

    function void source_beats(block_c b, ref beat_t beats[$]);
      for (int r = 0; r < 16; r++)
        beats.push_back(make_beat(b.index, STORE_SOURCE, 0, r, 0, picture_row(STORE_SOURCE, b.x, b.y + r),
                                  r == 0, r == 15));
    endfunction

    // A window that moved by 16 columns with its slot base moved by two takes
    // only its two new slots in each row. An unmoved window takes one beat.
    function void window_beats(block_c b, int store, int mode, ref beat_t beats[$]);
      vector_t center = (store == STORE_TEMPORAL) ? b.t_center : b.d_center;
      int base = (store == STORE_TEMPORAL) ? b.t_base : b.d_base;
      int origin_x = b.x + center.x - 40;
      int origin_y = b.y + center.y - 32;

      if (mode == WINDOW_AUTO && generator_valid[store] && generator_origin_y[store] == origin_y &&
          generator_origin_x[store] + 16 == origin_x && (generator_base[store] + 2) % 12 == base) begin
        for (int r = 0; r < 80; r++)
          beats.push_back(make_beat(b.index, store, store, r, (base + 10) % 12,
                                    picture_row(store, origin_x + 80, origin_y + r)));
      end else if (mode == WINDOW_AUTO && generator_valid[store] && generator_origin_y[store] == origin_y &&
                   generator_origin_x[store] == origin_x && generator_base[store] == base) begin
        beats.push_back(make_beat(b.index, store, store, 0, base, picture_row(store, origin_x, origin_y)));
      end else begin
        for (int r = 0; r < 80; r++)
          for (int j = 0; j < 6; j++)
            beats.push_back(make_beat(b.index, store, store, r, (base + 2 * j) % 12,
                                      picture_row(store, origin_x + 16 * j, origin_y + r)));
      end
      beats[beats.size() - 1].tag[14] = 1'b1;
      beats[beats.size() - 1].ends_store = 1;
      generator_valid[store] = 1;
      generator_origin_x[store] = origin_x;
      generator_origin_y[store] = origin_y;
      generator_base[store] = base;
    endfunction

    // Source, then the window held in the last pass, then the other window
    function void block_beats(block_c b, int passes, ref beat_t beats[$],
                              input int mode = WINDOW_AUTO);
      int held = (passes % 2 == 0) ? STORE_TEMPORAL : STORE_DISPARITY;
      source_beats(b, beats);
      window_beats(b, held, mode, beats);
      window_beats(b, STORE_TEMPORAL + STORE_DISPARITY - held, mode, beats);
      beats[beats.size() - 1].ends_block = 1;
    endfunction

    function void queue_beats(ref beat_t beats[$]);
      foreach (beats[i]) load_queue.push_back(beats[i]);
    endfunction

    function void queue_load(block_c b, input int mode = WINDOW_AUTO);
      beat_t beats[$];
      block_beats(b, ring_regs.passes, beats, mode);
      queue_beats(beats);
    endfunction

    // Requests

    request_item_t request_queue[$];
    block_c pending[$];

    function void queue_request(block_c b);
      foreach (b.request[i]) begin
        request_item_t item;
        item.data = b.request[i];
        item.block = b.index;
        item.header = (i == 0);
        item.final_beat = (i == b.request.size() - 1);
        request_queue.push_back(item);
      end
      pending.push_back(b);
    endfunction

    function void queue_junk_request(logic [95:0] data);
      request_item_t item;
      item.data = data;
      item.block = -1;
      item.header = 0;
      item.final_beat = 0;
      request_queue.push_back(item);
    endfunction

    function void queue_block(block_c b, input int mode = WINDOW_AUTO);
      queue_load(b, mode);
      queue_request(b);
    endfunction

    // Shadow of the block's memories, written by every accepted beat

    byte unsigned shadow_window[3][80][12][8];
    byte unsigned shadow_source[16][16];
    bit shadow_discarding = 1;
    bit tag_error_expected = 0;
    realtime tag_error_time = 0;

    function void apply_beat(beat_t beat);
      int kind = int'(beat.tag[1:0]);
      int row = int'(beat.tag[8:2]);
      int slot = int'(beat.tag[12:9]);
      bit error_before = tag_error_expected;

      if (shadow_discarding) begin
        if (!beat.tag[13]) return;
        shadow_discarding = 0;
      end

      case (kind)
        0: begin
          if (row < 16) begin
            for (int i = 0; i < 16; i++) shadow_source[row][i] = beat.data[8 * i +: 8];
          end else begin
            tag_error_expected = 1;
          end
        end
        1, 2: begin
          if (row < 80 && slot < 12) begin
            for (int i = 0; i < 8; i++) begin
              shadow_window[kind][row][slot][i] = beat.data[8 * i +: 8];
              shadow_window[kind][row][(slot + 1) % 12][i] = beat.data[64 + 8 * i +: 8];
            end
          end else begin
            tag_error_expected = 1;
          end
        end
        default: begin
          tag_error_expected = 1;
        end
      endcase

      if (tag_error_expected && !error_before) tag_error_time = $realtime;
      if (beat.ends_block && beat.block >= 0) snapshot(blocks[beat.block]);
    endfunction

    function void snapshot(block_c b);
      request_t request = decode_request(b.request);
      for (int r = 0; r < 80; r++)
        for (int c = 0; c < 96; c++) begin
          b.model.t_window[r][c] = shadow_window[STORE_TEMPORAL][r][(request.t_base + c / 8) % 12][c % 8];
          b.model.d_window[r][c] = shadow_window[STORE_DISPARITY][r][(request.d_base + c / 8) % 12][c % 8];
        end
      b.model.source = shadow_source;
      b.loaded = 1;
      b.load_done_cycle = cycle;
    endfunction

    // Ring registers as the bench expects them

    config_t ring_regs = default_config();
    realtime cfg_settle_until = 0;

    // Port drivers

    longint cycle = 0;
    int load_gap_pct = 0;
    int request_gap_pct = 0;
    int result_gap_pct = 0;
    bit load_offering = 0;
    beat_t load_current;
    bit request_offering = 0;
    request_item_t request_current;
    int load_stall_cycles = 0;
    int request_stall_cycles = 0;
    int requests_accepted = 0;
    int results_seen = 0;
    longint last_activity = 0;
    bit known_checked = 0;
    int core_resets = 0;

    // Scenarios

    vector_t true_t;
    vector_t true_d;
    int next_x = 32;
    int row_y = 96;

    function bit request_may_offer(request_item_t item);
      if (item.header && $realtime < cfg_settle_until) return 0;
      if (item.header && item.block >= 0 && blocks[item.block].wait_loaded &&
          !(blocks[item.block].loaded && cycle >= blocks[item.block].load_done_cycle + 20))
        return 0;
      return 1;
    endfunction

    // A block whose neighbors and base-view entries give ten start pairs, of
    // which eight are kept
    function block_c full_block(int x, int y, vector_t t_center, vector_t d_center,
                                int t_base, int d_base);
      block_c b = new_block(x, y, t_center, d_center, t_base, d_base);
      for (int n = 0; n < 4; n++)
        add_neighbor(b, vec_add(true_t, vec($urandom_range(6) - 3, $urandom_range(4) - 2)),
                     vec_add(true_d, vec($urandom_range(4) - 2, $urandom_range(2) - 1)),
                     (n % 2 == 0) ? 0 : ring_regs.view);
      add_base(b, vec_add(true_t, vec(7, -5)), x + 200, y);
      add_base(b, vec_add(true_t, vec(1, 1)), x + d_center.x, y + d_center.y);
      add_base(b, vec_add(true_t, vec(-2, 0)), x + d_center.x - 16, y + d_center.y);
      add_base(b, vec_add(true_t, vec(0, -1)), x + d_center.x, y + d_center.y - 16);
      return b;
    endfunction

    // The next block of a row, stepping 16 pixels so that the windows reload 80 beats
    function block_c row_block(bit full);
      int step = (next_x - 32) / 16;
      block_c b;
      if (full)
        b = full_block(next_x, row_y, vec_add(true_t, vec(-2, 1)), vec_add(true_d, vec(1, -1)),
                       (2 * step) % 12, (2 * step + 5) % 12);
      else
        b = new_block(next_x, row_y, vec_add(true_t, vec(-2, 1)), vec_add(true_d, vec(1, -1)),
                      (2 * step) % 12, (2 * step + 5) % 12);
      next_x += 16;
      return b;
    endfunction

    function void require_result(block_c b, string name);
      check(name, b.checked && b.model != null, $sformatf("block %0d has no checked result", b.index));
    endfunction

    function string result_text(logic [63:0] word);
      return $sformatf("t=(%0d,%0d) d=(%0d,%0d) cost %0d", signed10(word[9:0]), signed10(word[19:10]),
                       signed10(word[29:20]), signed10(word[39:30]), word[63:40]);
    endfunction

    function void queue_beats_junk();
      beat_t beats[$];
      for (int r = 0; r < 3; r++)
        beats.push_back(make_beat(-1, STORE_JUNK, 1, r + 3, 0, {4{32'hdeadbeef}}, 0, r == 2));
      queue_beats(beats);
    endfunction

    function void traffic(int blocks_count);
      for (int i = 0; i < blocks_count; i++) queue_block(row_block($urandom_range(1)));
    endfunction

    // Junk ahead of the first beat and of the header is discarded
    function void queue_restart(output block_c last);
      block_c b;
      queue_beats_junk();
      queue_junk_request(neighbor_beat(vec(3, 3), vec(-3, 1), 0, 1'b0));
      queue_junk_request(base_beat(vec(1, 1), 40, 40, 1'b1));
      b = row_block(1);
      queue_block(b);
      last = row_block(0);
      queue_block(last);
    endfunction

    // The neighbor disparity that scales closest to a target
    function int unscale(int target, int td, int tb);
      int best = 0;
      int best_error = 1 << 30;
      for (int dv = -512; dv < 512; dv++) begin
        int error = magnitude(scale_component(dv, td, tb) - target);
        if (error < best_error) begin
          best_error = error;
          best = dv;
        end
      end
      return best;
    endfunction

    // Places the true temporal vector at a window offset and starts near it
    function block_c offset_block(vector_t t_offset, vector_t d_offset, vector_t t_start,
                                  vector_t d_start, bit start_neighbor, int t_base = 0, int d_base = 0);
      block_c b = new_block(next_x, row_y, vec(true_t.x - t_offset.x, true_t.y - t_offset.y),
                            vec(true_d.x - d_offset.x, true_d.y - d_offset.y), t_base, d_base);
      next_x += 16;
      if (start_neighbor)
        add_neighbor(b, vec_add(b.t_center, t_start), vec_add(b.d_center, d_start), 0);
      return b;
    endfunction
  endclass

endpackage

module bipred_search_tb;
  import bipred_search_model_pkg::*;
  import bipred_search_bench_pkg::*;

  bench_state st = new();
  bit core_sync[4] = '{0, 0, 0, 0};
  bit ring_sync[4] = '{0, 0, 0, 0};

  // Ports

  logic clk = 0;
  logic rst_n = 0;
  logic load_valid = 0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic [14:0] load_tag = '0;
  logic md_req_valid = 0;
  logic md_req_ready;
  logic [95:0] md_req_data = '0;
  logic md_res_valid;
  logic md_res_ready = 0;
  logic [63:0] md_res_data;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_enable = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Values for the next cycle, applied a quarter period after the edge
  logic load_valid_next = 0;
  logic [127:0] load_data_next = '0;
  logic [14:0] load_tag_next = '0;
  logic md_req_valid_next = 0;
  logic [95:0] md_req_data_next = '0;
  logic md_res_ready_next = 0;

  bipred_search dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .load_tag      (load_tag),
    .md_req_valid  (md_req_valid),
    .md_req_ready  (md_req_ready),
    .md_req_data   (md_req_data),
    .md_res_valid  (md_res_valid),
    .md_res_ready  (md_res_ready),
    .md_res_data   (md_res_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks

  real period_ns = 0.943;
  real clk_high;
  real clk_low;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  bit idle_junk = 0;
  longint unsigned junk_state = 64'h9e37_79b9_7f4a_7c15;

  // Junk on idle data pins comes from its own generator, so that the pictures and
  // gaps that $urandom gives each test stay the same
  function automatic logic [31:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state[63:32];
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    idle_junk = test_name != "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk
  initial begin
    #3.217;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Port drivers and monitors, all advanced from one clock process so that
  // their order within an edge is fixed

  task automatic load_edge();
    if (load_valid && load_ready) begin
      st.apply_beat(st.load_current);
      if (st.load_current.block >= 0 && st.load_current.ends_store &&
          st.load_current.store != STORE_SOURCE && !st.load_current.ends_block)
        st.blocks[st.load_current.block].held_done_cycle = st.cycle;
      st.load_offering = 0;
      st.last_activity = st.cycle;
    end
    st.load_stall_cycles = (load_valid && !load_ready) ? st.load_stall_cycles + 1 : 0;

    if (!st.load_offering && st.load_queue.size() > 0 && $urandom_range(99) >= st.load_gap_pct) begin
      st.load_current = st.load_queue.pop_front();
      st.load_offering = 1;
    end
    load_valid_next = st.load_offering;
    if (st.load_offering) begin
      load_data_next = st.load_current.data;
      load_tag_next = st.load_current.tag;
    end else if (idle_junk) begin
      load_data_next = {junk(), junk(), junk(), junk()};
      load_tag_next = 15'(junk());
    end
  endtask

  task automatic request_edge();
    if (md_req_valid && md_req_ready) begin
      if (st.request_current.block >= 0) begin
        block_c b = st.blocks[st.request_current.block];
        if (st.request_current.header) begin
          b.cfg = st.ring_regs;
          b.cfg_taken = 1;
        end
        if (st.request_current.final_beat) begin
          b.request_done_cycle = st.cycle;
          st.requests_accepted++;
        end
      end
      st.request_offering = 0;
      st.last_activity = st.cycle;
    end
    st.request_stall_cycles = (md_req_valid && !md_req_ready) ? st.request_stall_cycles + 1 : 0;

    if (!st.request_offering && st.request_queue.size() > 0 && st.request_may_offer(st.request_queue[0]) &&
        $urandom_range(99) >= st.request_gap_pct) begin
      st.request_current = st.request_queue.pop_front();
      st.request_offering = 1;
    end
    md_req_valid_next = st.request_offering;
    if (st.request_offering) md_req_data_next = st.request_current.data;
    else if (idle_junk) md_req_data_next = {junk(), junk(), junk()};
  endtask

  task automatic result_edge();
    if (md_res_valid && md_res_ready) begin
      st.last_activity = st.cycle;
      st.results_seen++;
      if (st.pending.size() == 0) begin
        st.check("results", 0, $sformatf("result %h with no request outstanding", md_res_data));
      end else begin
        block_c b = st.pending.pop_front();
        b.result_cycle = st.cycle;
        b.result_word = md_res_data;
        if (!b.loaded || !b.cfg_taken) begin
          st.check("results", 0, $sformatf("block %0d: result %h before its loads and request", b.index,
                                           md_res_data));
        end else begin
          b.expected = b.model.search(decode_request(b.request), b.cfg, LANES);
          b.checked = 1;
          b.matched = md_res_data === b.expected.word;
          st.check("results", b.matched,
                   $sformatf("block %0d (%s): got t=(%0d,%0d) d=(%0d,%0d) cost %0d, expected t=(%0d,%0d) d=(%0d,%0d) cost %0d",
                             b.index, config_text(b.cfg),
                             signed10(md_res_data[9:0]), signed10(md_res_data[19:10]),
                             signed10(md_res_data[29:20]), signed10(md_res_data[39:30]),
                             md_res_data[63:40],
                             signed10(b.expected.word[9:0]), signed10(b.expected.word[19:10]),
                             signed10(b.expected.word[29:20]), signed10(b.expected.word[39:30]),
                             b.expected.cost));
          if (verbose)
            $display("block %0d (%s): t=(%0d,%0d) d=(%0d,%0d) cost %0d, %0d starts, %0d groups, %0d masked, won in phase %0d group %0d row %0d column %0d, best start %0d",
                     b.index, config_text(b.cfg), b.expected.best.t.x, b.expected.best.t.y, b.expected.best.d.x, b.expected.best.d.y,
                     b.expected.cost, b.expected.starts, b.expected.groups, b.expected.masked_groups,
                     b.expected.win_phase, b.expected.win_group, b.expected.win_row, b.expected.win_column,
                     b.expected.start_winner);
        end
      end
    end
    md_res_ready_next = core_sync[1] && core_sync[2] && ($urandom_range(99) >= st.result_gap_pct);
  endtask

  // Reset checks use the synchronizer stages as the bench expects them. The
  // ready outputs must be low from the edge at which the second stage has
  // fallen until the third stage has risen again.
  task automatic reset_edge();
    bit in_reset = (!core_sync[1] || !core_sync[2]) && st.cycle > 4;

    if (in_reset) begin
      st.check("no_transfer_in_reset", !load_ready,
               $sformatf("load_ready high in reset cycle %0d", st.cycle));
      st.check("no_transfer_in_reset", !md_req_ready,
               $sformatf("md_req_ready high in reset cycle %0d", st.cycle));
    end
    if (!core_sync[2] && !core_sync[3] && st.cycle > 4)
      st.check("no_result_in_reset", !md_res_valid, $sformatf("md_res_valid high in reset cycle %0d", st.cycle));

    if (core_sync[2] && core_sync[3] && st.core_resets > 0) begin
      st.check("known_outputs", !$isunknown({load_ready, md_req_ready, md_res_valid}),
               "unknown control output after reset");
      st.known_checked = 1;
    end
  endtask

  task automatic flush_core();
    st.load_queue.delete();
    st.request_queue.delete();
    st.pending.delete();
    st.load_offering = 0;
    st.request_offering = 0;
    load_valid_next = 0;
    md_req_valid_next = 0;
    st.shadow_discarding = 1;
    st.tag_error_expected = 0;
    st.generator_valid[STORE_TEMPORAL] = 0;
    st.generator_valid[STORE_DISPARITY] = 0;
    st.core_resets++;
  endtask

  // Valid/ready rule on the three streams: an offer that is not taken stays, with the
  // same data, until the edge that takes it. A core reset aborts every transfer, so
  // edges near one are left out.
  bit load_held = 0;
  bit request_held = 0;
  bit result_held = 0;
  bit request_ready_last = 0;
  bit result_taken_last = 0;
  longint request_taken_cycle = -10;
  logic [142:0] load_offer;
  logic [95:0] request_offer;
  logic [63:0] result_offer;

  task automatic port_rule_edge();
    bit quiet = rst_n && core_sync[0] && core_sync[1] && core_sync[2] && core_sync[3];

    if (quiet && result_held)
      st.check("result_held_until_taken", md_res_valid && md_res_data === result_offer,
               $sformatf("result %h offered and not taken, now valid %b data %h", result_offer, md_res_valid, md_res_data));
    if (quiet && request_held)
      st.check("request_held_until_taken", md_req_valid && md_req_data === request_offer,
               "request beat withdrawn or changed before it was taken");
    if (quiet && load_held)
      st.check("load_held_until_taken", load_valid && {load_tag, load_data} === load_offer,
               "load beat withdrawn or changed before it was taken");

    // The md_ ports are registered at the pins: md_req_ready is high at most every other
    // cycle, a request beat goes at most once in three cycles, and md_res_valid is low in
    // the cycle after each result transfer. The first cycles come before the reset has acted.
    if (st.cycle > 8)
      st.check("request_ready_rate", !(md_req_ready && request_ready_last),
               "md_req_ready high in two cycles in a row");
    if (md_req_valid && md_req_ready) begin
      st.check("request_ready_rate", st.cycle - request_taken_cycle >= 3,
               $sformatf("request beats taken %0d cycles apart", st.cycle - request_taken_cycle));
      request_taken_cycle = st.cycle;
    end
    if (st.cycle > 8)
      st.check("result_gap", !(md_res_valid && result_taken_last), "md_res_valid high in the cycle after a transfer");
    request_ready_last = md_req_ready;
    result_taken_last = md_res_valid && md_res_ready;

    result_held = md_res_valid && !md_res_ready;
    result_offer = md_res_data;
    request_held = md_req_valid && !md_req_ready;
    request_offer = md_req_data;
    load_held = load_valid && !load_ready;
    load_offer = {load_tag, load_data};
  endtask

  // The RAM probes judge only edges well clear of a core reset, whose gates are open,
  // and of scan_enable and test_mode
  int gate_quiet_cycles = 0;

  always @(posedge clk) begin
    bit entering_reset;

    st.cycle++;
    gate_quiet_cycles = (rst_n && core_sync[0] && core_sync[1] && core_sync[2] && core_sync[3] &&
                         !scan_enable && !test_mode) ? gate_quiet_cycles + 1 : 0;
    ram_clock_armed = gate_quiet_cycles > 3;
    port_rule_edge();
    reset_edge();
    load_edge();
    request_edge();
    result_edge();

    // Everything in flight is dropped at the edge that resets the logic
    entering_reset = core_sync[2] && !core_sync[1];
    core_sync[3] = core_sync[2];
    core_sync[2] = core_sync[1];
    core_sync[1] = core_sync[0];
    core_sync[0] = rst_n;
    if (entering_reset) flush_core();

    if (st.pending.size() > 0 && st.cycle - st.last_activity > STALL_LIMIT) begin
      st.check("progress", 0, $sformatf("no transfer for %0d cycles with %0d results outstanding",
                                        STALL_LIMIT, st.pending.size()));
      finish_test();
    end
  end

  // Ready outputs change only right after a rising clk edge

  realtime last_clk_rise = 0;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(load_ready or md_req_ready) begin
    if ($realtime > 0)
      st.check("ready_at_clock_edge", $realtime == last_clk_rise && clk,
               $sformatf("ready output changed %0.3f ns after the last clk edge", $realtime - last_clk_rise));
  end

  always @(md_res_valid or md_res_data) begin
    if ($realtime > 0)
      st.check("result_at_clock_edge", $realtime == last_clk_rise && clk,
               $sformatf("md_res_valid or md_res_data changed %0.3f ns after the last clk edge",
                         $realtime - last_clk_rise));
  end

  // Inputs change a quarter period after the edge, so that any path from them to
  // a ready or result output shows up as a change away from the edge
  always @(posedge clk) begin
    #(0.25 * period_ns);
    load_valid = load_valid_next;
    load_data = load_data_next;
    load_tag = load_tag_next;
    md_req_valid = md_req_valid_next;
    md_req_data = md_req_data_next;
    md_res_ready = md_res_ready_next;
  end

  // Register ring

  typedef struct {
    logic [31:0] frame;
    longint ring_cycle;
  } ring_event_t;

  ring_event_t ring_out_queue[$];
  longint ring_cycle = 0;
  longint ring_in_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid) ring_in_cycle = ring_cycle;
    if (!ring_sync[2] && !ring_sync[3] && ring_cycle > 4)
      st.check("ring_quiet_in_reset", !ring_out_valid, "ring_out_valid high while the ring is in reset");
    if (ring_out_valid) begin
      ring_event_t event_out;
      event_out.frame = ring_out_data;
      event_out.ring_cycle = ring_cycle;
      ring_out_queue.push_back(event_out);
    end
    ring_sync[3] = ring_sync[2];
    ring_sync[2] = ring_sync[1];
    ring_sync[1] = ring_sync[0];
    ring_sync[0] = ring_rst_n;
  end

  // Sends one frame and returns what comes out within four ring cycles
  task automatic ring_send(logic [31:0] frame, output logic [31:0] response, output bit answered,
                           output int latency, input bit at_edge = 1);
    longint sampled;
    if (at_edge) begin
      @(posedge ring_clk);
      #1.0;
    end
    ring_out_queue.delete();
    ring_in_valid = 1;
    ring_in_data = frame;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 0;
    repeat (4) @(posedge ring_clk);
    sampled = ring_in_cycle;
    answered = ring_out_queue.size() > 0;
    response = answered ? ring_out_queue[0].frame : '0;
    latency = answered ? int'(ring_out_queue[0].ring_cycle - sampled) : -1;
    st.check("ring_single_frame", ring_out_queue.size() <= 1,
             $sformatf("%0d frames out for one frame in", ring_out_queue.size()));
    ring_out_queue.delete();
  endtask

  task automatic ring_access(bit write, int address, logic [15:0] data, output logic [15:0] value);
    logic [31:0] frame = ring_frame(write, 0, 0, address, data, 7'($urandom_range(127)));
    logic [31:0] response;
    bit answered;
    int latency;
    ring_send(frame, response, answered, latency);
    st.check("ring_answer", answered, $sformatf("no answer to frame %h", frame));
    st.check("ring_latency", !answered || latency == 1, $sformatf("frame answered after %0d ring cycles", latency));
    st.check("ring_answer", !answered || (response[31] == frame[31] && response[30] && response[29:26] == 0 &&
                                          response[25:16] == frame[25:16]),
             $sformatf("frame %h answered as %h", frame, response));
    value = response[15:0];
    if (write && answered && address < 4) begin
      st.ring_regs = register_write(st.ring_regs, address, data);
      st.cfg_settle_until = $realtime + 14 * RING_PERIOD;
    end
  endtask

  // Returns as soon as the frame has been sampled, for resets timed against it
  task automatic ring_write_fast(int address, logic [15:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1;
    ring_in_data = ring_frame(1, 0, 0, address, data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 0;
    st.ring_regs = register_write(st.ring_regs, address, data);
    st.cfg_settle_until = $realtime + 14 * RING_PERIOD;
  endtask

  // Headers may go 12 ring periods after the frame has left the node, the
  // latest time at which the new set may reach the staging register
  task automatic ring_write_timed(int address, logic [15:0] data);
    ring_write_fast(address, data);
    st.cfg_settle_until = $realtime - 1.0 + 13 * RING_PERIOD;
  endtask

  // SEARCH, LAMBDA and PASSES on consecutive ring cycles, from now. Returns
  // once the last frame has been sampled.
  task automatic ring_write_burst(config_t cfg);
    int addresses[3] = '{REG_SEARCH, REG_LAMBDA, REG_PASSES};
    logic [15:0] values[3] = '{16'((cfg.range_v << 8) | cfg.range_h), 16'(cfg.lambda), 16'(cfg.passes)};
    foreach (addresses[i]) begin
      ring_in_valid = 1;
      ring_in_data = ring_frame(1, 0, 0, addresses[i], values[i]);
      @(posedge ring_clk);
      #1.0;
      st.ring_regs = register_write(st.ring_regs, addresses[i], values[i]);
    end
    ring_in_valid = 0;
    st.cfg_settle_until = $realtime + 14 * RING_PERIOD;
  endtask

  task automatic ring_write(int address, logic [15:0] data);
    logic [15:0] value;
    ring_access(1, address, data, value);
  endtask

  task automatic ring_read(int address, output logic [15:0] value);
    ring_access(0, address, '0, value);
  endtask

  task automatic write_config(config_t cfg);
    ring_write(REG_SEARCH, 16'((cfg.range_v << 8) | cfg.range_h));
    ring_write(REG_LAMBDA, 16'(cfg.lambda));
    ring_write(REG_VIEW, 16'(cfg.view & 15));
    ring_write(REG_PASSES, 16'(cfg.passes));
  endtask

  task automatic read_config(output config_t cfg);
    logic [15:0] search, lambda, view, passes;
    ring_read(REG_SEARCH, search);
    ring_read(REG_LAMBDA, lambda);
    ring_read(REG_VIEW, view);
    ring_read(REG_PASSES, passes);
    cfg = config_from_registers(search, lambda, view, passes);
  endtask

  // The readback must match what the bench wrote or reset to
  task automatic check_readback(string name);
    config_t readback;
    read_config(readback);
    st.check(name, config_equal(readback, st.ring_regs),
             $sformatf("readback %s, expected %s", config_text(readback), config_text(st.ring_regs)));
    st.ring_regs = readback;
  endtask

  task automatic check_status(string name, bit expected);
    logic [15:0] value;
    ring_read(REG_STATUS, value);
    st.check(name, value == {15'b0, expected}, $sformatf("STATUS reads %h, expected %0d", value, expected));
  endtask

  // Resets

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Resets fall and rise at a fraction of a clk cycle away from the edges
  task automatic mid_cycle(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic core_reset(real length, real fraction = 0.37);
    mid_cycle(fraction);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.31);
    ring_rst_n = 0;
    st.cfg_settle_until = $realtime + length + 25 * RING_PERIOD;
    #(length);
    ring_rst_n = 1;
    st.ring_regs = default_config();
    st.cfg_settle_until = $realtime + 25 * RING_PERIOD;
  endtask

  task automatic both_reset(real length, real skew);
    fork
      core_reset(length);
      begin
        #(skew);
        ring_reset(length);
      end
    join
  endtask

  task automatic wait_settled();
    while ($realtime < st.cfg_settle_until) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while ((st.pending.size() > 0 || st.load_queue.size() > 0 || st.load_offering || st.request_queue.size() > 0 ||
            st.request_offering) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    st.check("progress", waited < limit, $sformatf("bench still busy after %0d cycles", limit));
  endtask

  task automatic wait_loaded(block_c b, int limit = 100000);
    int waited = 0;
    while (!b.loaded && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    st.check("progress", b.loaded, $sformatf("block %0d not loaded after %0d cycles", b.index, limit));
  endtask

  task automatic wait_request(block_c b, int limit = 100000);
    int waited = 0;
    while (b.request_done_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    st.check("progress", b.request_done_cycle >= 0,
             $sformatf("request of block %0d not taken after %0d cycles", b.index, limit));
  endtask

  task automatic start_test();
    rst_n = 0;
    ring_rst_n = 0;
    #60.3;
    ring_rst_n = 1;
    mid_cycle(0.41);
    rst_n = 1;
    st.cfg_settle_until = $realtime + 25 * RING_PERIOD;
    wait_settled();
  endtask

  task automatic finish_test();
    int failed = 0;
    foreach (st.blocks[i])
      if (st.blocks[i].result_cycle >= 0) st.check("results", st.blocks[i].checked, "result not checked");
    foreach (st.check_order[i]) begin
      string name = st.check_order[i];
      string verdict = (st.check_state[name] == 0) ? "PASS" : "FAIL";
      if (st.check_state[name] < 0) verdict = "FAIL (not reached)";
      $display("CHECK %s %s", name, verdict);
      if (st.check_state[name] != 0) failed++;
    end
    $display("test %s: %0d blocks checked, %0d cycles", test_name, st.results_seen, st.cycle);
    if (failed == 0 && st.check_order.size() > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failed);
    end
    $finish;
  endtask

  // Scenario helpers

  task automatic set_config(config_t cfg);
    wait_idle();
    write_config(cfg);
  endtask

  // Runs one block alone and returns it once its result is checked
  task automatic run_block(block_c b, input int mode = WINDOW_AUTO);
    st.queue_block(b, mode);
    wait_idle();
  endtask

  // Tests

  task automatic test_workload();
    localparam int BLOCKS = 8;
    block_c row[$];
    longint latency[5];
    real lane_cycles;
    int candidates = 0;
    real turn = 0.0;
    int groups_per_pass;

    st.true_t = vec(5, -3);
    st.true_d = vec(-21, 1);
    st.make_pictures(st.true_t, st.true_d, 3);

    // Stream and requests run ahead as far as the block takes them
    for (int i = 0; i < BLOCKS; i++) begin
      block_c b = st.row_block(1);
      row.push_back(b);
      st.queue_block(b);
    end
    wait_idle();

    foreach (row[i]) st.check("workload_starts", row[i].checked && row[i].expected.starts == 8,
                              $sformatf("block %0d has %0d start pairs", row[i].index, row[i].expected.starts));

    for (int i = 1; i < BLOCKS - 1; i++) candidates += row[i].expected.candidates;
    lane_cycles = real'(LANES) * real'(row[BLOCKS - 1].result_cycle - row[1].result_cycle) / real'(candidates);
    $display("FIGURE lane_cycles_per_candidate %0.3f", lane_cycles);
    st.check("lane_cycles_per_candidate", lane_cycles < 17.0,
             $sformatf("%0.3f lane cycles per candidate, limit 17.0", lane_cycles));

    // The held window of the next block loads during the last pass
    for (int i = 1; i < BLOCKS; i++)
      st.check("held_window_early", row[i].held_done_cycle >= 0 && row[i].held_done_cycle < row[i - 1].result_cycle,
               $sformatf("held window of block %0d done in cycle %0d, result of block %0d in cycle %0d",
                         row[i].index, row[i].held_done_cycle, row[i - 1].index, row[i - 1].result_cycle));

    // One block alone at each number of passes
    for (int passes = 1; passes <= 4; passes++) begin
      block_c b;
      wait_idle();
      ring_write(REG_PASSES, 16'(passes));
      b = st.row_block(1);
      b.wait_loaded = 1;
      st.queue_block(b);
      wait_idle();
      latency[passes] = b.result_cycle - b.request_done_cycle;
      $display("block %0d alone, passes %0d: %0d cycles from request to result", b.index, passes,
               latency[passes]);
    end
    groups_per_pass = (2 * st.ring_regs.range_v + 1) * ((2 * st.ring_regs.range_h + LANES) / LANES);
    for (int passes = 2; passes <= 4; passes++) turn += real'(latency[passes] - latency[passes - 1]);
    turn = turn / 3.0 - real'(16 * groups_per_pass) + 1.0;
    $display("FIGURE turn_cycles %0d", $rtoi(turn + 0.5));
    st.check("turn_cycles", turn <= 13.0 && turn > 0.0, $sformatf("turn of %0.2f cycles, limit 13", turn));
  endtask

  // Core reset while a block is searched, then a restart with full windows.
  // The restart is offered either while the pin is still low or from the
  // first cycle after its release.
  task automatic core_reset_midsearch(bit offer_in_reset);
    block_c b0, b1, last;
    config_t previous = st.ring_regs;
    b0 = st.row_block(0);
    b1 = st.row_block(1);
    st.queue_block(b0);
    st.queue_block(b1);
    wait_request(b1);
    wait_clk(40);
    fork
      core_reset(RESET_MIN);
      if (offer_in_reset) begin
        #20.0;
        st.queue_restart(last);
      end
    join
    if (!offer_in_reset) st.queue_restart(last);
    wait_idle();
    st.check("restart_after_reset", last.checked, "block after the reset has no result");
    check_readback("config_after_core_reset");
    st.check("config_after_core_reset", config_equal(previous, st.ring_regs), "core reset changed the ring registers");
  endtask

  task automatic check_restart();
    block_c last;
    config_t previous = st.ring_regs;
    st.queue_restart(last);
    wait_idle();
    st.check("restart_after_reset", last.checked, "block after the reset has no result");
    check_readback("config_after_core_reset");
    st.check("config_after_core_reset", config_equal(previous, st.ring_regs), "core reset changed the ring registers");
  endtask

  task automatic test_resets();
    block_c b;
    beat_t beats[$];
    config_t quick = make_config(4, 2, 5, 2, 1);

    st.true_t = vec(3, 2);
    st.true_d = vec(-14, 0);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(quick);
    wait_settled();

    // Core reset alone in mid-search, offered beats waiting through the reset
    core_reset_midsearch(1);
    core_reset_midsearch(0);

    // Ring reset alone during a search after configuration writes
    write_config(make_config(5, 3, 9, 3, 2));
    wait_settled();
    b = st.row_block(1);
    st.queue_block(b);
    wait_request(b);
    wait_clk(60);
    fork
      ring_reset(RESET_MIN);
      begin
        logic [31:0] response;
        bit answered;
        int latency;
        wait_ring(3);
        ring_send(ring_frame(0, 0, 0, REG_LAMBDA, '0), response, answered, latency);
        st.check("ring_reset_drops_frames", !answered, "frame answered during ring reset");
      end
    join
    fork
      ring_reset(RESET_MIN);
      begin
        logic [31:0] response;
        bit answered;
        int latency;
        @(posedge ring_rst_n);
        ring_send(ring_frame(0, 0, 0, REG_LAMBDA, '0), response, answered, latency, 0);
        st.check("ring_reset_drops_frames", !answered, "frame answered in the first cycle after ring reset");
      end
    join
    wait_idle();
    wait_settled();
    check_readback("config_after_ring_reset");
    st.check("config_after_ring_reset", config_equal(st.ring_regs, default_config()),
             "ring reset did not restore the defaults");
    b = st.row_block(0);
    run_block(b);
    st.require_result(b, "config_after_ring_reset");
    write_config(quick);
    wait_settled();

    // Reset after part of a window, then a restart
    b = st.row_block(1);
    st.queue_block(b, WINDOW_FULL);
    while (st.load_queue.size() > 700) @(posedge clk);
    core_reset(RESET_MIN, 0.63);
    check_restart();

    // Reset with all three stores loaded and no request yet
    b = st.row_block(1);
    st.queue_load(b);
    wait_loaded(b);
    wait_clk(30);
    core_reset(RESET_MIN, 0.12);
    b = st.row_block(0);
    st.queue_request(b);
    wait_clk(200);
    st.queue_load(b);
    wait_idle();
    st.check("no_stale_window", b.checked, "block after the reset has no result");

    // Status error raised right after a minimum-length core reset
    wait_settled();
    ring_write(REG_LAMBDA, 16'd3);
    core_reset(RESET_MIN, 0.77);
    b = st.row_block(0);
    st.source_beats(b, beats);
    beats.insert(1, st.make_beat(b.index, STORE_SOURCE, 0, 21, 0, '1));
    st.window_beats(b, STORE_TEMPORAL, WINDOW_AUTO, beats);
    st.window_beats(b, STORE_DISPARITY, WINDOW_AUTO, beats);
    beats[beats.size() - 1].ends_block = 1;
    st.queue_beats(beats);
    st.queue_request(b);
    wait_idle();
    wait_ring(15);
    check_status("status_after_core_reset", 1);

    // Minimum-length resets from random traffic, alone and together. A ring
    // reset alone gets a single block so that no header waits inside the
    // block while the set changes.
    for (int i = 0; i < 6; i++) begin
      int kind = i % 3;
      st.load_gap_pct = $urandom_range(30);
      st.result_gap_pct = $urandom_range(40);
      st.traffic(kind == 1 ? 1 : 3);
      wait_clk($urandom_range(kind == 1 ? 400 : 2500, 100));
      case (kind)
        0: core_reset(RESET_MIN, real'($urandom_range(90) + 5) / 100.0);
        1: ring_reset(RESET_MIN);
        default: both_reset(RESET_MIN, real'($urandom_range(300)) / 10.0);
      endcase
      if (kind == 1) wait_idle();
      st.load_gap_pct = 0;
      st.result_gap_pct = 0;
      wait_settled();
      check_readback("config_after_random_reset");
      st.check("config_after_random_reset", kind == 0 || config_equal(st.ring_regs, default_config()),
               "ring reset did not restore the defaults");
      b = st.row_block(kind != 1);
      run_block(b);
      st.require_result(b, "config_after_random_reset");
      write_config(quick);
      wait_settled();
    end
    st.check("known_outputs", st.known_checked, "outputs never checked after a reset");
  endtask

  // Resets in each ring cycle of a configuration handshake
  task automatic test_crossing();
    config_t set_a = make_config(3, 1, 6, 1, 2);
    config_t set_b = make_config(6, 2, 2, 2, 1);
    block_c b;

    st.true_t = vec(-4, 2);
    st.true_d = vec(18, -1);
    st.make_pictures(st.true_t, st.true_d, 3);

    for (int step = 0; step < 13; step++) begin
      for (int which = 0; which < 3; which++) begin
        config_t target = (step + which) % 2 == 0 ? set_a : set_b;
        wait_idle();
        ring_write(REG_SEARCH, 16'((target.range_v << 8) | target.range_h));
        ring_write(REG_VIEW, 16'(target.view & 15));
        ring_write(REG_PASSES, 16'(target.passes));
        wait_settled();
        ring_write_fast(REG_LAMBDA, 16'(target.lambda));
        wait_ring(step);
        if (which < 2) begin
          #(RING_PERIOD * (0.15 + 0.3 * which));
          core_reset(RESET_MIN, 0.2 + 0.6 * which);
        end else begin
          ring_reset(RESET_MIN);
        end
        ring_out_queue.delete();
        wait_settled();
        check_readback("crossing_readback");
        st.check("crossing_readback", config_equal(st.ring_regs, which < 2 ? target : default_config()),
                 $sformatf("step %0d: readback %s", step, config_text(st.ring_regs)));
        b = st.row_block(1);
        st.queue_block(b, which < 2 ? WINDOW_FULL : WINDOW_AUTO);
        wait_idle();
        st.require_result(b, "crossing_config_in_use");
      end
    end

    // Status handshake: a tag error followed by a core reset in each ring cycle.
    // A status_shadow that loads while core_status_acknowledge is still high cannot be
    // seen. Those extra loads fall after the ring has sampled, and the rise of
    // status_request loads the shadow again before the next sample. Only a ring reset
    // shorter than 50 ns, while the ring's synchronized request is still high, lets the
    // ring sample in between, and it then returns a newer tag_error, which STATUS allows.
    for (int step = 0; step < 8; step++) begin
      beat_t beats[$];
      wait_idle();
      b = st.row_block(0);
      st.source_beats(b, beats);
      beats.insert(3, st.make_beat(b.index, STORE_SOURCE, 3, 0, 0, '0));
      st.queue_beats(beats);
      while (!st.tag_error_expected) @(posedge clk);
      wait_ring(step);
      core_reset(RESET_MIN, 0.45);
      wait_ring(15);
      check_status("status_crossing", 0);
      beats.delete();
      st.block_beats(b, st.ring_regs.passes, beats, WINDOW_FULL);
      beats.insert(2, st.make_beat(b.index, STORE_SOURCE, 0, 17, 0, '0));
      st.queue_beats(beats);
      st.queue_request(b);
      wait_idle();
      wait_ring(15);
      check_status("status_crossing", 1);
    end

    // Write latency, alone and behind the handshake of a write just before it.
    // The second write is spaced through every ring cycle of that handshake.
    set_config(make_config(2, 1, 9, 1, 1));
    wait_settled();
    for (int step = 0; step < 12; step++) begin
      b = st.row_block(0);
      st.queue_load(b);
      wait_loaded(b);
      if (step >= 2) begin
        ring_write_timed(REG_LAMBDA, 16'(20 + step));
        wait_ring(step - 2);
      end
      ring_write_timed(REG_LAMBDA, 16'(40 + step));
      st.queue_request(b);
      wait_idle();
      st.check("write_latency", b.checked && b.matched && b.cfg.lambda == 40 + step,
               $sformatf("step %0d: header 12 ring periods after the write did not search with lambda %0d",
                         step, 40 + step));
    end

    // A write in the middle of a long core reset is part of the set that the
    // ring sends at the release, so the first header after the reset uses it
    for (int step = 0; step < 3; step++) begin
      wait_idle();
      wait_settled();
      fork
        core_reset(300.0, 0.3 + 0.2 * step);
        begin
          #(120.0 + 7.0 * step);
          ring_write_fast(REG_LAMBDA, 16'(70 + step));
        end
      join
      b = st.row_block(0);
      st.queue_block(b, WINDOW_FULL);
      wait_idle();
      st.check("write_in_core_reset", b.checked && b.matched && b.cfg.lambda == 70 + step,
               $sformatf("step %0d: first block after the reset did not search with lambda %0d", step, 70 + step));
    end

    // STATUS read 12 ring periods after a bad beat returns the error
    for (int step = 0; step < 8; step++) begin
      beat_t beats[$];
      logic [15:0] value;
      wait_idle();
      core_reset(RESET_MIN, 0.1 + 0.1 * step);
      wait_ring(15);
      check_status("status_latency", 0);
      b = st.row_block(0);
      st.source_beats(b, beats);
      beats.insert(2 + step, st.make_beat(b.index, STORE_SOURCE, 0, 16 + step, 0, '0));
      #(1.3 * step);
      st.queue_beats(beats);
      while (!st.tag_error_expected) @(posedge clk);
      while ($realtime < st.tag_error_time + 11 * RING_PERIOD) @(posedge clk);
      ring_read(REG_STATUS, value);
      st.check("status_latency", value == 16'd1,
               $sformatf("step %0d: STATUS reads %h 12 ring periods after the bad beat", step, value));
    end
  endtask

  // Releases rst_n between clk edges and offers a block, request and full
  // windows, from the first cycle after the release
  task automatic release_with_block(string name, block_c b, output realtime released);
    mid_cycle(0.41);
    rst_n = 1;
    released = $realtime;
    st.queue_block(b, WINDOW_FULL);
    mid_cycle(0.5);
    st.check(name, md_req_valid && md_req_data === b.request[0] && load_valid,
             $sformatf("block %0d not offered in the first cycle after the release", b.index));
  endtask

  // The stale set must give another result, or the block could not tell the
  // two sets apart
  task automatic check_release_block(string name, block_c b, config_t target, config_t stale);
    result_t other;
    st.require_result(b, name);
    if (!b.checked) return;
    other = b.model.search(decode_request(b.request), stale, LANES);
    st.check(name, other.word != b.expected.word,
             $sformatf("block %0d gives %s with both %s and %s", b.index, st.result_text(other.word),
                       config_text(b.cfg), config_text(stale)));
    st.check(name, b.matched && config_equal(b.cfg, target),
             $sformatf("block %0d: got %s%s, expected %s with %s", b.index, st.result_text(b.result_word),
                       b.result_word === other.word ? {" (the result with ", config_text(stale), ")"} : "",
                       st.result_text(b.expected.word), config_text(b.cfg)));
  endtask

  // Configuration written while the core is held in reset, longer than 12 ring
  // periods, and used by the first header after the release
  task automatic test_reset_config();
    config_t bring_up = make_config(1, 0, 115, 2, 1);
    config_t restart = make_config(1, 1, 149, 2, 1);
    config_t unanswered = make_config(1, 0, 78, 1, 1);
    realtime written;
    realtime fall;
    realtime released;
    block_c b;

    st.true_t = vec(-3, 2);
    st.true_d = vec(16, -1);
    st.make_pictures(st.true_t, st.true_d, 3);

    // Bring-up with the core in reset while the ring is released and written.
    // The ring node offers its defaults at its release, which the core cannot
    // take yet.
    rst_n = 0;
    ring_rst_n = 0;
    #57.0;
    ring_rst_n = 1;
    #110.0;
    ring_write_burst(bring_up);
    written = $realtime - 1.0;
    check_readback("reset_config_readback");
    st.check("reset_config_readback", config_equal(st.ring_regs, bring_up),
             $sformatf("readback %s", config_text(st.ring_regs)));
    #(written + 470.0 - 0.91 * period_ns - $realtime);
    b = st.row_block(1);
    release_with_block("reset_config_bring_up", b, released);
    st.note($sformatf("ring released at 57.000 ns, last write at %0.3f ns, rst_n released at %0.3f ns", written,
                      released));
    wait_idle();
    check_release_block("reset_config_bring_up", b, bring_up, default_config());

    // Core reset 12 ns after a write is sampled, so that the core is in reset
    // before the node raises its request for that write
    ring_write(REG_SEARCH, 16'((unanswered.range_v << 8) | unanswered.range_h));
    ring_write(REG_PASSES, 16'(unanswered.passes));
    wait_settled();
    b = st.row_block(1);
    run_block(b);
    st.require_result(b, "reset_config_core_reset");
    ring_write_fast(REG_LAMBDA, 16'(unanswered.lambda));
    written = $realtime - 1.0;
    #11.0;
    rst_n = 0;
    fall = $realtime;
    wait_ring(5);
    #1.0;
    ring_write_burst(restart);
    #(fall + 568.0 - 0.91 * period_ns - $realtime);
    b = st.row_block(1);
    release_with_block("reset_config_core_reset", b, released);
    st.note($sformatf("write sampled at %0.3f ns, rst_n low from %0.3f ns to %0.3f ns", written, fall, released));
    wait_idle();
    check_release_block("reset_config_core_reset", b, restart, unanswered);
    check_readback("reset_config_readback");
  endtask

  task automatic test_backpressure();
    st.true_t = vec(-6, 4);
    st.true_d = vec(25, -2);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(make_config(6, 2, 7, 3, 1));
    wait_settled();
    st.load_gap_pct = 35;
    st.request_gap_pct = 45;
    st.result_gap_pct = 50;
    st.traffic(5);
    wait_idle();
    st.result_gap_pct = 92;
    st.load_gap_pct = 70;
    st.traffic(3);
    wait_idle();
    st.load_gap_pct = 5;
    st.request_gap_pct = 80;
    st.result_gap_pct = 20;
    st.traffic(3);
    wait_idle();
  endtask

  task automatic test_ahead_behind();
    block_c row[$];
    st.true_t = vec(2, -5);
    st.true_d = vec(-9, 1);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(make_config(4, 2, 4, 2, 1));
    wait_settled();

    // Stream ahead: a request goes only once the stream waits on a later block
    for (int i = 0; i < 4; i++) begin
      block_c b = st.row_block(1);
      row.push_back(b);
      st.queue_load(b);
    end
    foreach (row[i]) begin
      int waited = 0;
      while (waited < 20000 && !(st.load_stall_cycles > 64 && st.load_current.block > row[i].index) &&
             !(st.load_queue.size() == 0 && !st.load_offering)) begin
        @(posedge clk);
        waited++;
      end
      if (st.load_current.block > row[i].index + 1)
        st.note($sformatf("stream two blocks ahead of request %0d", row[i].index));
      st.check("stream_ahead", row[i].loaded, $sformatf("block %0d not loaded before its request", row[i].index));
      st.queue_request(row[i]);
    end
    wait_idle();

    // Stream behind: each block's beats go only after the next request
    row.delete();
    for (int i = 0; i < 4; i++) row.push_back(st.row_block(1));
    begin
      int accepted = st.requests_accepted;
      st.queue_request(row[0]);
      foreach (row[i]) begin
        int waited = 0;
        if (i + 1 < row.size()) st.queue_request(row[i + 1]);
        // The next header may be held off until this block starts
        while (waited < 20000 && st.requests_accepted < accepted + i + 2 &&
               !(i + 1 < row.size() && st.request_offering && st.request_current.block == row[i + 1].index &&
                 st.request_stall_cycles > 64) &&
               !(i + 1 == row.size() && st.requests_accepted == accepted + row.size())) begin
          @(posedge clk);
          waited++;
        end
        st.note($sformatf("%0d requests taken before the beats of block %0d", st.requests_accepted - accepted,
                             row[i].index));
        st.check("stream_behind", st.requests_accepted >= accepted + i + 1 &&
                    (i + 1 == row.size() || st.requests_accepted >= accepted + i + 2 || st.request_offering),
                    $sformatf("requests of blocks %0d and %0d not offered before the beats of block %0d",
                              row[i].index, row[i].index + 1, row[i].index));
        st.queue_load(row[i]);
      end
    end
    wait_idle();
    foreach (row[i]) st.require_result(row[i], "stream_behind");
  endtask

  task automatic test_edges();
    block_c b;
    int column_hits = 0;
    int row_hits = 0;
    int masked = 0;
    int edge_hits = 0;
    int last_column;
    int first_hits;
    vector_t edges[4] = '{'{40, -32}, '{-40, 32}, '{40, 32}, '{-40, -32}};

    st.true_t = vec(4, -2);
    st.true_d = vec(-12, 2);
    st.make_pictures(st.true_t, st.true_d, 0);
    write_config(default_config());
    wait_settled();

    // Best at the window edges, temporal and disparity. The start group holds
    // the true pair, and the passes around it run with lanes and rows outside
    // the window.
    foreach (edges[i]) begin
      vector_t inner = vec(edges[i].x > 0 ? edges[i].x - (LANES - 1) : edges[i].x, edges[i].y);
      b = st.offset_block(edges[i], vec(0, 0), inner, vec(0, 0), 1);
      run_block(b);
      if (b.checked && b.expected.best.t.x == edges[i].x && b.expected.best.t.y == edges[i].y) edge_hits++;
      if (b.checked && b.expected.masked_groups > 0) masked++;
      b = st.offset_block(vec(1, 0), edges[i], vec(1, 0), edges[i], 1);
      run_block(b);
      if (b.checked && b.expected.best.d.x == edges[i].x && b.expected.best.d.y == edges[i].y) edge_hits++;
      if (b.checked && b.expected.masked_groups > 0) masked++;
    end
    st.check("window_edges", edge_hits == 8, $sformatf("best on the window edge in %0d of 8 blocks", edge_hits));
    st.check("masked_groups", masked > 0, "no group with every lane outside the window");

    // Best at columns +8 up to the last lane of the row, and at rows
    // +-range_v of the pass center. The start pair has the true temporal
    // vector, so pass 2 searches the disparity window around the start's
    // disparity. An unsmoothed picture keeps pass 1 from moving the temporal
    // vector to make up for the wrong disparity.
    st.make_pictures(st.true_t, st.true_d, 0);
    set_config(make_config(8, 4, 4, 2, 1));
    last_column = ((16 + LANES) / LANES) * LANES - 9;
    for (int column = 8; column <= last_column; column++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        b = st.offset_block(vec(1, 0), vec(column, sign * 4), vec(1, 0), vec(0, 0), 1);
        run_block(b);
        if (b.checked && b.expected.win_phase == 2 && b.expected.win_column == column) column_hits++;
        if (b.checked && b.expected.win_phase == 2 && b.expected.win_row == sign * 4) row_hits++;
      end
    end
    // An inverted Q of refine_ctrl's issue_group bit 17 (disparity x, bit 5) cannot be
    // seen at the ports. The register holds through its own feedback multiplexer, so the
    // inverted bit flips in every hold cycle. Its only reader takes it at row 15 of the
    // group, after exactly 15 holds, where the two inversions cancel.

    // Winner in the first group of a pass, whose held window is addressed
    // from the best pair of the pass before. Slot bases of 6 and more put
    // these reads at physical columns 64 and up, and the ranges move the
    // true temporal vector through every lane of pass 1.
    first_hits = 0;
    for (int i = 0; i < LANES; i++) begin
      set_config(make_config(8 + i, 4, 4, 2, 1));
      b = st.offset_block(vec(1, 0), vec(-8 - i, -4), vec(1, 0), vec(0, 0), 1, 6 + i, 7 + i);
      run_block(b, WINDOW_FULL);
      if (b.checked && b.expected.win_phase == 2 && b.expected.win_group == 0) first_hits++;
    end
    st.check("first_group_winner", first_hits == LANES, $sformatf("pass winner in the first group in %0d blocks", first_hits));

    // Pass 1 winner in each lane, held in pass 2 at physical columns 75 to 77
    // (slot base 4), with the pass 2 winner in the first group. A one-pass
    // search of the same block gives the lane of the pass 1 winner.
    begin
      bit [LANES - 1:0] lanes_hit = '0;
      config_t one_pass = make_config(8, 4, 4, 1, 1);
      set_config(make_config(8, 4, 4, 2, 1));
      for (int i = 0; i < 2 * LANES; i++) begin
        result_t probe;
        b = st.offset_block(vec(3 + i % LANES, 1 + i / LANES), vec(-8, -4), vec(0, 0), vec(0, 0), 0, 4, 9);
        run_block(b, WINDOW_FULL);
        probe = b.model.search(decode_request(b.request), one_pass, LANES);
        if (b.checked && b.matched && b.expected.win_phase == 2 && b.expected.win_group == 0 && probe.win_phase == 1 &&
            probe.best.t.x == b.expected.best.t.x && probe.best.t.y == b.expected.best.t.y)
          lanes_hit[(probe.win_column + 8) % LANES] = 1'b1;
      end
      st.check("held_column_each_lane", &lanes_hit, $sformatf("pass 1 winner lanes %b carried into pass 2", lanes_hit));
    end
    set_config(default_config());
    st.check("columns_past_range", column_hits >= 2,
             $sformatf("pass winner at columns +8..+%0d in %0d blocks", last_column, column_hits));
    st.check("rows_range_v", row_hits >= 2, $sformatf("pass winner at rows +-4 in %0d blocks", row_hits));

    // Winners late in a last pass, where H comes from the held-row copy
    begin
      int copy_hits = 0;
      for (int passes = 1; passes <= 2; passes++) begin
        set_config(make_config(8, 4, 4, passes, 1));
        for (int i = 0; i < 2; i++) begin
          vector_t truth = (passes == 1) ? vec(5 + i, 2 + i) : vec(1, 0);
          vector_t d_truth = (passes == 1) ? vec(0, 0) : vec(6 - i, -3);
          b = st.offset_block(truth, d_truth, vec(0, 0), vec(0, 0), 0);
          run_block(b);
          if (b.checked && b.expected.win_phase == passes && b.expected.win_group >= 2) copy_hits++;
        end
      end
      st.check("held_copy_winner", copy_hits >= 2, $sformatf("last-pass winner from the third group on in %0d blocks",
                                                            copy_hits));
    end

    // Small and large ranges, passes 1 to 4, slot base taken modulo 12
    begin
      config_t sizes[7];
      sizes[0] = make_config(0, 0, 4, 1, 1);
      sizes[1] = make_config(1, 0, 2, 2, 1);
      sizes[2] = make_config(0, 3, 8, 3, 1);
      sizes[3] = make_config(40, 2, 4, 1, 1);
      sizes[4] = make_config(2, 32, 1, 4, 1);
      sizes[5] = make_config(40, 32, 3, 1, 1);
      sizes[6] = make_config(1, 12, 4, 2, 1);
      foreach (sizes[i]) begin
        set_config(sizes[i]);
        b = st.offset_block(vec(5 - i, 2), vec(-3, 1), vec(1, 0), vec(0, 0), 1);
        run_block(b);
        st.require_result(b, "range_sizes");
      end
      set_config(default_config());
      b = st.new_block(st.next_x, st.row_y, vec_add(st.true_t, vec(2, 1)), vec_add(st.true_d, vec(1, 1)), 5, 3);
      b.request[0][43:40] = 4'd14;
      b.request[0][47:44] = 4'd15;
      b.t_base = 2;
      b.d_base = 3;
      st.next_x += 16;
      run_block(b, WINDOW_FULL);
      st.require_result(b, "slot_base_modulo");
    end
  endtask

  task automatic test_starts();
    block_c b;
    bit base_win = 0;
    bit scale_win = 0;

    st.true_t = vec(-7, 3);
    st.true_d = vec(30, -2);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(default_config());
    wait_settled();

    // Header alone
    b = st.new_block(st.next_x, st.row_y, vec_add(st.true_t, vec(1, -1)), vec_add(st.true_d, vec(-2, 0)), 0, 0);
    st.next_x += 16;
    run_block(b, WINDOW_FULL);
    st.check("no_neighbors", b.checked && b.expected.starts == 1, "header alone did not give one start pair");

    // Neighbors pointing outside the window are clamped to its edge
    b = st.new_block(st.next_x, st.row_y, vec(st.true_t.x - 40, st.true_t.y + 32), vec(st.true_d.x + 40, st.true_d.y - 32), 0, 0);
    st.next_x += 16;
    st.add_neighbor(b, vec(st.true_t.x + 35, st.true_t.y - 60), vec(st.true_d.x - 90, st.true_d.y + 50), 0);
    st.add_neighbor(b, vec(st.true_t.x + 300, st.true_t.y + 200), vec(st.true_d.x + 3, st.true_d.y + 2), 0);
    run_block(b, WINDOW_FULL);
    st.check("clamped_neighbors", b.checked && b.expected.start[1].t.x == 40 && b.expected.start[1].t.y == -32 &&
             b.expected.start[1].d.x == -40 && b.expected.start[1].d.y == 32,
             "neighbor start pair not clamped to the window");

    // Best start from base-view motion located through a disparity candidate
    for (int i = 0; i < 3; i++) begin
      vector_t t_center = vec_add(st.true_t, vec(24 - 3 * i, -14 + 2 * i));
      vector_t d_center = vec_add(st.true_d, vec(0, 0));
      vector_t neighbor_d = vec_add(st.true_d, vec(-26, 3));
      b = st.new_block(st.next_x, st.row_y, t_center, d_center, 0, 0);
      st.next_x += 16;
      if (i > 0) st.add_neighbor(b, vec_add(t_center, vec(2, 1)), neighbor_d, 0);
      st.add_base(b, vec(st.true_t.x + 9, st.true_t.y), b.x + 500, b.y);
      if (i == 2) begin
        // Only the neighbor's disparity lands on this entry
        st.add_base(b, st.true_t, b.x + neighbor_d.x, b.y + neighbor_d.y);
      end else begin
        st.add_base(b, st.true_t, b.x + d_center.x - 4, b.y + d_center.y - 6);
        st.add_base(b, vec_add(st.true_t, vec(5, 5)), b.x + d_center.x, b.y + d_center.y);
      end
      run_block(b, WINDOW_FULL);
      if (b.checked && b.expected.start_kind[b.expected.start_winner] == START_BASE) base_win = 1;
    end
    st.check("base_view_start", base_win, "no block whose best start came from base-view motion");

    // Disparity scaled to this view distance
    for (int i = 0; i < 4; i++) begin
      int td = (i == 0) ? 2 : (i == 1) ? -2 : (i == 2) ? 3 : 5;
      int view = (i < 2) ? 1 : (i == 2) ? -1 : 2;
      vector_t far = vec(-29, 3);
      set_config(make_config(8, 4, 4, 2, view));
      b = st.new_block(st.next_x, st.row_y, st.true_t, vec_add(st.true_d, far), 0, 0);
      st.next_x += 16;
      st.add_neighbor(b, st.true_t, vec(st.unscale(st.true_d.x, td, view), st.unscale(st.true_d.y, td, view)), td);
      run_block(b, WINDOW_FULL);
      if (b.checked && b.expected.start_winner == 1) scale_win = 1;
    end
    st.check("view_scaling", scale_win, "no block whose best start was a scaled neighbor disparity");

    // Entries beyond four, ignored beats, truncation to eight and an interrupted request
    set_config(default_config());
    b = st.full_block(st.next_x, st.row_y, vec_add(st.true_t, vec(3, 0)), vec_add(st.true_d, vec(0, 2)), 0, 0);
    st.next_x += 16;
    st.add_neighbor(b, vec_add(st.true_t, vec(20, 10)), st.true_d, 0);
    st.add_base(b, vec(0, 0), b.x + b.d_center.x, b.y + b.d_center.y);
    st.add_beat(b, {2'd3, 94'h155});
    run_block(b, WINDOW_FULL);
    st.check("eight_starts", b.checked && b.expected.starts == 8, "start list not cut at eight");

    b = st.new_block(st.next_x, st.row_y, vec_add(st.true_t, vec(-3, 2)), vec_add(st.true_d, vec(1, 0)), 0, 0);
    st.next_x += 16;
    st.add_neighbor(b, st.true_t, st.true_d, 0);
    st.add_neighbor(b, vec_add(st.true_t, vec(1, 0)), st.true_d, 0);
    b.request[b.request.size() - 1][93] = 1'b0;
    st.queue_block(b, WINDOW_FULL);
    b = st.new_block(st.next_x, st.row_y, vec_add(st.true_t, vec(2, 2)), vec_add(st.true_d, vec(-1, 0)), 0, 0);
    st.next_x += 16;
    st.add_neighbor(b, st.true_t, st.true_d, 0);
    st.queue_block(b, WINDOW_FULL);
    wait_idle();
    st.require_result(b, "interrupted_request");
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [31:0] frame;
    logic [31:0] response;
    bit answered;
    int latency;
    block_c b;
    block_c next;
    config_t set_a = make_config(8, 4, 6, 2, 1);
    config_t set_b = make_config(2, 3, 11, 1, -2);
    config_t zero_view;
    result_t zero_expected;
    logic [15:0] view_writes[7] = '{16'h0003, 16'hfff0, 16'h0004, 16'h0008, 16'h0002, 16'hfffe, 16'h0000};
    logic [15:0] view_reads[7] = '{16'h0003, 16'h0001, 16'h0004, 16'h0008, 16'h0002, 16'h000e, 16'h0001};

    // Defaults, unused addresses, clamping
    check_readback("ring_defaults");
    st.check("ring_defaults", config_equal(st.ring_regs, default_config()), "defaults differ");
    for (int address = 4; address < 8; address++) begin
      ring_read(address, value);
      st.check("ring_unused_reads", value == 0, $sformatf("address %0d reads %h", address, value));
    end
    ring_write(REG_SEARCH, 16'hffff);
    ring_read(REG_SEARCH, value);
    st.check("ring_clamping", value == 16'h2028, $sformatf("SEARCH reads %h after writing ffff", value));
    ring_write(REG_LAMBDA, 16'hffff);
    ring_read(REG_LAMBDA, value);
    st.check("ring_clamping", value == 16'h00ff, $sformatf("LAMBDA reads %h after writing ffff", value));
    ring_write(REG_VIEW, 16'hfffa);
    ring_read(REG_VIEW, value);
    st.check("ring_clamping", value == 16'h000a, $sformatf("VIEW reads %h after writing fffa", value));
    ring_write(REG_PASSES, 16'h0007);
    ring_read(REG_PASSES, value);
    st.check("ring_clamping", value == 16'h0004, $sformatf("PASSES reads %h after writing 7", value));
    ring_write(REG_PASSES, 16'hfff8);
    ring_read(REG_PASSES, value);
    st.check("ring_clamping", value == 16'h0001, $sformatf("PASSES reads %h after writing fff8", value));
    ring_write(REG_SEARCH, 16'h2129);
    ring_read(REG_SEARCH, value);
    st.check("ring_clamping", value == 16'h2028, $sformatf("SEARCH reads %h after writing 2129", value));
    ring_write(REG_STATUS, 16'h0001);
    ring_write(5, 16'h1234);
    ring_write(7, 16'hffff);
    check_status("ring_unused_reads", 0);
    ring_read(5, value);
    st.check("ring_unused_reads", value == 0, $sformatf("address 5 reads %h after a write", value));

    // Frames for other nodes and answered frames pass through
    for (int hop = 1; hop < 16; hop += 5) begin
      frame = ring_frame(1, 0, hop, REG_LAMBDA, 16'h0033, 7'($urandom_range(127)));
      ring_send(frame, response, answered, latency);
      st.check("ring_pass_through", answered && response == ring_frame(1, 0, hop - 1, REG_LAMBDA, 16'h0033, frame[25:19]),
               $sformatf("frame %h came out as %h", frame, response));
      st.check("ring_latency", !answered || latency == 1, $sformatf("pass-through after %0d ring cycles", latency));
    end
    frame = ring_frame(1, 1, 0, REG_LAMBDA, 16'h0044, 7'h55);
    ring_send(frame, response, answered, latency);
    st.check("ring_pass_through", answered && response == frame, $sformatf("answered frame %h came out as %h", frame, response));
    frame = ring_frame(0, 0, 2, REG_SEARCH, 16'h0000, 7'h2a);
    ring_send(frame, response, answered, latency);
    st.check("ring_pass_through", answered && response == ring_frame(0, 0, 1, REG_SEARCH, 16'h0000, 7'h2a),
             $sformatf("read frame %h came out as %h", frame, response));
    ring_read(REG_LAMBDA, value);
    st.check("ring_pass_through", value == 16'h00ff, $sformatf("LAMBDA changed to %h by frames for other nodes", value));

    // Back-to-back frames
    @(posedge ring_clk);
    ring_out_queue.delete();
    #1.0;
    for (int i = 0; i < 6; i++) begin
      ring_in_valid = 1;
      ring_in_data = (i % 2 == 0) ? ring_frame(0, 0, 0, i / 2, '0) : ring_frame(1, 0, 3, REG_VIEW, 16'h9);
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 0;
    wait_ring(4);
    st.check("ring_back_to_back", ring_out_queue.size() == 6, $sformatf("%0d of 6 frames came out", ring_out_queue.size()));
    if (ring_out_queue.size() == 6) begin
      st.check("ring_back_to_back", ring_out_queue[0].frame[15:0] == 16'h2028 && ring_out_queue[2].frame[15:0] == 16'h00ff &&
               ring_out_queue[4].frame[15:0] == 16'h000a && ring_out_queue[1].frame[29:26] == 2,
               "back-to-back frames answered wrongly");
      for (int i = 1; i < 6; i++)
        st.check("ring_back_to_back", ring_out_queue[i].ring_cycle == ring_out_queue[i - 1].ring_cycle + 1,
                 "frames did not leave in consecutive cycles");
    end
    ring_out_queue.delete();

    // Writes during a search: the block keeps the set it took with its header,
    // and the next header, taken while that block still runs, takes the new set
    st.true_t = vec(6, 1);
    st.true_d = vec(-17, -2);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(set_a);
    wait_settled();
    b = st.row_block(1);
    st.queue_block(b);
    wait_request(b);
    wait_loaded(b);
    wait_clk(30);
    write_config(set_b);
    wait_settled();
    next = st.row_block(1);
    st.queue_block(next);
    wait_idle();
    st.check("ring_write_during_search", b.checked && config_equal(b.cfg, set_a), "searched block lost its set");
    st.check("ring_write_during_search", next.checked && config_equal(next.cfg, set_b),
             "next block did not take the new set");
    st.check("ring_write_during_search", next.request_done_cycle >= 0 && next.request_done_cycle < b.result_cycle,
             "next header was not taken during the search");
    check_readback("ring_write_during_search");

    // Lambda lowered while a block is searched. The block must keep its own
    // lambda, or its best pair, scored again in each later pass, wins again at
    // a lower cost.
    write_config(make_config(8, 4, 60, 4, 1));
    wait_settled();
    b = st.row_block(1);
    st.queue_block(b);
    wait_request(b);
    ring_write(REG_LAMBDA, 16'd1);
    next = st.row_block(1);
    st.queue_block(next);
    wait_idle();
    st.check("lambda_kept_in_search", b.checked && b.matched && b.cfg.lambda == 60 && next.cfg.lambda == 1,
             $sformatf("block %0d with lambda %0d, next block with lambda %0d", b.index, b.cfg.lambda, next.cfg.lambda));
    st.check("lambda_kept_in_search", next.request_done_cycle >= 0 && next.request_done_cycle + 1000 < b.result_cycle,
             "next header was not taken before the last pass");

    // A VIEW write of 0 stores 1 (erratum 1). Each 0 follows a value other than
    // 1, so that a lost write cannot read back as 1, and the single-bit values
    // show that every bit of the field takes part in the test for 0.
    wait_idle();
    write_config(make_config(8, 4, 4, 2, 1));
    foreach (view_writes[i]) begin
      ring_write(REG_VIEW, view_writes[i]);
      ring_read(REG_VIEW, value);
      st.check("view_zero_reads_one", value == view_reads[i],
               $sformatf("VIEW reads %h after writing %h, expected %h", value, view_writes[i], view_reads[i]));
    end

    // A neighbor disparity at td = 2 that scales onto the true disparity at a view
    // distance of 1, with the disparity center 29 columns away. The same request at
    // a view distance of 0 must give another result, or this step shows nothing.
    b = st.new_block(st.next_x, st.row_y, st.true_t, vec_add(st.true_d, vec(-29, 3)), 0, 0);
    st.next_x += 16;
    st.add_neighbor(b, vec_add(st.true_t, vec(1, 0)),
                    vec(st.unscale(st.true_d.x, 2, 1), st.unscale(st.true_d.y, 2, 1)), 2);
    run_block(b, WINDOW_FULL);
    st.check("view_zero_scales_to_one", b.checked && b.matched && b.cfg.view == 1,
             $sformatf("block %0d after a VIEW write of 0: %s, taken with view %0d",
                       b.index, !b.checked ? "no result" : b.matched ? "result matched" : "result differs from the model",
                       b.cfg.view));
    if (b.checked) begin
      zero_view = b.cfg;
      zero_view.view = 0;
      zero_expected = b.model.search(decode_request(b.request), zero_view, LANES);
      st.check("view_zero_scales_to_one", zero_expected.word !== b.expected.word,
               $sformatf("block %0d gives %h at a view distance of 0 as well as 1", b.index, b.expected.word));
    end
    if (st.check_state["view_zero_reads_one"] == 0 && st.check_state["view_zero_scales_to_one"] == 0)
      st.note($sformatf("erratum 1 passed: VIEW written 0 reads 1, and block %0d gave d=(%0d,%0d) against d=(%0d,%0d) at view 0",
                        b.index, signed10(b.expected.word[29:20]), signed10(b.expected.word[39:30]),
                        signed10(zero_expected.word[29:20]), signed10(zero_expected.word[39:30])));
    check_readback("view_zero_reads_one");

    // Status after a tag error, sticky until a core reset
    begin
      beat_t beats[$];
      b = st.row_block(0);
      st.block_beats(b, st.ring_regs.passes, beats);
      beats.insert(20, st.make_beat(b.index, STORE_TEMPORAL, 1, 90, 0, '0));
      st.queue_beats(beats);
      st.queue_request(b);
      wait_idle();
      wait_ring(15);
      check_status("ring_status", 1);
      wait_ring(30);
      check_status("ring_status", 1);
      core_reset(RESET_MIN);
      wait_ring(15);
      check_status("ring_status", 0);
      check_readback("ring_status");
    end
  endtask

  task automatic test_tags();
    block_c b;
    beat_t beats[$];
    int position;

    st.true_t = vec(-2, -4);
    st.true_d = vec(11, 1);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(make_config(4, 2, 4, 2, 1));
    wait_settled();

    // Window row 80 and slot 12 in the middle of the temporal window
    b = st.row_block(0);
    st.block_beats(b, st.ring_regs.passes, beats, WINDOW_FULL);
    beats.insert(30, st.make_beat(b.index, STORE_TEMPORAL, 1, 80, 0, '1));
    beats.insert(31, st.make_beat(b.index, STORE_TEMPORAL, 1, 5, 12, '1));
    beats.insert(32, st.make_beat(b.index, STORE_DISPARITY, 2, 127, 15, '1));
    st.queue_beats(beats);
    st.queue_request(b);
    wait_idle();
    st.require_result(b, "bad_window_beats");
    wait_ring(15);
    check_status("tag_error_status", 1);

    // Source row 16 and kind 3 within the source
    b = st.row_block(0);
    beats.delete();
    st.block_beats(b, st.ring_regs.passes, beats);
    beats.insert(4, st.make_beat(b.index, STORE_SOURCE, 0, 16, 0, '1));
    beats.insert(9, st.make_beat(b.index, STORE_SOURCE, 3, 2, 0, '1));
    st.queue_beats(beats);
    st.queue_request(b);
    wait_idle();
    st.require_result(b, "bad_source_beats");

    // A bad beat carries last for each store
    for (int store = 0; store < 3; store++) begin
      b = st.row_block(0);
      beats.delete();
      st.block_beats(b, st.ring_regs.passes, beats);
      position = -1;
      foreach (beats[i]) if (beats[i].store == store && beats[i].ends_store && position < 0) position = i;
      beats[position].tag[14] = 1'b0;
      beats[position].ends_store = 0;
      beats.insert(position + 1, st.make_beat(b.index, store, store, store == 0 ? 16 : 80 + store, 0, '1, 0, 1));
      if (beats[position].ends_block) begin
        beats[position].ends_block = 0;
        beats[position + 1].ends_block = 1;
      end
      st.queue_beats(beats);
      st.queue_request(b);
      wait_idle();
      st.require_result(b, "bad_beat_with_last");
    end

    // Kind 3 with last completes the store of the previous beat
    for (int store = 0; store < 3; store++) begin
      b = st.row_block(0);
      beats.delete();
      st.block_beats(b, st.ring_regs.passes, beats);
      position = -1;
      foreach (beats[i]) if (beats[i].store == store && beats[i].ends_store && position < 0) position = i;
      beats[position].tag[14] = 1'b0;
      beats[position].ends_store = 0;
      beats.insert(position + 1, st.make_beat(b.index, store, 3, 1, 1, '0, 0, 1));
      if (beats[position].ends_block) begin
        beats[position].ends_block = 0;
        beats[position + 1].ends_block = 1;
      end
      st.queue_beats(beats);
      st.queue_request(b);
      wait_idle();
      st.require_result(b, "kind3_with_last");
    end

    // Kind 3 as the first beat after a core reset goes to the source
    core_reset(RESET_MIN);
    b = st.row_block(0);
    beats.delete();
    st.block_beats(b, st.ring_regs.passes, beats, WINDOW_FULL);
    beats[0].tag[13] = 1'b0;
    beats.push_front(st.make_beat(b.index, STORE_SOURCE, 3, 0, 0, '0, 1, 0));
    st.queue_beats(beats);
    st.queue_request(b);
    wait_idle();
    st.require_result(b, "kind3_after_reset");
    wait_ring(15);
    check_status("tag_error_status", 1);
  endtask

  // Counts are read half a cycle after an edge, clear of the pulses themselves
  task automatic gates_quiet(string name, int cycles);
    longint earlier[string];
    mid_cycle(0.5);
    earlier = gate_pulses;
    wait_clk(cycles);
    #(period_ns * 0.5);
    foreach (gate_pulses[gate])
      st.check(name, gate_pulses[gate] == earlier[gate],
               $sformatf("%s pulsed %0d times in %0d idle cycles", gate, gate_pulses[gate] - earlier[gate], cycles));
  endtask

  // Clock gates, seen through the probes that tb/clock_gate_probes.sv binds into the
  // kit gate and the SRAM models. Every gate must stay closed while its unit is idle,
  // and scan_enable or test_mode alone must open every gate.
  task automatic test_gates();
    localparam int OPEN_CYCLES = 32;
    block_c b;

    st.check("gate_probes", gate_probes == 12 + LANES && ram_probes == 12,
             $sformatf("%0d gate and %0d RAM probes bound, expected %0d and 12 (tb/clock_gate_probes.sv)",
                       gate_probes, ram_probes, 12 + LANES));

    st.true_t = vec(3, -1);
    st.true_d = vec(-10, 2);
    st.make_pictures(st.true_t, st.true_d, 3);
    write_config(make_config(2, 1, 4, 2, 1));
    wait_settled();

    // Two blocks, so that both source pairs are written and read
    st.traffic(2);
    wait_idle();
    foreach (st.blocks[i]) st.require_result(st.blocks[i], "gates_blocks");

    wait_clk(20);
    gates_quiet("gates_closed_when_idle", 64);

    for (int pin = 0; pin < 2; pin++) begin
      longint earlier[string];
      string pin_name = (pin == 0) ? "test_mode" : "scan_enable";
      if (pin == 0) test_mode = 1;
      else scan_enable = 1;
      wait_clk(2);
      #(period_ns * 0.5);
      earlier = gate_pulses;
      wait_clk(OPEN_CYCLES);
      #(period_ns * 0.5);
      foreach (gate_pulses[gate])
        st.check("gates_open_in_test", gate_pulses[gate] - earlier[gate] == OPEN_CYCLES,
                 $sformatf("%s pulsed %0d times in %0d cycles with %s high", gate, gate_pulses[gate] - earlier[gate],
                           OPEN_CYCLES, pin_name));
      test_mode = 0;
      scan_enable = 0;
      wait_clk(4);
      gates_quiet("gates_closed_when_idle", 32);
    end

    // The block still works after the gates were forced open
    b = st.row_block(1);
    run_block(b);
    st.require_result(b, "gates_blocks");

    st.check("ram_clock_gated", ram_idle_edges == 0,
             $sformatf("%0d macro clock edges with ce_in low, first %s", ram_idle_edges, ram_idle_first));
    st.check("ram_clock_gated", ram_access_edges > 0, "no macro clock edge with ce_in high was seen");
  endtask

  // Watchdog

  initial begin
    #(2_000_000.0);
    st.check("watchdog", 0, "simulation time limit reached");
    finish_test();
  end

  initial begin
    void'($urandom(seed));
    // This test brings the block up itself, with the core held in reset
    if (test_name != "reset_config") start_test();
    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "crossing":     test_crossing();
      "reset_config": test_reset_config();
      "backpressure": test_backpressure();
      "ahead_behind": test_ahead_behind();
      "edges":        test_edges();
      "starts":       test_starts();
      "ring":         test_ring();
      "tags":         test_tags();
      "gates":        test_gates();
      default:        st.check("test_name", 0, $sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    st.check("results", st.results_seen > 0 || test_name == "ring", "no result was checked");
    finish_test();
  end

endmodule
