// Self-checking top-level testbench of the autofocus block.
`timescale 1ns/1ps

module autofocus_tb;

  // FIXED VALUES
  localparam logic [17:0] DEFAULT_CONFIG = {4'd8, 8'd64, 6'd63};
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_NS = 200.0;        // minimum length of either reset
  localparam int CASE_WORDS = 1 << 15;
  localparam int STALL_LIMIT = 60000;      // cycles without a transfer on any port
  localparam int ERROR_LIMIT = 40;
  localparam int LINES_AHEAD = 4;          // lines of later tiles while a tile's words are pending
  localparam int LINE_CYCLES = 520;        // steady line interval at four lanes
  localparam int STATUS_GAP = 14;          // ring periods before each update of a status read

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] img_tdata = '0;
  logic img_tvalid = 1'b0;
  logic img_tlast = 1'b0;
  wire img_tready;
  wire [15:0] phase_tdata;
  wire phase_tvalid;
  wire phase_tlast;
  logic phase_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_din = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_dout;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  autofocus dut (
    .clk(clk),
    .rst_n(rst_n),
    .img_tdata(img_tdata),
    .img_tvalid(img_tvalid),
    .img_tlast(img_tlast),
    .img_tready(img_tready),
    .phase_tdata(phase_tdata),
    .phase_tvalid(phase_tvalid),
    .phase_tlast(phase_tlast),
    .phase_tready(phase_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  class tile_data;
    string name;
    logic [17:0] config_word;
    int norm;
    logic [24:0] stream[$];  // {tlast, tdata} as presented
    int line_start[$];       // stream index of each line's first sample
    logic [15:0] phase[64];
    bit short_line;
    bit long_line;
  endclass

  // A tile's pass through the block
  class tile_run;
    tile_data tile;
    int first_cycle = -1;
    int line_cycle[$];
    int input_done_cycle = -1;
    int lines_at_input_end = 0;
    int output_done_cycle = -1;
    int mismatches = 0;
    function new(tile_data tile);
      this.tile = tile;
    endfunction
  endclass

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  real period_ns = 12.5;
  real ring_phase_ns = 3.0;
  real clk_half_ns = 6.25;
  int errors = 0;
  int cycle = 0;
  int last_activity = 0;
  int cycle_limit = 1000000;
  logic [31:0] case_words [CASE_WORDS];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%t] ERROR: %s", $realtime, message);
  endfunction

  // $finish ends the run at the end of the time step, so callers return at once.
  function automatic void fatal(string message);
    errors++;
    $display("[%t] ERROR: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [17:0] with_length(logic [17:0] config_word, int length);
    logic [17:0] result = config_word;
    result[13:6] = 8'(length);
    return result;
  endfunction

  // CASE FILES
  // A late TLAST ends the line at sample 63 and the words up to the TLAST are dropped.
  function automatic void frame_lines(tile_data tile);
    int sample = 0;
    bit dropping = 1'b0;
    int length = int'(tile.config_word[13:6]);
    for (int i = 0; i < tile.stream.size(); i++) begin
      bit last;
      last = tile.stream[i][24];
      if (dropping) begin
        if (last) dropping = 1'b0;
        continue;
      end
      if (sample == 0) tile.line_start.push_back(i);
      if (last) begin
        if (sample < 63) tile.short_line = 1'b1;
        sample = 0;
      end else if (sample == 63) begin
        tile.long_line = 1'b1;
        dropping = 1'b1;
        sample = 0;
      end else begin
        sample++;
      end
    end
    if (length == 0) length = 1;
    if (sample != 0 || dropping || tile.line_start.size() != length)
      fatal($sformatf("%s: stream holds %0d lines for tile length %0d", tile.name, tile.line_start.size(), length));
  endfunction

  function automatic void load_case(string name, ref tile_data tiles[$]);
    string path = {"tests/cases/", name, ".hex"};
    int position = 1;
    int count;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    $readmemh(path, case_words);
    count = int'(case_words[0]);
    if (case_words[0] === '1 || count < 1 || count > 64) begin
      fatal($sformatf("%s: no readable tile count", path));
      return;
    end
    for (int t = 0; t < count; t++) begin
      tile_data tile = new;
      int length;
      tile.name = $sformatf("%s tile %0d", name, t);
      if (position + 3 > CASE_WORDS || case_words[position][31:18] != 0 || case_words[position + 1] > 31) begin
        fatal($sformatf("%s: bad header", tile.name));
        return;
      end
      tile.config_word = case_words[position][17:0];
      tile.norm = int'(case_words[position + 1]);
      length = int'(case_words[position + 2]);
      position += 3;
      if (length < 1 || position + length + 64 > CASE_WORDS) begin
        fatal($sformatf("%s: bad stream length %0d", tile.name, length));
        return;
      end
      for (int i = 0; i < length; i++) begin
        if (case_words[position + i][31:25] != 0) begin
          fatal($sformatf("%s: bad stream word %0d", tile.name, i));
          return;
        end
        tile.stream.push_back(case_words[position + i][24:0]);
      end
      position += length;
      for (int k = 0; k < 64; k++) begin
        if (case_words[position + k][31:16] != 0) begin
          fatal($sformatf("%s: bad phase word %0d", tile.name, k));
          return;
        end
        tile.phase[k] = case_words[position + k][15:0];
      end
      position += 64;
      frame_lines(tile);
      tiles.push_back(tile);
    end
    if (case_words[position] !== '1) begin
      fatal($sformatf("%s: words after the last tile", path));
      return;
    end
    $display("[%t] %s: %0d tiles", $realtime, path, count);
  endfunction

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle - last_activity > STALL_LIMIT) fatal($sformatf("no transfer on any port for %0d cycles", STALL_LIMIT));
    if (cycle > cycle_limit) fatal($sformatf("run exceeded %0d cycles", cycle_limit));
  end

  // IMAGE STREAM
  tile_run send_queue[$];
  tile_run sending;          // tile on the stream while streaming is set
  bit streaming = 1'b0;
  int send_index = 0;
  int send_line = 0;
  int gap_percent = 0;
  bit input_hold = 1'b0;
  bit sample_taken = 1'b0;
  int lines_accepted = 0;
  bit expect_short = 1'b0;
  bit expect_long = 1'b0;

  tile_run expect_queue[$];  // tiles whose phase words are due, oldest first
  tile_run finished[$];
  int out_index = 0;

  function automatic void take_sample();
    tile_run run = sending;
    if (!streaming) begin
      fail("image sample taken while no tile is presented");
      return;
    end
    if (send_index == 0) begin
      run.first_cycle = cycle;
      expect_queue.push_back(run);
    end
    if (send_line < run.tile.line_start.size() && run.tile.line_start[send_line] == send_index) begin
      run.line_cycle.push_back(cycle);
      send_line++;
      lines_accepted++;
      if (expect_queue[0].input_done_cycle >= 0 && lines_accepted - expect_queue[0].lines_at_input_end > LINES_AHEAD)
        fail($sformatf("line accepted beyond %0d lines after %s while its phase words are pending", LINES_AHEAD, expect_queue[0].tile.name));
    end
    send_index++;
    if (send_index == run.tile.stream.size()) begin
      run.input_done_cycle = cycle;
      run.lines_at_input_end = lines_accepted;
      expect_short |= run.tile.short_line;
      expect_long |= run.tile.long_line;
      streaming = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    sample_taken = 1'b0;
    if (rst_n && img_tvalid && img_tready) begin
      sample_taken = 1'b1;
      last_activity = cycle;
      take_sample();
    end
  end

  // Inputs change on the falling edge, half a cycle from the block's sampling edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      img_tvalid <= 1'b0;
    end else if (!img_tvalid || sample_taken) begin
      img_tvalid <= 1'b0;
      if (gap_percent > 0) {img_tlast, img_tdata} <= 25'($urandom);
      if (!streaming && send_queue.size() > 0 && !input_hold) begin
        sending = send_queue.pop_front();
        streaming = 1'b1;
        send_index = 0;
        send_line = 0;
      end
      if (streaming && $urandom_range(99) >= gap_percent) begin
        img_tvalid <= 1'b1;
        {img_tlast, img_tdata} <= sending.tile.stream[send_index];
      end
    end
    sample_taken = 1'b0;
  end

  // PHASE STREAM
  int ready_percent = 100;
  bit ready_block = 1'b0;
  bit word_waiting = 1'b0;
  logic [16:0] word_held = '0;
  int tiles_done = 0;        // tiles finished since the last core reset
  int last_norm = -1;

  function automatic void take_word();
    tile_run run;
    last_activity = cycle;
    if (expect_queue.size() == 0) begin
      fail($sformatf("phase word %04h with no tile pending", phase_tdata));
      return;
    end
    run = expect_queue[0];
    if (phase_tdata !== run.tile.phase[out_index]) begin
      run.mismatches++;
      if (run.mismatches <= 4)
        fail($sformatf("%s word %0d: phase_tdata %04h, expected %04h", run.tile.name, out_index, phase_tdata, run.tile.phase[out_index]));
    end
    if (phase_tlast !== (out_index == 63)) fail($sformatf("%s word %0d: phase_tlast %b", run.tile.name, out_index, phase_tlast));
    out_index++;
    if (out_index == 64) begin
      out_index = 0;
      run.output_done_cycle = cycle;
      finished.push_back(run);
      void'(expect_queue.pop_front());
      tiles_done++;
      last_norm = run.tile.norm;
      $display("[%t] %s: 64 words, %0d wrong", $realtime, run.tile.name, run.mismatches);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      word_waiting = 1'b0;
      if (img_tready) fail("img_tready high while rst_n is low");
      if (phase_tvalid) fail("phase_tvalid high while rst_n is low");
    end else begin
      if (word_waiting && !(phase_tvalid && {phase_tlast, phase_tdata} == word_held))
        fail("phase word withdrawn or changed while phase_tready was low");
      word_waiting = phase_tvalid && !phase_tready;
      word_held = {phase_tlast, phase_tdata};
      if (phase_tvalid && phase_tready) take_word();
    end
  end

  always @(negedge clk) phase_tready <= !ready_block && $urandom_range(99) < ready_percent;

  // CONFIGURATION RING
  // An operation is {shift, update, data}, driven on a falling edge and acting on the next rising edge.
  logic [2:0] ring_ops[$];
  logic ring_reads[$];       // ring_dout before each operation's edge, in issue order
  int ring_issued = 0;
  int ring_done = 0;
  bit ring_op_on_edge = 1'b0;
  logic [31:0] ring_model = '0;   // expected ring register
  logic [31:0] ring_known = '0;   // bits of ring_model that are known
  logic [17:0] ring_config = DEFAULT_CONFIG;
  int ring_edges = 0;             // rising edges since ring_rst_n rose
  int ring_updates = 0;           // updates since the last reset of either domain
  int status_updates[$];          // issue numbers of the updates whose status is checked
  int update_periods = 1000;      // ring periods since the last update strobe
  int ring_clock_edges = 0;       // rising edges since time zero
  int release_edge = 0;           // value of ring_clock_edges when a reset was last released

  // A reset can be released while the clocks are stopped, so the release is taken from the reset itself.
  always @(posedge rst_n or posedge ring_rst_n) release_edge = ring_clock_edges;

  always @(negedge ring_clk) begin
    logic [2:0] op;
    op = 3'b000;
    ring_op_on_edge = ring_ops.size() > 0;
    if (ring_op_on_edge) op = ring_ops.pop_front();
    ring_shift <= op[2];
    ring_update <= op[1];
    ring_din <= op[0];
  end

  // The register is checked at every edge, so the third-edge rule and the cleared register after reset are checked too.
  always @(posedge ring_clk) begin
    if (ring_known[0] && ring_dout !== ring_model[0])
      fail($sformatf("ring_dout %b, expected %b (edge %0d after ring reset)", ring_dout, ring_model[0], ring_edges + 1));

    // status read spacing
    ring_clock_edges++;
    if (update_periods < 1000) update_periods++;
    if (ring_op_on_edge && status_updates.size() > 0 && status_updates[0] == ring_done) begin
      int reset_periods;
      // the first edge after a release comes less than one period after it
      reset_periods = rst_n && ring_rst_n ? ring_clock_edges - release_edge - 1 : -1;
      void'(status_updates.pop_front());
      if (!ring_update || ring_shift) fail("status read: no update on its edge");
      if (update_periods < STATUS_GAP || reset_periods < STATUS_GAP)
        fail($sformatf("status read: update %0d ring periods after the previous update and %0d after reset, %0d needed",
                       update_periods, reset_periods, STATUS_GAP));
    end
    if (ring_update && !ring_shift) update_periods = 0;

    if (ring_op_on_edge) begin
      ring_reads.push_back(ring_dout);
      ring_done++;
      last_activity = cycle;
    end
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;
    if (ring_rst_n && ring_edges >= 3) begin
      if (ring_shift) begin
        ring_model = {ring_din, ring_model[31:1]};
        ring_known = {1'b1, ring_known[31:1]};
      end else if (ring_update) begin
        ring_config = ring_model[17:0];
        ring_known[31:18] = '0;
        ring_updates++;
      end
    end
  end

  function automatic void ring_push(logic [2:0] op);
    ring_ops.push_back(op);
    ring_issued++;
  endfunction

  function automatic void ring_push_word(logic [31:0] word);
    for (int i = 0; i < 32; i++) ring_push({2'b10, word[i]});
  endfunction

  function automatic void ring_push_update();
    ring_push(3'b010);
  endfunction

  function automatic void ring_push_status_update();
    status_updates.push_back(ring_issued);
    ring_push(3'b010);
  endfunction

  function automatic void ring_push_idle(int count);
    repeat (count) ring_push({2'b00, 1'($urandom)});
  endfunction

  // Returns 1 ns after the edge of the last operation.
  task automatic ring_go();
    while (ring_done < ring_issued) begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  function automatic logic [31:0] ring_word(int first);
    logic [31:0] word;
    for (int i = 0; i < 32; i++) word[i] = ring_reads[first + i];
    return word;
  endfunction

  task automatic ring_wait(int periods);
    repeat (periods) @(posedge ring_clk);
  endtask

  // Bits 31:18 are written with junk because the block ignores them.
  task automatic ring_write(logic [17:0] config_word);
    ring_push_word({14'($urandom), config_word});
    ring_push_update();
    ring_go();
  endtask

  task automatic ring_extra_update();
    ring_push_update();
    ring_go();
    ring_wait(8);
  endtask

  // The status in an update's word is taken at the previous transfer, so fresh status needs a second update
  // STATUS_GAP periods after the first. The word shifted in ahead already holds the first that far from any earlier
  // update or reset.
  task automatic ring_read_status(output logic [31:0] status);
    int first;
    ring_push_word({14'($urandom), ring_config});
    ring_push_status_update();
    ring_push_idle(STATUS_GAP - 1);
    ring_push_status_update();
    first = ring_issued;
    ring_push_word({14'($urandom), ring_config});
    ring_go();
    status = ring_word(first);
  endtask

  // STATUS
  task automatic read_and_check_status(string where, int busy);
    logic [31:0] status;
    ring_read_status(status);
    $display("[%t] status %s: config %05h short %b long %b busy %b norm %0d tiles %0d", $realtime, where,
             status[17:0], status[18], status[19], status[20], status[25:21], status[31:26]);
    if (status[17:0] !== ring_config) fail($sformatf("status %s: configuration %05h, expected %05h", where, status[17:0], ring_config));
    if (status[18] !== expect_short) fail($sformatf("status %s: short_line %b, expected %b", where, status[18], expect_short));
    if (status[19] !== expect_long) fail($sformatf("status %s: long_line %b, expected %b", where, status[19], expect_long));
    if (busy >= 0 && status[20] !== busy[0]) fail($sformatf("status %s: busy %b, expected %0d", where, status[20], busy));
    // a held tile may already have its norm in status
    if (last_norm >= 0 && busy == 0 && int'(status[25:21]) != last_norm) fail($sformatf("status %s: norm %0d, expected %0d", where, status[25:21], last_norm));
    if (int'(status[31:26]) != (tiles_done & 63))
      fail($sformatf("status %s: tiles %0d, expected %0d", where, status[31:26], tiles_done & 63));
  endtask

  // RING REQUESTS
  // Configuration writes and status reads run in one process, which keeps the generated model small.
  localparam int WRITE_CONFIG = 1;
  localparam int READ_STATUS = 2;
  int ring_request = 0;
  logic [17:0] request_config = '0;
  string request_where = "";
  int request_busy = 0;

  initial forever begin
    @(posedge ring_clk);
    if (ring_request == WRITE_CONFIG) begin
      ring_write(request_config);
      ring_wait(8);
    end else if (ring_request == READ_STATUS) begin
      read_and_check_status(request_where, request_busy);
    end
    ring_request = 0;
  end

  task automatic ring_service(int kind);
    ring_request = kind;
    while (ring_request != 0) @(posedge ring_clk);
  endtask

  // A new configuration is given 8 ring periods to reach the core.
  task automatic write_config(logic [17:0] config_word);
    request_config = config_word;
    ring_service(WRITE_CONFIG);
  endtask

  task automatic check_status(string where, int busy);
    request_where = where;
    request_busy = busy;
    ring_service(READ_STATUS);
  endtask

  // TILE SEQUENCING
  task automatic wait_input_idle();
    while (streaming || send_queue.size() > 0) @(posedge clk);
  endtask

  task automatic wait_output_idle();
    while (streaming || send_queue.size() > 0 || expect_queue.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  function automatic tile_run queue_tile(tile_data tile);
    tile_run run = new(tile);
    send_queue.push_back(run);
    return run;
  endfunction

  // A new configuration is written between tiles.
  task automatic send(tile_data tile, logic [17:0] config_word);
    if (config_word !== ring_config) begin
      wait_input_idle();
      write_config(config_word);
    end
    void'(queue_tile(tile));
  endtask

  // RESETS
  // The transfer after a core reset opens on the third ring_clk edge after rst_n rises, and its request
  // crosses into clk through two stages, so img_tready must rise on the third or fourth clk edge after it.
  int core_ring_edges = 0;   // ring_clk rising edges since rst_n rose
  int open_clk_edges = 0;    // clk rising edges since the third of them
  bit ready_watch = 1'b0;
  realtime core_released = 0.0;

  always @(posedge ring_clk) begin
    if (!rst_n) core_ring_edges = 0;
    else if (core_ring_edges < 1000) core_ring_edges++;
  end

  always @(posedge clk) begin
    if (!rst_n || core_ring_edges < 3) open_clk_edges = 0;
    else if (open_clk_edges < 1000) open_clk_edges++;
  end

  always @(negedge clk) begin
    if (ready_watch && rst_n) begin
      if (img_tready) begin
        ready_watch = 1'b0;
        if (core_ring_edges < 3 || open_clk_edges < 3 || open_clk_edges > 4)
          fail($sformatf("img_tready rose %0.1f ns after rst_n, at ring_clk edge %0d and clk edge %0d after the third, expected clk edge 3 or 4",
                         $realtime - core_released, core_ring_edges, open_clk_edges));
        else
          $display("[%t] img_tready rose %0.1f ns after rst_n, on clk edge %0d of the transfer", $realtime,
                   $realtime - core_released, open_clk_edges);
      end else if (open_clk_edges > 4) begin
        ready_watch = 1'b0;
        fail($sformatf("img_tready still low %0d clk edges after the third ring_clk edge", open_clk_edges));
      end
    end
  end

  task automatic check_ready_rise();
    core_released = $realtime;
    ready_watch = 1'b1;
  endtask

  function automatic void clear_core_state();
    streaming = 1'b0;
    send_queue.delete();
    expect_queue.delete();
    out_index = 0;
    expect_short = 1'b0;
    expect_long = 1'b0;
    tiles_done = 0;
    last_norm = -1;
    ring_updates = 0;
  endfunction

  function automatic void clear_ring_state();
    ring_model = '0;
    ring_known = '1;
    ring_config = DEFAULT_CONFIG;
    ring_edges = 0;
    ring_updates = 0;
  endfunction

  // Both resets last exactly the minimum. The caller picks the moment, which must not fall on a clock edge.
  task automatic pulse_reset(bit core, bit ring);
    if (core) begin
      rst_n = 1'b0;
      clear_core_state();
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      clear_ring_state();
      // shifts and updates while in reset must be ignored
      repeat (3) ring_push(3'($urandom));
    end
    #(RESET_NS);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    if (core) check_ready_rise();
    $display("[%t] %s released", $realtime, reset_name(core, ring));
  endtask

  function automatic string reset_name(bit core, bit ring);
    if (core && ring) return "core and ring reset";
    return core ? "core reset" : "ring reset";
  endfunction

  // Clock falling edge plus 0.5 ns lies at least 1.5 ns from every ring_clk edge.
  task automatic reset_moment();
    @(negedge clk);
    #0.5;
  endtask

  // First access after a ring reset: a shift on edge 2, which must be ignored, then a word shifted from edge 3.
  task automatic ring_first_access(logic [17:0] config_word, bit update);
    int first;
    logic [31:0] cleared;
    @(posedge ring_clk);
    #1;
    if (ring_edges != 1) fail($sformatf("ring access started at edge %0d after ring reset", ring_edges));
    first = ring_issued;
    ring_push(3'b101);
    ring_push_word({14'($urandom), config_word});
    if (update) ring_push_update();
    ring_go();
    cleared = ring_word(first + 1);
    if (cleared !== '0) fail($sformatf("ring register after reset read %08h, expected 0", cleared));
  endtask

  task automatic start_run();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clear_core_state();
    clear_ring_state();
    // status defaults after power-up
    last_norm = 0;
    repeat (24) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_ready_rise();
    // the next operation lands on the third edge, the first that the ring accepts
    while (ring_edges < 2) @(posedge ring_clk);
    #1;
  endtask

  task automatic set_update_parity(int parity);
    if (ring_updates % 2 != parity) ring_extra_update();
  endtask

  // TESTS
  tile_data workload[$];
  tile_data lengths[$];
  tile_data long_tile[$];
  tile_data windows[$];
  tile_data malformed[$];
  tile_data short_tiles[$];
  tile_data quiet[$];
  tile_data zero[$];
  int short_next = 0;

  // Each test reads only the case files it uses.
  function automatic bit uses_case(string name);
    case (test_name)
      "extremes": return name == "zero" || name == "lengths" || name == "quiet";
      "sequencing": return name == "lengths" || name == "short";
      "reset_core", "reset_ring", "reset_both": return name == "workload" || name == "lengths" || name == "short" || name == "zero";
      default: return name == test_name;
    endcase
  endfunction

  task automatic load_cases();
    string names[8] = '{"workload", "lengths", "long_tile", "windows", "malformed", "short", "quiet", "zero"};
    foreach (names[n]) begin
      tile_data tiles[$];
      if (!uses_case(names[n])) continue;
      load_case(names[n], tiles);
      case (n)
        0: workload = tiles;
        1: lengths = tiles;
        2: long_tile = tiles;
        3: windows = tiles;
        4: malformed = tiles;
        5: short_tiles = tiles;
        6: quiet = tiles;
        default: zero = tiles;
      endcase
    end
  endtask

  function automatic tile_data next_short();
    tile_data tile = short_tiles[short_next % short_tiles.size()];
    short_next++;
    return tile;
  endfunction

  // Lines from 16 on are accepted as the slots of lines 8 earlier free up, so their spacing is the accumulation interval.
  // Figures are kept in hundredths of a cycle.
  task automatic workload_figures();
    longint total = 0;
    longint count = 0;
    longint line_x100;
    longint period_x100 = 0;
    longint overhead_x100;
    longint lines = 64;
    foreach (finished[t]) begin
      tile_run run;
      run = finished[t];
      total += longint'(run.line_cycle[run.line_cycle.size() - 1]) - longint'(run.line_cycle[16]);
      count += longint'(run.line_cycle.size()) - 17;
    end
    line_x100 = (total * 100 + count / 2) / count;
    $display("FIGURE line_cycles %0d", (line_x100 + 50) / 100);
    for (int t = 0; t + 1 < finished.size(); t++)
      period_x100 += 100 * (longint'(finished[t + 1].line_cycle[lines - 1]) - longint'(finished[t].line_cycle[lines - 1]));
    period_x100 /= longint'(finished.size()) - 1;
    overhead_x100 = period_x100 - lines * line_x100;
    $display("FIGURE tile_overhead_cycles %0d", (overhead_x100 + 50) / 100);
    $display("line interval %0d.%02d cycles, tile period %0d cycles, sustained %0d.%02d cycles a line at %0d lines",
             line_x100 / 100, line_x100 % 100, period_x100 / 100, period_x100 / lines / 100, period_x100 / lines % 100, lines);
  endtask

  // Eight free slots take the first lines at full rate, and later lines come one per accumulated line.
  function automatic void check_line_spacing();
    foreach (finished[t]) begin
      tile_run run;
      run = finished[t];
      for (int k = 1; k < run.line_cycle.size(); k++) begin
        int interval;
        interval = run.line_cycle[k] - run.line_cycle[k - 1];
        if (t == 0 && k < 8 && interval != 64)
          fail($sformatf("%s line %0d accepted %0d cycles after the previous one into a free slot", run.tile.name, k, interval));
        if (k > 16 && interval != LINE_CYCLES)
          fail($sformatf("%s line %0d accepted %0d cycles after the previous one, expected %0d", run.tile.name, k, interval, LINE_CYCLES));
      end
    end
  endfunction

  task automatic test_workload();
    cycle_limit = 260000;
    start_run();
    foreach (workload[t]) send(workload[t], workload[t].config_word);
    wait_output_idle();
    check_status("after the workload", 0);
    if (finished.size() == workload.size()) begin
      check_line_spacing();
      workload_figures();
    end else begin
      fail("workload did not finish");
    end
  endtask

  task automatic hold_ready(int cycles);
    ready_block = 1'b1;
    repeat (cycles) @(posedge clk);
    ready_block = 1'b0;
  endtask

  task automatic wait_words(int tile, int word);
    while (!(finished.size() > tile || (finished.size() == tile && out_index >= word))) @(posedge clk);
  endtask

  // Back-pressure by tile: held from the first word, random, held mid-tile, random with holds, held again.
  task automatic lengths_ready_plan();
    ready_block = 1'b1;
    while (!phase_tvalid) @(posedge clk);
    hold_ready(4000);
    wait_words(1, 0);
    ready_percent = 35;
    wait_words(2, 17);
    hold_ready(2500);
    ready_percent = 20;
    wait_words(3, 0);
    ready_percent = 50;
    wait_words(3, 10);
    hold_ready(1500);
    wait_words(3, 40);
    hold_ready(3000);
    wait_words(4, 0);
    ready_percent = 100;
    ready_block = 1'b1;
    while (!phase_tvalid) @(posedge clk);
    repeat (6000) @(posedge clk);
    ready_block = 1'b0;
  endtask

  task automatic test_lengths();
    cycle_limit = 160000;
    start_run();
    fork lengths_ready_plan(); join_none
    foreach (lengths[t]) send(lengths[t], lengths[t].config_word);
    while (!(finished.size() == 4 && ready_block && phase_tvalid)) @(posedge clk);
    check_status("while the last tile is held", 1);
    wait_output_idle();
    check_status("after the lengths", 0);
  endtask

  task automatic test_long_tile();
    cycle_limit = 200000;
    start_run();
    gap_percent = 40;
    ready_percent = 70;
    send(long_tile[0], long_tile[0].config_word);
    while (lines_accepted < 100) @(posedge clk);
    check_status("in the long tile", 1);
    wait_output_idle();
    check_status("after the long tile", 0);
  endtask

  // A pass is the difference in tile period between tiles of different iteration counts.
  task automatic test_windows();
    int most = 1;
    int fewest = 1;
    int period_most, period_fewest, passes;
    cycle_limit = 90000;
    start_run();
    foreach (windows[t]) send(windows[t], windows[t].config_word);
    wait_output_idle();
    check_status("after the windows", 0);
    if (finished.size() != windows.size()) return;
    for (int t = 1; t < finished.size(); t++) begin
      if (finished[t].tile.config_word[17:14] > finished[most].tile.config_word[17:14]) most = t;
      if (finished[t].tile.config_word[17:14] < finished[fewest].tile.config_word[17:14]) fewest = t;
    end
    period_most = finished[most].output_done_cycle - finished[most - 1].output_done_cycle;
    period_fewest = finished[fewest].output_done_cycle - finished[fewest - 1].output_done_cycle;
    passes = int'(finished[most].tile.config_word[17:14]) - int'(finished[fewest].tile.config_word[17:14]);
    if (passes > 0) begin
      $display("tile periods %0d and %0d cycles at %0d and %0d passes", period_most, period_fewest,
               finished[most].tile.config_word[17:14], finished[fewest].tile.config_word[17:14]);
      $display("FIGURE pass_cycles %0d", (period_most - period_fewest + passes / 2) / passes);
    end
  endtask

  task automatic test_malformed();
    cycle_limit = 60000;
    start_run();
    gap_percent = 30;
    ready_percent = 80;
    foreach (malformed[t]) begin
      send(malformed[t], malformed[t].config_word);
      wait_output_idle();
      check_status($sformatf("after %s", malformed[t].name), 0);
    end
    repeat ($urandom_range(1, 400)) @(posedge clk);
    reset_moment();
    pulse_reset(1'b1, 1'b0);
    repeat (60) @(posedge clk);
    check_status("after core reset", 0);
    send(malformed[0], malformed[0].config_word);
    wait_output_idle();
    check_status("after the repeated tile", 0);
  endtask

  task automatic test_extremes();
    cycle_limit = 60000;
    start_run();
    gap_percent = 10;
    ready_percent = 90;
    send(zero[0], zero[0].config_word);
    wait_output_idle();
    check_status("after the zero tile", 0);
    // tile length 0 acts as 1
    send(lengths[4], with_length(lengths[4].config_word, 0));
    wait_output_idle();
    check_status("after tile length 0", 0);
    send(lengths[4], lengths[4].config_word);
    send(lengths[4], lengths[4].config_word);
    send(zero[0], zero[0].config_word);
    wait_output_idle();
    check_status("after single-line tiles", 0);
    // largest covariance word just below and just above 2^15
    foreach (quiet[t]) send(quiet[t], quiet[t].config_word);
    wait_output_idle();
    check_status("after the quiet tiles", 0);
  endtask

  // An update while one tile iterates and the next has lines in: the next keeps the configuration of its first sample.
  task automatic test_sequencing();
    tile_run second;
    cycle_limit = 90000;
    start_run();
    ready_percent = 60;
    send(lengths[0], lengths[0].config_word);
    wait_input_idle();
    write_config(lengths[1].config_word);
    second = queue_tile(lengths[1]);
    ring_push_word({14'($urandom), short_tiles[0].config_word});
    ring_go();
    while (second.line_cycle.size() < 4) @(posedge clk);
    repeat (600) @(posedge clk);
    if (finished.size() != 0 || out_index != 0 || phase_tvalid || second.input_done_cycle >= 0)
      fail("sequencing: the update did not fall while the first tile was in progress and the second partly in");
    ring_push_update();
    ring_go();
    $display("[%t] update to %05h with %0d lines of %s in", $realtime, ring_config, second.line_cycle.size(), second.tile.name);
    void'(queue_tile(short_tiles[0]));
    void'(queue_tile(short_tiles[1]));
    wait_output_idle();
    check_status("after the update during a tile", 0);
    // two updates inside one open transfer
    ring_push_word({14'($urandom), lengths[4].config_word});
    ring_push_update();
    ring_push_update();
    ring_go();
    ring_wait(8);
    void'(queue_tile(lengths[4]));
    wait_output_idle();
    check_status("after two updates in one transfer", 0);
  endtask

  // Mid-traffic: the first tile's words held at the output while the second trickles in, then the reset at a random moment.
  task automatic traffic_reset(bit core, bit ring, int parity);
    tile_data first = next_short();
    tile_data second = next_short();
    tile_data after_reset = core && !ring ? next_short() : workload[parity % workload.size()];
    tile_run second_run;
    int released;
    // once, an update lands while only the core is in reset, and the tile after it must use the new configuration
    bit update_in_reset = core && !ring && parity == 0;
    ready_block = 1'b1;
    gap_percent = 0;
    send(first, first.config_word);
    set_update_parity(parity);
    wait_input_idle();
    gap_percent = 99;
    second_run = queue_tile(second);
    while (!phase_tvalid) @(posedge clk);
    released = $urandom_range(1, 40);
    ready_block = 1'b0;
    ready_percent = 50;
    while (out_index < released) @(posedge clk);
    ready_block = 1'b1;
    repeat ($urandom_range(0, 200)) @(posedge clk);
    if (update_in_reset) begin
      after_reset = lengths[4];
      ring_push_word({14'($urandom), after_reset.config_word});
      ring_go();
    end
    reset_moment();
    if (!(phase_tvalid && second_run.first_cycle >= 0 && second_run.input_done_cycle < 0))
      fail("reset scenario not reached: no phase word waiting or the next tile not partly accepted");
    $display("[%t] %s with %0d updates since the last reset, %0d words of %s taken, %0d samples of %s in",
             $realtime, reset_name(core, ring), ring_updates, out_index, first.name, send_index, second.name);
    if (update_in_reset) ring_push_update();
    pulse_reset(core, ring);
    ready_block = 1'b0;
    ready_percent = 100;
    gap_percent = 0;
    // upstream restarts framed, first sample on the first cycle
    if (core) void'(queue_tile(after_reset));
    if (ring) ring_first_access(DEFAULT_CONFIG, 1'b0);
    // the defaults reach the core while the second tile finishes with its own configuration
    if (!core) begin
      input_hold = 1'b1;
      ring_wait(12);
      void'(queue_tile(after_reset));
      input_hold = 1'b0;
    end
    wait_output_idle();
    check_status("after the reset and a tile", 0);
  endtask

  // Reset k clk cycles after an update edge, k over the transfer, rotating through three configurations.
  task automatic transfer_sweep(bit core, bit ring, int first, int last, int step);
    tile_data rotation[3];
    int current = 0;
    int index = 0;
    rotation[0] = short_tiles[0];
    rotation[1] = lengths[4];
    rotation[2] = zero[0];
    send(rotation[0], rotation[0].config_word);
    wait_output_idle();
    for (int k = first; k <= last; k += step) begin
      int next = (current + 1) % 3;
      int after = (current + 2) % 3;
      set_update_parity(index % 2);
      ring_push_word({14'($urandom), rotation[next].config_word});
      ring_go();
      ring_push_update();
      ring_go();
      // ring_go returns 1 ns after the update edge, which is before the next clk edge
      repeat (k + 1) @(negedge clk);
      #0.5;
      $display("[%t] sweep: reset %0d clk cycles after update %0d", $realtime, k, ring_updates);
      pulse_reset(core, ring);
      if (ring) begin
        ring_first_access(rotation[after].config_word, 1'b1);
        ring_wait(8);
        void'(queue_tile(rotation[after]));
        current = after;
      end else begin
        void'(queue_tile(rotation[next]));
        current = next;
      end
      wait_output_idle();
      check_status($sformatf("after sweep step %0d", k), 0);
      index++;
    end
  endtask

  task automatic test_resets(bit core, bit ring);
    int first = 0;
    int last = 31;
    int step = 1;
    void'($value$plusargs("sweep_first=%d", first));
    void'($value$plusargs("sweep_last=%d", last));
    void'($value$plusargs("sweep_step=%d", step));
    cycle_limit = 900000;
    short_next = seed;
    start_run();
    ready_percent = 100;
    // after an odd and an even number of updates, once for both resets together
    for (int parity = 1; parity >= (core && ring ? 1 : 0); parity--) traffic_reset(core, ring, parity);
    transfer_sweep(core, ring, first, last, step);
    if (core && !ring) test_mode_resets();
  endtask

  // TEST MODE RESETS
  // The tester runs both clocks at 20 MHz and holds them low around a core reset, which then reaches
  // every register only through its asynchronous clear. Round 0 starts from any handshake state, and
  // rounds 1 and 2 leave an odd and an even number of transfers before the reset.
  bit clocks_held = 1'b0;    // both clocks stop low while set

  task automatic test_mode_resets();
    int transfers = 0;
    for (int round = 0; round < 3; round++) begin
      tile_data tile = next_short();
      int updates;
      if (tile.config_word !== ring_config) transfers++;
      send(tile, tile.config_word);
      wait_output_idle();
      // at least one transfer after the tile, so the status copy held before the reset is not the reset value
      updates = (round == 2 ? 2 - transfers % 2 : 2 - (transfers + 1) % 2);
      repeat (updates) ring_extra_update();
      transfers += updates;
      $display("[%t] test-mode reset after %0d transfers since the last", $realtime, transfers);
      test_mode = 1'b1;
      clocks_held = 1'b1;
      while (clk || ring_clk) #1;
      clk_half_ns = RING_HALF_NS;
      #(RING_HALF_NS);
      rst_n = 1'b0;
      clear_core_state();
      #(RESET_NS);
      rst_n = 1'b1;
      #(RING_HALF_NS);
      clocks_held = 1'b0;
      ring_wait(14);
      check_reset_status($sformatf("test-mode reset %0d", round));
      test_mode = 1'b0;
      clk_half_ns = period_ns / 2.0;
      // the reset's own transfer and the update just made
      transfers = 2;
    end
    void'(queue_tile(next_short()));
    wait_output_idle();
    check_status("after the test-mode resets", 0);
  endtask

  // The first update after a core reset loads the status copy of the transfer that followed the reset.
  task automatic check_reset_status(string where);
    logic [31:0] word;
    int first = ring_issued;
    ring_push_word({14'($urandom), ring_config});
    ring_push_status_update();
    ring_push_word({14'($urandom), ring_config});
    ring_go();
    word = ring_word(first + 33);
    $display("[%t] first status after %s: config %05h short %b long %b busy %b tiles %0d", $realtime, where,
             word[17:0], word[18], word[19], word[20], word[31:26]);
    if (word[17:0] !== ring_config) fail($sformatf("status after %s: configuration %05h, expected %05h", where, word[17:0], ring_config));
    if (word[20:18] !== 3'b000) fail($sformatf("status after %s: short, long and busy %03b, expected 000", where, word[20:18]));
    if (word[31:26] !== 6'd0) fail($sformatf("status after %s: tiles %0d, expected 0", where, word[31:26]));
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 2.0 + 0.1 * (seed % 31);
    clk_half_ns = period_ns / 2.0;
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk 50 ns at +%0.1f ns", test_name, seed, period_ns, ring_phase_ns);
    fork
      forever begin
        #(clk_half_ns);
        if (clk || !clocks_held) clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_HALF_NS);
          if (ring_clk || !clocks_held) ring_clk = ~ring_clk;
        end
      end
    join_none
    load_cases();
    case (test_name)
      "workload": test_workload();
      "lengths": test_lengths();
      "long_tile": test_long_tile();
      "windows": test_windows();
      "malformed": test_malformed();
      "extremes": test_extremes();
      "sequencing": test_sequencing();
      "reset_core", "reset_ring", "reset_both": test_resets(test_name != "reset_ring", test_name != "reset_core");
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    if (expect_queue.size() != 0 || send_queue.size() != 0) fail("tiles left without their phase words");
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
