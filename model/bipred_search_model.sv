// Reference model of the bipred_search block search

package bipred_search_model_pkg;

  localparam int WINDOW_WIDTH  = 96;
  localparam int WINDOW_HEIGHT = 80;
  localparam int OFFSET_X_MAX  = 40;
  localparam int OFFSET_Y_MAX  = 32;
  localparam int COST_MAX      = (1 << 24) - 1;
  localparam int MAX_STARTS    = 8;
  localparam int MAX_ENTRIES   = 4;

  typedef struct {
    int x;
    int y;
  } vector_t;

  typedef struct {
    vector_t t;
    vector_t d;
  } pair_t;

  typedef struct {
    int range_h;
    int range_v;
    int lambda;
    int passes;
    int view;
  } config_t;

  typedef struct {
    vector_t t_center;
    vector_t d_center;
    int t_base;
    int d_base;
    int block_x;
    int block_y;
    int neighbors;
    vector_t neighbor_t[MAX_ENTRIES];
    vector_t neighbor_d[MAX_ENTRIES];
    int neighbor_td[MAX_ENTRIES];
    int base_entries;
    vector_t base_t[MAX_ENTRIES];
    int base_x[MAX_ENTRIES];
    int base_y[MAX_ENTRIES];
  } request_t;

  // Where a start pair came from
  localparam int START_CENTER   = 0;
  localparam int START_NEIGHBOR = 1;
  localparam int START_BASE     = 2;

  typedef struct {
    pair_t best;
    int cost;
    logic [63:0] word;
    int starts;
    pair_t start[MAX_STARTS];
    int start_kind[MAX_STARTS];
    int groups;
    int candidates;
    int masked_groups;
    int start_winner;
    int win_phase;
    int win_group;
    int win_row;
    int win_column;
  } result_t;

  // Register ring

  localparam int REG_SEARCH = 0;
  localparam int REG_LAMBDA = 1;
  localparam int REG_VIEW   = 2;
  localparam int REG_PASSES = 3;
  localparam int REG_STATUS = 4;

  function automatic config_t default_config();
    config_t cfg;
    cfg.range_h = 8;
    cfg.range_v = 4;
    cfg.lambda  = 4;
    cfg.passes  = 4;
    cfg.view    = 1;
    return cfg;
  endfunction

  function automatic config_t register_write(config_t cfg, int address, logic [15:0] data);
    case (address)
      REG_SEARCH: begin
        cfg.range_h = (data[5:0] > 40) ? 40 : int'(data[5:0]);
        cfg.range_v = (data[13:8] > 32) ? 32 : int'(data[13:8]);
      end
      REG_LAMBDA: cfg.lambda = int'(data[7:0]);
      // A write of 0 stores 1 (specification, section Errata)
      REG_VIEW:   cfg.view = (data[3:0] == 0) ? 1 : int'($signed(data[3:0]));
      REG_PASSES: cfg.passes = (data[2:0] == 0) ? 1 : (data[2:0] > 4) ? 4 : int'(data[2:0]);
      default: ;
    endcase
    return cfg;
  endfunction

  function automatic logic [15:0] register_read(config_t cfg, int address, bit tag_error);
    logic [15:0] value = '0;
    case (address)
      REG_SEARCH: begin
        value[5:0]  = 6'(cfg.range_h);
        value[13:8] = 6'(cfg.range_v);
      end
      REG_LAMBDA: value[7:0] = 8'(cfg.lambda);
      REG_VIEW:   value[3:0] = 4'(cfg.view);
      REG_PASSES: value[2:0] = 3'(cfg.passes);
      REG_STATUS: value[0] = tag_error;
      default: ;
    endcase
    return value;
  endfunction

  function automatic config_t config_from_registers(logic [15:0] search, logic [15:0] lambda,
                                                    logic [15:0] view, logic [15:0] passes);
    config_t cfg;
    cfg.range_h = int'(search[5:0]);
    cfg.range_v = int'(search[13:8]);
    cfg.lambda  = int'(lambda[7:0]);
    cfg.view    = int'($signed(view[3:0]));
    cfg.passes  = int'(passes[2:0]);
    return cfg;
  endfunction

  function automatic bit config_equal(config_t a, config_t b);
    return a.range_h == b.range_h && a.range_v == b.range_v && a.lambda == b.lambda &&
           a.passes == b.passes && a.view == b.view;
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("range_h=%0d range_v=%0d lambda=%0d passes=%0d view=%0d",
                     cfg.range_h, cfg.range_v, cfg.lambda, cfg.passes, cfg.view);
  endfunction

  // Request beats

  function automatic logic [95:0] header_beat(vector_t t_center, vector_t d_center, int t_base,
                                              int d_base, int block_x, int block_y, bit last);
    logic [95:0] beat = '0;
    beat[9:0]   = 10'(t_center.x);
    beat[19:10] = 10'(t_center.y);
    beat[29:20] = 10'(d_center.x);
    beat[39:30] = 10'(d_center.y);
    beat[43:40] = 4'(t_base);
    beat[47:44] = 4'(d_base);
    beat[59:48] = 12'(block_x);
    beat[71:60] = 12'(block_y);
    beat[93]    = last;
    beat[95:94] = 2'd0;
    return beat;
  endfunction

  function automatic logic [95:0] neighbor_beat(vector_t t, vector_t d, int td, bit last);
    logic [95:0] beat = '0;
    beat[9:0]   = 10'(t.x);
    beat[19:10] = 10'(t.y);
    beat[29:20] = 10'(d.x);
    beat[39:30] = 10'(d.y);
    beat[43:40] = 4'(td);
    beat[93]    = last;
    beat[95:94] = 2'd1;
    return beat;
  endfunction

  function automatic logic [95:0] base_beat(vector_t t, int x, int y, bit last);
    logic [95:0] beat = '0;
    beat[9:0]   = 10'(t.x);
    beat[19:10] = 10'(t.y);
    beat[31:20] = 12'(x);
    beat[43:32] = 12'(y);
    beat[93]    = last;
    beat[95:94] = 2'd2;
    return beat;
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  // Entries beyond the fourth of each kind and kind 3 beats are ignored
  function automatic request_t decode_request(logic [95:0] beats[$]);
    request_t request;
    request.neighbors = 0;
    request.base_entries = 0;
    request.t_center.x = signed10(beats[0][9:0]);
    request.t_center.y = signed10(beats[0][19:10]);
    request.d_center.x = signed10(beats[0][29:20]);
    request.d_center.y = signed10(beats[0][39:30]);
    request.t_base = int'(beats[0][43:40]) % 12;
    request.d_base = int'(beats[0][47:44]) % 12;
    request.block_x = int'(beats[0][59:48]);
    request.block_y = int'(beats[0][71:60]);
    for (int i = 1; i < beats.size(); i++) begin
      if (beats[i][95:94] == 2'd1 && request.neighbors < MAX_ENTRIES) begin
        request.neighbor_t[request.neighbors].x = signed10(beats[i][9:0]);
        request.neighbor_t[request.neighbors].y = signed10(beats[i][19:10]);
        request.neighbor_d[request.neighbors].x = signed10(beats[i][29:20]);
        request.neighbor_d[request.neighbors].y = signed10(beats[i][39:30]);
        request.neighbor_td[request.neighbors] = int'($signed(beats[i][43:40]));
        request.neighbors++;
      end else if (beats[i][95:94] == 2'd2 && request.base_entries < MAX_ENTRIES) begin
        request.base_t[request.base_entries].x = signed10(beats[i][9:0]);
        request.base_t[request.base_entries].y = signed10(beats[i][19:10]);
        request.base_x[request.base_entries] = int'(beats[i][31:20]);
        request.base_y[request.base_entries] = int'(beats[i][43:32]);
        request.base_entries++;
      end
    end
    return request;
  endfunction

  // Start pairs

  function automatic int clip(int low, int high, int value);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int scale_component(int dv, int td, int tb);
    int tx, dsf, product, scaled;
    if (td == 0 || td == tb) return dv;
    tx = (16384 + (magnitude(td) >> 1)) / td;
    dsf = clip(-4096, 4095, (tb * tx + 32) >>> 6);
    product = dsf * dv;
    scaled = (magnitude(product) + 127) >> 8;
    if (product < 0) scaled = -scaled;
    return clip(-512, 511, scaled);
  endfunction

  function automatic vector_t scale_disparity(vector_t dv, int td, int tb);
    vector_t scaled;
    scaled.x = scale_component(dv.x, td, tb);
    scaled.y = scale_component(dv.y, td, tb);
    return scaled;
  endfunction

  function automatic vector_t window_offset(vector_t v, vector_t center);
    vector_t offset;
    offset.x = clip(-OFFSET_X_MAX, OFFSET_X_MAX, v.x - center.x);
    offset.y = clip(-OFFSET_Y_MAX, OFFSET_Y_MAX, v.y - center.y);
    return offset;
  endfunction

  function automatic bit inside_window(vector_t offset);
    return offset.x >= -OFFSET_X_MAX && offset.x <= OFFSET_X_MAX &&
           offset.y >= -OFFSET_Y_MAX && offset.y <= OFFSET_Y_MAX;
  endfunction

  function automatic int exp_golomb_bits(int k);
    int bits = 3;
    int value = magnitude(k);
    if (k == 0) return 1;
    while (value > 1) begin
      value >>= 1;
      bits += 2;
    end
    return bits;
  endfunction

  function automatic int rate(pair_t pair, int lambda);
    return lambda * (exp_golomb_bits(pair.t.x) + exp_golomb_bits(pair.t.y) +
                     exp_golomb_bits(pair.d.x) + exp_golomb_bits(pair.d.y));
  endfunction

  class bipred_search_model;
    byte unsigned t_window[WINDOW_HEIGHT][WINDOW_WIDTH];
    byte unsigned d_window[WINDOW_HEIGHT][WINDOW_WIDTH];
    byte unsigned source[16][16];

    int starts;
    pair_t start[MAX_STARTS];
    int start_kind[MAX_STARTS];

    pair_t best;
    int best_cost;
    int best_group;
    int groups;
    int masked_groups;
    int win_phase;
    int win_group;
    int win_row;
    int win_column;
    int phase_group;

    function void add_start(vector_t t, vector_t t_center, vector_t d, vector_t d_center, int kind);
      if (starts >= MAX_STARTS) return;
      start[starts].t = window_offset(t, t_center);
      start[starts].d = window_offset(d, d_center);
      start_kind[starts] = kind;
      starts++;
    endfunction

    function void build_starts(request_t request, config_t cfg);
      vector_t zero = '{0, 0};
      vector_t scaled[MAX_ENTRIES];
      vector_t candidate[MAX_ENTRIES + 1];
      int candidates;

      starts = 0;
      add_start(request.t_center, request.t_center, request.d_center, request.d_center, START_CENTER);

      for (int n = 0; n < request.neighbors; n++) begin
        scaled[n] = scale_disparity(request.neighbor_d[n], request.neighbor_td[n], cfg.view);
        add_start(request.neighbor_t[n], request.t_center, scaled[n], request.d_center, START_NEIGHBOR);
      end

      // Base-view motion seen through each disparity candidate
      candidate[0] = request.d_center;
      candidates = 1;
      for (int n = 0; n < request.neighbors; n++) candidate[candidates++] = scaled[n];
      for (int c = 0; c < candidates; c++) begin
        int x = request.block_x + 8 + candidate[c].x;
        int y = request.block_y + 8 + candidate[c].y;
        for (int e = 0; e < request.base_entries; e++) begin
          if (x >= request.base_x[e] && x <= request.base_x[e] + 15 &&
              y >= request.base_y[e] && y <= request.base_y[e] + 15) begin
            add_start(request.base_t[e], request.t_center, candidate[c], request.d_center, START_BASE);
            break;
          end
        end
      end
    endfunction

    function int satd(pair_t pair);
      int error[16][16];
      int total = 0;

      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          int prediction = (int'(t_window[32 + pair.t.y + y][40 + pair.t.x + x]) +
                            int'(d_window[32 + pair.d.y + y][40 + pair.d.x + x]) + 1) >> 1;
          error[y][x] = int'(source[y][x]) - prediction;
        end
      end

      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          int row[4][4];
          int sum = 0;

          // Horizontal transform
          for (int r = 0; r < 4; r++) begin
            int a = error[4 * j + r][4 * i];
            int b = error[4 * j + r][4 * i + 1];
            int c = error[4 * j + r][4 * i + 2];
            int d = error[4 * j + r][4 * i + 3];
            row[r][0] = a + b + c + d;
            row[r][1] = a - b + c - d;
            row[r][2] = a + b - c - d;
            row[r][3] = a - b - c + d;
          end

          // Vertical transform and magnitudes
          for (int k = 0; k < 4; k++) begin
            int a = row[0][k];
            int b = row[1][k];
            int c = row[2][k];
            int d = row[3][k];
            sum += magnitude(a + b + c + d) + magnitude(a - b + c - d) +
                   magnitude(a + b - c - d) + magnitude(a - b - c + d);
          end
          total += (sum + 1) >> 1;
        end
      end
      return total;
    endfunction

    function int cost(pair_t pair, int lambda);
      int value = satd(pair) + rate(pair, lambda);
      return (value > COST_MAX) ? COST_MAX : value;
    endfunction

    // Lane k searches base + (k, 0) of the temporal or the disparity vector
    function void run_group(bit search_temporal, vector_t base, vector_t held, int lanes,
                            int lambda, int phase, int row, int column_origin);
      vector_t first = base;
      vector_t last = base;
      last.x = base.x + lanes - 1;
      for (int k = 0; k < lanes; k++) begin
        pair_t pair;
        vector_t searched;
        int value;
        searched.x = base.x + k;
        searched.y = base.y;
        pair.t = search_temporal ? searched : held;
        pair.d = search_temporal ? held : searched;
        if (inside_window(pair.t) && inside_window(pair.d)) begin
          value = cost(pair, lambda);
          if (value < best_cost) begin
            best = pair;
            best_cost = value;
            win_phase = phase;
            win_group = phase_group;
            win_row = row;
            win_column = searched.x - column_origin;
          end
        end
      end
      if (!inside_window(held) || (!inside_window(first) && !inside_window(last) &&
                                   (first.x > 0 || last.x < 0 || first.y < -OFFSET_Y_MAX || first.y > OFFSET_Y_MAX)))
        masked_groups++;
      groups++;
      phase_group++;
    endfunction

    function result_t search(request_t request, config_t cfg, int lanes);
      result_t result;
      int start_winner = 0;

      build_starts(request, cfg);
      best = start[0];
      best_cost = COST_MAX;
      groups = 0;
      masked_groups = 0;
      win_phase = -1;
      win_group = 0;
      win_row = 0;
      win_column = 0;

      // Start groups
      phase_group = 0;
      for (int s = 0; s < starts; s++) begin
        run_group(1, start[s].t, start[s].d, lanes, cfg.lambda, 0, 0, start[s].t.x);
      end
      start_winner = win_group;

      // Refinement passes
      for (int pass = 1; pass <= cfg.passes; pass++) begin
        bit search_temporal = pass[0];
        vector_t center = search_temporal ? best.t : best.d;
        vector_t held = search_temporal ? best.d : best.t;
        int columns = (2 * cfg.range_h + 1 + lanes - 1) / lanes;
        phase_group = 0;
        for (int row = -cfg.range_v; row <= cfg.range_v; row++) begin
          for (int g = 0; g < columns; g++) begin
            vector_t base;
            base.x = center.x - cfg.range_h + g * lanes;
            base.y = center.y + row;
            run_group(search_temporal, base, held, lanes, cfg.lambda, pass, row, center.x);
          end
        end
      end

      result.best = best;
      result.cost = best_cost;
      result.starts = starts;
      result.start = start;
      result.start_kind = start_kind;
      result.groups = groups;
      result.candidates = groups * lanes;
      result.masked_groups = masked_groups;
      result.start_winner = start_winner;
      result.win_phase = win_phase;
      result.win_group = win_group;
      result.win_row = win_row;
      result.win_column = win_column;
      result.word[9:0]   = 10'(request.t_center.x + best.t.x);
      result.word[19:10] = 10'(request.t_center.y + best.t.y);
      result.word[29:20] = 10'(request.d_center.x + best.d.x);
      result.word[39:30] = 10'(request.d_center.y + best.d.y);
      result.word[63:40] = 24'(best_cost);
      return result;
    endfunction
  endclass

endpackage
