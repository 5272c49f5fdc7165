// Configuration ring on ring_clk with a toggle handshake to the core.
module config_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_dout,
  output logic [17:0] config_core,
  output logic        config_valid,
  output logic        config_load,   // the core takes a new configuration at this edge
  input  logic [13:0] status_core
);

  localparam logic [17:0] DEFAULT_CONFIG = {4'd8, 8'd64, 6'd63};

  // RESETS
  logic ring_reset_n;          // ring domain
  logic ring_core_reset_n;     // core reset seen in ring_clk
  logic core_reset_n;          // core domain
  logic core_ring_reset_n;     // ring reset seen in clk
  logic ring_handshake_reset_n;
  logic core_handshake_reset_n;

  reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  reset_sync ring_core_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_reset_n)
  );

  reset_sync core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync core_ring_reset_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ring_reset_n)
  );

  assign ring_handshake_reset_n = ring_reset_n & ring_core_reset_n;
  assign core_handshake_reset_n = core_reset_n & core_ring_reset_n;

  // RING REGISTER
  logic [31:0] ring_register;
  logic [17:0] ring_config;
  logic [13:0] status_ring;
  logic        update;

  assign update = ring_update & ~ring_shift;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_register <= 32'd0;
    end else if (ring_shift) begin
      ring_register <= {ring_din, ring_register[31:1]};
    end else if (update) begin
      ring_register <= {status_ring, ring_register[17:0]};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_config <= DEFAULT_CONFIG;
    end else if (update) begin
      ring_config <= ring_register[17:0];
    end
  end

  // Launched on the falling edge so that the next block on the ring, whose
  // ring_clk may arrive later than ours, still holds the bit for half a period.
  always_ff @(negedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_dout <= 1'b0;
    end else begin
      ring_dout <= ring_register[0];
    end
  end

  // RING SIDE OF THE HANDSHAKE
  logic        request_toggle;
  logic        transfer_open;
  logic        transfer_pending;
  logic [17:0] request_data;   // held while the transfer is open
  logic        acknowledge_toggle;
  logic        acknowledge_ring;
  logic        acknowledged;
  logic        start_transfer;
  logic [13:0] status_held;    // core side, held until the next capture

  sync_bit acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_handshake_reset_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_ring)
  );

  assign acknowledged = transfer_open & (acknowledge_ring == request_toggle);
  assign start_transfer = transfer_pending & ~transfer_open;

  // Either reset leaves a transfer pending, so one always follows a reset
  always_ff @(posedge ring_clk or negedge ring_handshake_reset_n) begin
    if (!ring_handshake_reset_n) begin
      request_toggle <= 1'b0;
      transfer_open <= 1'b0;
      transfer_pending <= 1'b1;
    end else begin
      if (start_transfer) begin
        request_toggle <= ~request_toggle;
      end

      if (start_transfer) begin
        transfer_open <= 1'b1;
      end else if (acknowledged) begin
        transfer_open <= 1'b0;
      end

      if (update) begin
        transfer_pending <= 1'b1;
      end else if (start_transfer) begin
        transfer_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_transfer) begin
      request_data <= ring_config;
    end
  end

  // Qualified crossing: status_held is stable from the acknowledge until
  // the next request, which cannot be issued before this load
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ring <= 14'd0;
    end else if (acknowledged) begin
      status_ring <= status_held;
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  logic request_core;
  logic capture;

  sync_bit request_sync (
    .clk   (clk),
    .rst_n (core_handshake_reset_n),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign capture = request_core ^ acknowledge_toggle;
  assign config_load = capture;

  always_ff @(posedge clk or negedge core_handshake_reset_n) begin
    if (!core_handshake_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (capture) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // Qualified crossing: request_data is held while the request is open.
  // The configuration survives a ring reset, since a tile may be using it.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_core <= 18'd0;
      config_valid <= 1'b0;
    end else if (capture) begin
      config_core <= request_data;
      config_valid <= 1'b1;
    end
  end

  // No reset here, so that a core reset cannot change the word while the
  // ring side is loading it
  always_ff @(posedge clk) begin
    if (capture) begin
      status_held <= status_core;
    end
  end

endmodule
