// Four-state reset check: no register is set by the bench, so each starts unknown
//
// Control outputs are sampled on every falling clk edge from the SETTLE_CYCLES-th rising
// edge after the release on. reset_sync (three registers, no reset of their own) keeps the
// core reset for three clk edges after rst_n rises, and a register behind it sees the reset
// low first at the fourth: so four edges. ring_out_valid is judged from the same sample on,
// although the ring reset is released only three ring_clk edges (up to 30 ns) after
// ring_rst_n: it is cleared while ring_rst_n is low (the ring synchronizer asserts within
// three ring_clk edges, and 50 ns hold five) and must stay known through the release.
// config_sync's two-stage synchronizers (sync_2ff, no reset) carry the handshakes between
// the domains; no control output is taken from them directly, so the wait does not count
// them, and an unknown that they passed on to a control output would show in the samples
// that follow. One more sample, on the last falling clk edge before the release, is judged
// too: by then both reset synchronizers have put their domains in reset.
//
// The design is the RTL as Yosys writes it out, with multiplexers in place of if and case,
// so an X condition gives X wherever the two branches differ.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;

  real RESET_NS = 50.0;
  int  CHECK_CYCLES = 400;
  int  SETTLE_CYCLES = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         load_ready;
  logic         md_req_ready;
  logic         md_res_valid;
  logic [63:0]  md_res_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  bipred_search dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // 943 ps: 471 ps low, 472 ps high; 10 ns: 5 ns each
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  int failures = 0;
  int samples = 0;
  int md_res_data_unknown_samples = 0;
  int ring_out_data_unknown_samples = 0;

  task automatic judge(input string name, input logic [7:0] bits, input string when);
    if ($isunknown(bits)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL four-state: %s is %0b %s (%t)", name, bits, when, $realtime);
      end
    end
  endtask

  task automatic sample(input string when);
    samples++;
    judge("load_ready", load_ready, when);
    judge("md_req_ready", md_req_ready, when);
    judge("md_res_valid", md_res_valid, when);
    judge("ring_out_valid", ring_out_valid, when);
    judge("scan_out", scan_out, when);
    if ($isunknown(md_res_data)) md_res_data_unknown_samples++;
    if ($isunknown(ring_out_data)) ring_out_data_unknown_samples++;
  endtask

  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  initial begin
    void'($value$plusargs("reset_ns=%f", RESET_NS));
    void'($value$plusargs("check_cycles=%d", CHECK_CYCLES));
    void'($value$plusargs("settle_cycles=%d", SETTLE_CYCLES));
    $display("four-state: clk %.3f ns, ring_clk %.1f ns, resets low for %.1f ns, %0d settling edges, %0d checked cycles",
             CLK_PERIOD, RING_PERIOD, RESET_NS, SETTLE_CYCLES, CHECK_CYCLES);

    $timeformat(-12, 0, " ps", 0);

    // Last falling clk edge before the release
    while ($realtime + CLK_PERIOD < RESET_NS) @(negedge clk);
    sample("at the end of the reset hold");
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four-state: resets released at %t", $realtime);

    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample($sformatf("in core cycle %0d after the release", SETTLE_CYCLES + cycle));
    end

    $display("four-state: control outputs at the end: load_ready %b, md_req_ready %b, md_res_valid %b, ring_out_valid %b, scan_out %b",
             load_ready, md_req_ready, md_res_valid, ring_out_valid, scan_out);
    $display("four-state: data outputs (reported, not judged): md_res_data unknown in %0d of %0d samples, %0d of 64 bits unknown at the end; ring_out_data unknown in %0d of %0d samples, %0d of 32 bits unknown at the end",
             md_res_data_unknown_samples, samples, unknown_bits(md_res_data, 64),
             ring_out_data_unknown_samples, samples, unknown_bits({32'd0, ring_out_data}, 32));
    if (failures == 0) begin
      $display("PASS four-state: %0d samples, no control output unknown", samples);
    end else begin
      $display("FAIL four-state: %0d unknown control output(s) in %0d samples", failures, samples);
    end
    $finish;
  end

endmodule
