`timescale 1ns/1ps

module reset_window_tb;

  localparam real CORE_HALF_NS = 6.25;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_OFFSET_NS = 3.0;    // ring_clk edges lie 3.25 ns before a clk rising edge
  localparam real RESET_NS = 200.0;        // minimum length of either reset
  localparam real SAMPLE_NS = 0.5;         // config_load is sampled this long before an edge
  localparam real LATE_NS = 1.0;           // each sweep ends this long after its edge
  localparam real STEP_NS = 0.025;
  localparam integer CORE_EDGES = 7;       // the config_load edge and the six before it
  localparam integer REFERENCE_UPDATES = 8; // edges after an update searched for the status load
  localparam integer PRINT_LIMIT = 8;

  localparam [17:0] DEFAULT_CONFIG = {4'd8, 8'd64, 6'd63};
  localparam [17:0] NEW_CONFIG = {4'd7, 8'd16, 6'd0};
  localparam [13:0] FIRST_STATUS = 14'h0f35;
  localparam [13:0] SECOND_STATUS = 14'h30ca;   // every bit differs from the first

  // PORTS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg ring_din = 1'b0;
  reg ring_shift = 1'b0;
  reg ring_update = 1'b0;
  reg [13:0] status_core = 14'd0;
  wire ring_dout;
  wire [17:0] config_core;
  wire config_valid;
  wire config_load;

  config_ring dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .config_core(config_core),
    .config_valid(config_valid),
    .config_load(config_load),
    .status_core(status_core)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // MONITOR
  reg watching = 1'b0;
  reg trial_failed = 1'b0;
  reg [17:0] second_word = DEFAULT_CONFIG;   // the other legal configuration of the trial
  reg zero_legal = 1'b1;                     // config_core may be 0 until the first load after rst_n
  reg load_seen = 1'b0;
  reg load_taken = 1'b0;
  real last_load_ns = 0.0;
  real first_load_after_ns = 0.0;
  real first_load_ns = -1.0;                 // first config_load edge after first_load_after_ns
  integer printed = 0;
  integer which_case = 0;
  reg [8*24-1:0] edge_name = "reference";
  real swept_offset = 0.0;

  // Only the first complaint of a trial is printed.
  task complain(input [8*64-1:0] what);
    begin
      if (!trial_failed && printed < PRINT_LIMIT) begin
        printed = printed + 1;
        $display("reset_window_tb: case %0d, %0s %0.3f ns: %0s at %0.3f ns (config_core %h, config_valid %b)",
                 which_case, edge_name, swept_offset, what, $realtime, config_core, config_valid);
      end
      trial_failed = 1'b1;
    end
  endtask

  function whole(input valid, input [17:0] word);
    whole = valid === 1'b1 && (word === DEFAULT_CONFIG || word === second_word);
  endfunction

  // The core's status registers clear at once in reset, and so does config_core.
  always @(negedge rst_n) begin
    status_core = 14'd0;
    zero_legal = 1'b1;
  end

  // A flop behind a gate or two sees config_load this long before the edge.
  initial forever begin
    @(negedge clk);
    #(CORE_HALF_NS - SAMPLE_NS);
    load_seen = config_load;
    if (watching && config_load !== 1'b0 && config_load !== 1'b1) complain("config_load unknown");
  end

  always @(posedge clk) begin
    load_taken = watching && load_seen === 1'b1;
    if (load_taken) begin
      zero_legal = 1'b0;
      last_load_ns = $realtime;
      if (first_load_ns < 0.0 && $realtime > first_load_after_ns) first_load_ns = $realtime;
    end
  end

  // The bits of a word settle up to a few hundred ps apart after an edge, so
  // the word is judged at the falling edge.
  always @(negedge clk) begin
    if (watching) begin
      if (^{config_valid, config_core} === 1'bx)
        complain("config_core or config_valid unknown");
      else if (config_valid ? !whole(config_valid, config_core) : config_core !== 18'd0)
        complain("config_core torn");
      else if (!config_valid && load_taken)
        complain("config_valid low after config_load");
      else if (!config_valid && !zero_legal)
        complain("config_core cleared without rst_n");
    end
    load_taken = 1'b0;
  end

  // RING OPERATIONS
  // An operation is driven on a falling edge and acts on the next rising
  // edge, at which ring_dout is read.
  reg ring_read = 1'b0;
  real ring_edge_ns = 0.0;

  task ring_op(input shift, input update, input din);
    begin
      @(negedge ring_clk);
      {ring_shift, ring_update, ring_din} = {shift, update, din};
      @(posedge ring_clk);
      ring_read = ring_dout;
      ring_edge_ns = $realtime;
    end
  endtask

  task ring_idle(input integer periods);
    integer i;
    begin
      for (i = 0; i < periods; i = i + 1) ring_op(1'b0, 1'b0, 1'b0);
    end
  endtask

  task ring_write(input [31:0] word);
    integer i;
    begin
      for (i = 0; i < 32; i = i + 1) ring_op(1'b1, 1'b0, word[i]);
    end
  endtask

  task ring_read_word(output [31:0] word);
    integer i;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        ring_op(1'b1, 1'b0, 1'b0);
        word[i] = ring_read;
      end
    end
  endtask

  // The ring accepts shifts and updates from the third edge after its reset.
  task ring_ready;
    begin
      @(posedge ring_clk);
      @(posedge ring_clk);
    end
  endtask

  // TRIALS
  // Every trial starts at the same phase of both clocks, so an edge found
  // in a reference trial falls at the same time after the start in all of them.
  localparam real TRIAL_PHASE_NS = 10.0;
  real trial_start = 0.0;
  real release_ns = 0.0;
  real update_ns = 0.0;

  task fresh_start;
    begin
      watching = 1'b0;
      #(TRIAL_PHASE_NS + 2.0 * RING_HALF_NS * ($floor(($realtime - TRIAL_PHASE_NS) / (2.0 * RING_HALF_NS)) + 2.0) - $realtime);
      trial_start = $realtime;
      {ring_shift, ring_update, ring_din} = 3'b000;
      trial_failed = 1'b0;
      second_word = DEFAULT_CONFIG;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_NS / 2.0) watching = 1'b1;
      #(RESET_NS / 2.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      release_ns = $realtime;
    end
  endtask

  // A reset of the minimum length falling at fall_ns after the start of the
  // trial. A negative time means no reset.
  task pulse(input core, input real fall_ns);
    begin
      if (fall_ns >= 0.0) begin
        if (trial_start + fall_ns < $realtime) begin
          complain("reset placed before the trial reached it");
        end else begin
          #(trial_start + fall_ns - $realtime);
          if (core) rst_n = 1'b0;
          else ring_rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
      end
    end
  endtask

  // CASE 1: RING RESET AT THE CAPTURE OF A NEW WORD
  task case_new_word(input real fall_ns);
    begin
      fresh_start;
      ring_ready;
      ring_write({14'd0, NEW_CONFIG});
      second_word = NEW_CONFIG;
      first_load_after_ns = $realtime;
      first_load_ns = -1.0;
      fork
        pulse(1'b0, fall_ns);
        begin
          ring_op(1'b0, 1'b1, 1'b0);
          update_ns = ring_edge_ns - trial_start;
          ring_idle(24);
        end
      join
      if (fall_ns >= 0.0 && !(config_valid === 1'b1 && config_core === DEFAULT_CONFIG
                              && last_load_ns > trial_start + fall_ns + RESET_NS))
        complain("the defaults did not arrive after the ring reset");
    end
  endtask

  // CASE 2: RING RESET AT THE FIRST CAPTURE AFTER A CORE RESET
  task case_first_word(input real fall_ns);
    begin
      fresh_start;
      first_load_after_ns = $realtime;
      first_load_ns = -1.0;
      fork
        pulse(1'b0, fall_ns);
        ring_idle(24);
      join
      if (!(config_valid === 1'b1 && config_core === DEFAULT_CONFIG
            && (fall_ns < 0.0 || last_load_ns > trial_start + fall_ns + RESET_NS)))
        complain("the defaults did not arrive after the ring reset");
    end
  endtask

  // CASE 3: CORE RESET AT THE RING'S LOAD OF THE STATUS
  // The update that reads the status comes while rst_n is still low, before
  // the transfer that follows the reset can load the status again.
  reg [31:0] read_back;
  reg [8*64-1:0] message;

  task case_status(input real fall_ns, input integer read_edge);
    begin
      fresh_start;
      status_core = FIRST_STATUS;
      ring_ready;
      ring_write({14'd0, NEW_CONFIG});
      second_word = NEW_CONFIG;
      status_core = SECOND_STATUS;
      fork
        pulse(1'b1, fall_ns);
        begin
          ring_op(1'b0, 1'b1, 1'b0);
          update_ns = ring_edge_ns - trial_start;
          ring_idle(read_edge - 1);
          ring_op(1'b0, 1'b1, 1'b0);
          ring_read_word(read_back);
        end
      join
      $sformat(message, "status %h and configuration %h read back", read_back[31:18], read_back[17:0]);
      if (read_back[17:0] !== NEW_CONFIG || read_back[31:18] !== FIRST_STATUS && read_back[31:18] !== SECOND_STATUS)
        complain(message);
      else if (!(config_valid === 1'b1 && config_core === NEW_CONFIG))
        complain("the configuration did not arrive after the core reset");
    end
  endtask

  // SWEEPS
  real early_ns = 8.0;       // each sweep starts this long before its edge
  integer run_case = 0;      // every case when 0
  integer trials;
  integer failures;
  integer total_failures = 0;
  reg [8*24-1:0] first_edge;
  real first_offset;
  real capture_ns;
  integer step;
  integer step_count;
  integer edge_index;
  integer edge_count;
  integer read_edge;
  reg [8*512-1:0] sdf_path;

  task begin_case(input integer number);
    begin
      which_case = number;
      trials = 0;
      failures = 0;
      edge_name = "reference";
      swept_offset = 0.0;
    end
  endtask

  task tally;
    begin
      trials = trials + 1;
      if (trial_failed) begin
        if (failures == 0) begin
          first_edge = edge_name;
          first_offset = swept_offset;
        end
        failures = failures + 1;
      end
    end
  endtask

  task summary(input [8*56-1:0] name);
    begin
      if (failures == 0)
        $display("reset_window_tb: case %0d, %0s: %0d trials, 0 failures", which_case, name, trials);
      else
        $display("reset_window_tb: case %0d, %0s: %0d trials, %0d failures, first at %0s %0.3f ns",
                 which_case, name, trials, failures, first_edge, first_offset);
      total_failures = total_failures + failures;
    end
  endtask

  // The reference trial of a case has no reset, and a failure there fails
  // the case without a sweep.
  task reference_failed(input [8*64-1:0] what);
    begin
      $display("reset_window_tb: case %0d: %0s", which_case, what);
      failures = failures + 1;
      first_edge = "reference";
      first_offset = 0.0;
    end
  endtask

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_path)) begin
      $display("reset_window_tb: no +sdf= given");
      $display("reset_window_tb: FAIL");
      $finish;
    end
    $sdf_annotate(sdf_path, dut);
    if (!$value$plusargs("early_ns=%f", early_ns)) early_ns = 8.0;
    if (!$value$plusargs("case=%d", run_case)) run_case = 0;
    step_count = $rtoi((early_ns + LATE_NS) / STEP_NS + 0.5);
    $display("reset_window_tb: each reset falls from %0.3f ns before to %0.3f ns after its edge in steps of %0.3f ns",
             early_ns, LATE_NS, STEP_NS);

    if (run_case == 0 || run_case == 1) begin
      begin_case(1);
      case_new_word(-1.0);
      capture_ns = first_load_ns - trial_start;
      if (first_load_ns < 0.0 || trial_failed) begin
        reference_failed("no config_load edge after the update without a reset");
      end else begin
        $display("reset_window_tb: case 1 reference: update at %0.3f ns, config_load edge C at %0.3f ns",
                 update_ns, capture_ns);
        for (edge_index = 0; edge_index < CORE_EDGES; edge_index = edge_index + 1) begin
          $sformat(edge_name, "clk edge C-%0d", edge_index);
          for (step = 0; step <= step_count; step = step + 1) begin
            swept_offset = step * STEP_NS - early_ns;
            case_new_word(capture_ns - 2.0 * CORE_HALF_NS * edge_index + swept_offset);
            tally;
          end
        end
      end
      summary("ring reset at the capture of a new word");
    end

    if (run_case == 0 || run_case == 2) begin
      begin_case(2);
      case_first_word(-1.0);
      capture_ns = first_load_ns - trial_start;
      if (first_load_ns < 0.0 || trial_failed) begin
        reference_failed("no config_load edge after the reset without a second reset");
      end else begin
        $display("reset_window_tb: case 2 reference: release at %0.3f ns, config_load edge C at %0.3f ns",
                 release_ns - trial_start, capture_ns);
        for (edge_index = 0; edge_index < CORE_EDGES; edge_index = edge_index + 1) begin
          $sformat(edge_name, "clk edge C-%0d", edge_index);
          for (step = 0; step <= step_count; step = step + 1) begin
            swept_offset = step * STEP_NS - early_ns;
            case_first_word(capture_ns - 2.0 * CORE_HALF_NS * edge_index + swept_offset);
            tally;
          end
        end
      end
      summary("ring reset at the first capture after rst_n");
    end

    // The status reaches status_ring at edge U+n when an update at U+n
    // still reads the first status and one at U+n+1 reads the second.
    if (run_case == 0 || run_case == 3) begin
      begin_case(3);
      edge_count = -1;
      for (read_edge = 1; read_edge <= REFERENCE_UPDATES && edge_count < 0 && !trial_failed; read_edge = read_edge + 1) begin
        case_status(-1.0, read_edge);
        if (read_back[31:18] === SECOND_STATUS) edge_count = read_edge - 1;
      end
      if (trial_failed || edge_count < 1) begin
        reference_failed("no update after the transfer read the second status without a reset");
      end else begin
        $display("reset_window_tb: case 3 reference: update U at %0.3f ns, status loaded at ring_clk edge U+%0d",
                 update_ns, edge_count);
        for (edge_index = 1; edge_index <= edge_count; edge_index = edge_index + 1) begin
          $sformat(edge_name, "ring_clk edge U+%0d", edge_index);
          for (step = 0; step <= step_count; step = step + 1) begin
            swept_offset = step * STEP_NS - early_ns;
            case_status(update_ns + 2.0 * RING_HALF_NS * edge_index + swept_offset, edge_index + 2);
            tally;
          end
        end
      end
      summary("core reset at the ring's load of the status");
    end

    $display("reset_window_tb: %0s", total_failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
