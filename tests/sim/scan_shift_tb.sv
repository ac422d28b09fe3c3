// Scan shift and capture on the gate-level netlist, all eight chains at once
//
// chains.svh, written by scan_trace.py from the netlist's SI connections, gives the chain
// lengths and parities. Each scan flop's probe (scan_flop_cells.v) reports its D at a clock
// edge with SE low, and whether QN took it, by chain and place. One scan cycle is 10 ns: scan_in changes at its start, scan_out is sampled 1 ns later, clk
// pulses from 2 ns to 4 ns and ring_clk from 5 ns to 7 ns. The two clocks pulse apart, so
// a chain that mixes the domains does not shift by its traced length. test_mode stays 1
// throughout, and scan_enable falls for the one capture cycle only.
`timescale 1ns/1ps
package scan_capture_pkg;

  `include "chains.svh"

  bit capturing = 0;
  logic captured [8][LONGEST_CHAIN];
  int capture_edges [8];
  int misses [8];
  int first_miss [8];
  int stray_edges = 0;
  string first_stray = "";

  function automatic void capture_edge(int chain, int place, logic se, logic d);
    if (!capturing || se !== 1'b0 || chain < 0) begin
      if (stray_edges == 0) first_stray = $sformatf("chain %0d flop %0d, SE %b at %0t", chain, place, se, $time);
      stray_edges++;
    end else begin
      captured[chain][place] = d;
      capture_edges[chain]++;
    end
  endfunction

  function automatic void capture_miss(int chain, int place);
    if (chain >= 0) begin
      if (misses[chain] == 0) first_miss[chain] = place;
      misses[chain]++;
    end
  endfunction

endpackage

module scan_shift_tb;
  import scan_capture_pkg::*;

  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN;
  localparam int RING_CHAIN = 7;

  int CHAIN_LENGTH [8];
  bit CHAIN_INVERTS [8];

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_enable;
  logic         test_mode;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          load_ready;
  wire          md_req_ready;
  wire          md_res_valid;
  wire  [63:0]  md_res_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  bipred_search dut (
    .clk(clk),
    .rst_n(1'b1),
    .load_valid(1'b0),
    .load_ready(load_ready),
    .load_data(128'd0),
    .load_tag(15'd0),
    .md_req_valid(1'b0),
    .md_req_ready(md_req_ready),
    .md_req_data(96'd0),
    .md_res_valid(md_res_valid),
    .md_res_ready(1'b0),
    .md_res_data(md_res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit     pattern [8][SHIFT_CYCLES];
  int     compared [8];
  int     wrong [8];
  int     first_wrong [8];
  logic   first_seen [8];
  int     seed;
  int     seed_state;
  string  parity [8];

  // Test pins against clk
  //
  // The flow constraints time scan_enable and test_mode into the clk registers as a
  // multicycle path (10 setup, 9 hold), so every change must fall between two clk rising
  // edges at least ten core periods apart, clear of both edges by the clock uncertainties.
  // Changes before the first clk edge set the start values and are not counted.
  localparam longint CORE_PERIOD_PS = 943;
  localparam longint SETUP_MARGIN_PS = 30;
  localparam longint HOLD_MARGIN_PS = 8;

  string  pin_name [2] = '{"scan_enable", "test_mode"};
  int     pin_checked [2] = '{0, 0};
  int     pin_pending [2] = '{0, 0};
  int     pin_failures = 0;
  longint pin_changed_at [2];
  longint pin_after_edge [2];
  longint last_rise = -1;
  longint smallest_gap = -1;
  longint least_after_edge = -1;
  longint least_before_edge = -1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string ns(longint ps);
    return $sformatf("%.3f ns", real'(ps) / 1000.0);
  endfunction

  function automatic void pin_changed(int pin);
    longint now;
    now = now_ps();
    if (last_rise < 0) return;
    if (now - last_rise < HOLD_MARGIN_PS) begin
      pin_failures++;
      $display("FAIL test pins: %s changed at %s, %s after the clk edge at %s (hold margin %s)",
               pin_name[pin], ns(now), ns(now - last_rise), ns(last_rise), ns(HOLD_MARGIN_PS));
    end
    if (pin_pending[pin] == 0 || now - last_rise < pin_after_edge[pin]) pin_after_edge[pin] = now - last_rise;
    pin_pending[pin]++;
    pin_changed_at[pin] = now;
  endfunction

  always @(scan_enable) pin_changed(0);
  always @(test_mode) pin_changed(1);

  always @(posedge clk) begin
    longint now;
    now = now_ps();
    for (int pin = 0; pin < 2; pin++) begin
      if (pin_pending[pin] > 0) begin
        if (now - pin_changed_at[pin] < SETUP_MARGIN_PS) begin
          pin_failures++;
          $display("FAIL test pins: %s changed at %s, %s before the clk edge at %s (setup margin %s)",
                   pin_name[pin], ns(pin_changed_at[pin]), ns(now - pin_changed_at[pin]), ns(now),
                   ns(SETUP_MARGIN_PS));
        end
        if (now - last_rise < 10 * CORE_PERIOD_PS) begin
          pin_failures++;
          $display("FAIL test pins: %s changed at %s between clk edges at %s and %s, a gap of %s, short of ten core periods (%s)",
                   pin_name[pin], ns(pin_changed_at[pin]), ns(last_rise), ns(now), ns(now - last_rise),
                   ns(10 * CORE_PERIOD_PS));
        end
        if (smallest_gap < 0 || now - last_rise < smallest_gap) smallest_gap = now - last_rise;
        if (least_after_edge < 0 || pin_after_edge[pin] < least_after_edge) least_after_edge = pin_after_edge[pin];
        if (least_before_edge < 0 || now - pin_changed_at[pin] < least_before_edge)
          least_before_edge = now - pin_changed_at[pin];
        pin_checked[pin] += pin_pending[pin];
        pin_pending[pin] = 0;
      end
    end
    last_rise = now;
  end

  // One scan cycle with scan_out sampled before the clocks
  task automatic scan_cycle(input logic [7:0] bits, output logic [7:0] seen);
    scan_in = bits;
    #1;
    seen = scan_out;
    #1 clk = 1'b1;
    #2 clk = 1'b0;
    #1 ring_clk = 1'b1;
    #2 ring_clk = 1'b0;
    #3;
  endtask

  initial begin
    logic [7:0] bits;
    logic [7:0] seen;

    for (int c = 0; c < 8; c++) begin
      CHAIN_LENGTH[c] = CHAIN_LENGTHS[32*c +: 32];
      CHAIN_INVERTS[c] = CHAIN_PARITIES[c];
      parity[c] = CHAIN_PARITIES[c] ? "inverting" : "true";
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_state = seed;
    void'($urandom(seed_state));
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < SHIFT_CYCLES; t++) pattern[c][t] = $urandom() & 1;
      for (int k = 0; k < LONGEST_CHAIN; k++) captured[c][k] = 1'bx;
      capture_edges[c] = 0;
      misses[c] = 0;
      first_miss[c] = -1;
      compared[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end
    scan_enable = 1'b1;
    // Set here rather than at the declaration, which gives the clock gate latches no event,
    // so they would pass an unknown clock at the first edge
    test_mode = 1'b1;
    $display("scan: %0d shift cycles, one capture cycle, %0d unload cycles, seed %0d",
             SHIFT_CYCLES, LONGEST_CHAIN, seed);

    // Shift: before the t-th edge, scan_out shows the bit that went in before edge t - length
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int c = 0; c < 8; c++) bits[c] = pattern[c][t];
      scan_cycle(bits, seen);
      for (int c = 0; c < 8; c++) begin
        if (t >= CHAIN_LENGTH[c]) begin
          compared[c]++;
          if (seen[c] !== (pattern[c][t - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c])) begin
            wrong[c]++;
            if (first_wrong[c] < 0) begin
              first_wrong[c] = t;
              first_seen[c] = seen[c];
            end
          end
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (compared[c] < CHAIN_LENGTH[c]) begin
        $display("FAIL chain %0d: only %0d bits compared, fewer than its %0d flops", c, compared[c], CHAIN_LENGTH[c]);
      end else if (wrong[c] != 0) begin
        $display("FAIL chain %0d: length %0d, %s: %0d of %0d bits differ, first at cycle %0d (scan_out %b, expected %b)",
                 c, CHAIN_LENGTH[c], parity[c], wrong[c], compared[c],
                 first_wrong[c], first_seen[c],
                 pattern[c][first_wrong[c] - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c]);
      end else begin
        $display("PASS chain %0d: length %0d, %s: %0d of %0d bits as shifted in",
                 c, CHAIN_LENGTH[c], parity[c], compared[c], compared[c]);
      end
    end

    // A capture makes no sense on chains that do not shift
    for (int c = 0; c < 8; c++) begin
      if (compared[c] < CHAIN_LENGTH[c] || wrong[c] != 0) begin
        $display("scan: capture not tried, the shift failed");
        $finish;
      end
    end

    // Capture: every flop sees one edge of its own clock with SE low and takes its D
`ifdef CAPTURE_AT_CORE_PERIOD
    // Bad stimulus for the test-pin check: one more shift edge a core period before the
    // capture edge, with scan_enable falling between the two
    #1.057 clk = 1'b1;
    #0.470 clk = 1'b0;
    #0.073;
    scan_enable = 1'b0;
    capturing = 1;
    #0.400 clk = 1'b1;
`else
    scan_enable = 1'b0;
    capturing = 1;
    #2 clk = 1'b1;
`endif
    #2 clk = 1'b0;
    #1 ring_clk = 1'b1;
    #2 ring_clk = 1'b0;
    #2;
    capturing = 0;
    scan_enable = 1'b1;
    #1;

    for (int c = 0; c < 8; c++) begin
      int unknown;
      unknown = 0;
      for (int k = 0; k < CHAIN_LENGTH[c]; k++) if ($isunknown(captured[c][k])) unknown++;
      if (capture_edges[c] != CHAIN_LENGTH[c]) begin
        $display("FAIL capture chain %0d: %0d capture edges on %0d flops", c, capture_edges[c], CHAIN_LENGTH[c]);
      end else if (misses[c] != 0) begin
        $display("FAIL capture chain %0d: %0d of %0d flops did not take their D, first flop %0d",
                 c, misses[c], CHAIN_LENGTH[c], first_miss[c]);
      end else begin
        $display("PASS capture chain %0d: %0d flops took their D, %0d of them an unknown D",
                 c, CHAIN_LENGTH[c], unknown);
      end
    end
    if (stray_edges != 0) $display("FAIL capture: %0d flop edges with SE not high outside the capture cycle, first %s",
                                   stray_edges, first_stray);

    // Unload: before the j-th edge, scan_out shows flop length - 1 - j as captured
    for (int c = 0; c < 8; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end
    for (int j = 0; j < LONGEST_CHAIN; j++) begin
      for (int c = 0; c < 8; c++) bits[c] = pattern[c][j];
      scan_cycle(bits, seen);
      for (int c = 0; c < 8; c++) begin
        int k;
        k = CHAIN_LENGTH[c] - 1 - j;
        if (k >= 0 && !$isunknown(captured[c][k])) begin
          compared[c]++;
          if (seen[c] !== (captured[c][k] ^ TO_SCAN_OUT[LONGEST_CHAIN * c + k])) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = k;
          end
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (compared[c] == 0) begin
        $display("FAIL unload chain %0d: no captured bit was known", c);
      end else if (wrong[c] != 0) begin
        $display("FAIL unload chain %0d: %0d of %0d captured bits came out wrong, first from flop %0d",
                 c, wrong[c], compared[c], first_wrong[c]);
      end else begin
        $display("PASS unload chain %0d: %0d captured bits came out as taken", c, compared[c]);
      end
    end
    if (pin_checked[0] == 0) begin
      $display("FAIL test pins: no change of scan_enable was checked against clk");
    end else if (pin_failures == 0) begin
      $display("PASS test pins: %0d scan_enable and %0d test_mode changes checked, smallest gap between the clk edges around a change %s (at least %s), nearest change %s after and %s before a clk edge",
               pin_checked[0], pin_checked[1], ns(smallest_gap), ns(10 * CORE_PERIOD_PS),
               ns(least_after_edge), ns(least_before_edge));
    end
    $display("scan done");
    $finish;
  end

endmodule
