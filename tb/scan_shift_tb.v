// Shifts a stored pattern through the scan chains of a netlist and records scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam MAX_CYCLES = 65536;

  // PORTS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg test_mode;
  reg scan_en;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire img_tready;
  wire [15:0] phase_tdata;
  wire phase_tvalid;
  wire phase_tlast;
  wire ring_dout;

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
    .phase_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Both clocks run in phase at 50 ns. Each cycle applies one pattern word,
  // strobes scan_out before the rising edge and again before the falling
  // edge, so that a chain ending on a falling-edge flop is seen at its own
  // half cycle. Resets stay inactive, which test_mode passes straight through.
  reg [7:0] pattern [0:MAX_CYCLES-1];
  reg [1023:0] pattern_file;
  reg [1023:0] strobe_file;
  integer cycles;
  integer cycle;
  integer strobes;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("strobes=%s", strobe_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: needs +pattern=, +strobes= and +cycles=");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    strobes = $fopen(strobe_file, "w");

    // Raised after time zero so that the clock-gate latches see the change
    // while the clocks are low and open before the first edge.
    #1 {test_mode, scan_en} = 2'b11;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5 scan_in = pattern[cycle];
      #15 $fdisplay(strobes, "%b", scan_out);
      #5 {clk, ring_clk} = 2'b11;
      #20 $fdisplay(strobes, "%b", scan_out);
      #5 {clk, ring_clk} = 2'b00;
    end

    $fclose(strobes);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
