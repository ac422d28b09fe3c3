// Carries the ring registers into the core and the status bit back, each by a
// four-phase request and acknowledge. The ring side loads its shadow only
// while both request and acknowledge are low, so the core can take the shadow
// as soon as it sees the synchronized request. The status handshake restarts
// whenever it completes and keeps the ring copy fresh.
module config_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [26:0] ring_config,
  input  logic        ring_config_written,
  output logic        ring_tag_error,
  output logic        config_valid,
  output logic [26:0] config_staged,
  input  logic        tag_error
);

  // Ring side, configuration
  logic        config_request;
  logic        config_pending;
  logic [26:0] config_shadow;
  logic        config_acknowledge;
  logic        ring_config_acknowledge;
  logic        ring_core_reset;
  logic        ring_core_reset_last;
  logic        config_send;

  sync_2ff u_config_acknowledge_sync (
    .clk(ring_clk),
    .d(config_acknowledge),
    .q(ring_config_acknowledge)
  );

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .d(reset),
    .q(ring_core_reset)
  );

  // No handshake starts while the core is in reset, and one that the core has
  // not answered is withdrawn, so that the shadow of that moment is never
  // staged after the release. The withdrawal reaches the core within 35 ns of
  // the fall of rst_n, ahead of the earliest release at 50 ns.
  logic config_withdraw;

  assign config_send = config_pending & ~config_request & ~ring_config_acknowledge & ~ring_core_reset;
  assign config_withdraw = config_request & ~ring_config_acknowledge & ring_core_reset;

  // Reset leaves a send pending, and the last core reset seen as high, so that
  // the registers go out again whichever reset is released last.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      ring_core_reset_last <= 1'b1;
    end else begin
      ring_core_reset_last <= ring_core_reset;
      config_pending <= ring_config_written | (ring_core_reset_last & ~ring_core_reset) | config_withdraw
                        | (config_pending & ~config_send);
      if (config_send) begin
        config_request <= 1'b1;
      end else if (ring_config_acknowledge | config_withdraw) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_send) begin
      config_shadow <= ring_config;
    end
  end

  // Core side, configuration
  logic core_config_request;

  sync_2ff u_config_request_sync (
    .clk(clk),
    .d(config_request),
    .q(core_config_request)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else if (core_config_request & ~config_acknowledge) begin
      config_acknowledge <= 1'b1;
      config_valid <= 1'b1;
    end else if (~core_config_request) begin
      config_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_config_request & ~config_acknowledge) begin
      config_staged <= config_shadow;
    end
  end

  // Core side, status
  logic status_request;
  logic status_shadow;
  logic status_acknowledge;
  logic core_status_acknowledge;

  sync_2ff u_status_acknowledge_sync (
    .clk(clk),
    .d(status_acknowledge),
    .q(core_status_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (~status_request & ~core_status_acknowledge) begin
      status_request <= 1'b1;
    end else if (status_request & core_status_acknowledge) begin
      status_request <= 1'b0;
    end
  end

  // The shadow holds through a core reset, because the ring may still be
  // sampling it while the dropped request travels through its synchronizer.
  always_ff @(posedge clk) begin
    if (~reset & ~status_request & ~core_status_acknowledge) begin
      status_shadow <= tag_error;
    end
  end

  // Ring side, status
  logic ring_status_request;

  sync_2ff u_status_request_sync (
    .clk(ring_clk),
    .d(status_request),
    .q(ring_status_request)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
      ring_tag_error <= 1'b0;
    end else if (ring_status_request & ~status_acknowledge) begin
      status_acknowledge <= 1'b1;
      ring_tag_error <= status_shadow;
    end else if (~ring_status_request) begin
      status_acknowledge <= 1'b0;
    end
  end

endmodule
