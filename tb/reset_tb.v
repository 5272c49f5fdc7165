// Four-state reset check of a netlist in which every flop starts unknown.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF_NS = 6.25;
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_NS = 200.0;        // minimum length of either reset
  localparam real READY_LIMIT_NS = 600.0;  // 12 ring_clk periods after rst_n rises
  localparam real SETTLE_NS = 3.0;         // reset through a synchronizer flop and a register
  localparam real RUN_NS = 1000.0;
  localparam ERROR_LIMIT = 20;

  // PORTS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  wire img_tready;
  wire [15:0] phase_tdata;
  wire phase_tvalid;
  wire phase_tlast;
  wire ring_dout;
  wire [7:0] scan_out;

  autofocus dut (
    .clk(clk),
    .rst_n(rst_n),
    .img_tdata(24'd0),
    .img_tvalid(1'b0),
    .img_tlast(1'b0),
    .img_tready(img_tready),
    .phase_tdata(phase_tdata),
    .phase_tvalid(phase_tvalid),
    .phase_tlast(phase_tlast),
    .phase_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_dout(ring_dout),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The ring clock is offset so that no edge of the two clocks coincides.
  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #3.0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // MONITOR
  // Outputs are sampled every nanosecond, 0.1 ns after the grid, which no
  // clock edge or flop output change falls on.
  reg judged = 1'b0;
  reg core_in_reset = 1'b0;
  reg ring_in_reset = 1'b0;
  integer errors = 0;

  task complain(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= ERROR_LIMIT)
        $display("reset_tb: FAIL at %0.1f ns: %0s (img_tready %b phase_tvalid %b phase_tlast %b ring_dout %b)",
                 $realtime, what, img_tready, phase_tvalid, phase_tlast, ring_dout);
    end
  endtask

  initial begin
    #0.1;
    forever begin
      if (judged) begin
        if (img_tready !== 1'b0 && img_tready !== 1'b1) complain("img_tready unknown");
        if (phase_tvalid !== 1'b0 && phase_tvalid !== 1'b1) complain("phase_tvalid unknown");
        if (phase_tlast !== 1'b0 && phase_tlast !== 1'b1) complain("phase_tlast unknown");
        if (ring_dout !== 1'b0 && ring_dout !== 1'b1) complain("ring_dout unknown");
        if (phase_tvalid === 1'b1) complain("phase_tvalid high with no image input");
      end
      if (core_in_reset && img_tready !== 1'b0) complain("img_tready not low in core reset");
      if (core_in_reset && phase_tvalid !== 1'b0) complain("phase_tvalid not low in core reset");
      if (ring_in_reset && ring_dout !== 1'b0) complain("ring_dout not low in ring reset");
      #1.0;
    end
  end

  // READY AFTER A CORE RESET
  task await_ready(input [8*16-1:0] which);
    real released;
    begin
      released = $realtime;
      while (img_tready !== 1'b1 && $realtime - released < READY_LIMIT_NS) #0.1;
      if (img_tready === 1'b1)
        $display("reset_tb: %0s: img_tready rose %0.1f ns after rst_n rose", which, $realtime - released);
      else
        complain("img_tready not high 12 ring_clk periods after rst_n rose");
    end
  endtask

  // SEQUENCE
  // Flops run unknown for ten ring periods, then each reset is asserted for
  // its minimum length: both together, the core reset alone and the ring
  // reset alone. Every assertion falls 0.3 ns after a rising edge of clk and
  // 3.55 ns after a falling edge of ring_clk, so that a reset value seen
  // within the next 12 ns comes from the asynchronous reset and not from a
  // clock edge.
  localparam real FIRST_ASSERT_NS = 506.55;
  localparam real STEP_NS = 2000.0;         // a multiple of both periods

  task assert_reset(input core, input ring);
    begin
      if (core) rst_n = 1'b0;
      if (ring) ring_rst_n = 1'b0;
      #(SETTLE_NS) {core_in_reset, ring_in_reset} = {core, ring};
      #(RESET_NS - SETTLE_NS) {core_in_reset, ring_in_reset} = 2'b00;
      {rst_n, ring_rst_n} = 2'b11;
    end
  endtask

  initial begin
    #(FIRST_ASSERT_NS - 5.0);
    $display("reset_tb: before reset img_tready %b phase_tvalid %b phase_tlast %b ring_dout %b (not judged)",
             img_tready, phase_tvalid, phase_tlast, ring_dout);
    #5.0;

    assert_reset(1'b1, 1'b1);
    judged = 1'b1;
    await_ready("both resets");

    #(FIRST_ASSERT_NS + STEP_NS - $realtime);
    assert_reset(1'b1, 1'b0);
    await_ready("core reset");

    #(FIRST_ASSERT_NS + 2 * STEP_NS - $realtime);
    assert_reset(1'b0, 1'b1);
    #(RUN_NS);

    $display("reset_tb: phase_tdata %b and scan_out %b at the end (data, not judged)", phase_tdata, scan_out);
    if (errors == 0)
      $display("reset_tb: PASS");
    else
      $display("reset_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  // First time that every watched output is known after the first reset.
  initial begin
    #(FIRST_ASSERT_NS);
    while (^{img_tready, phase_tvalid, phase_tlast, ring_dout} === 1'bx) #0.1;
    $display("reset_tb: every watched output known %0.1f ns after both resets were asserted", $realtime - FIRST_ASSERT_NS);
  end

endmodule
