// Eigenvector phase-gradient autofocus estimator.
module autofocus #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] img_tdata,
  input  logic        img_tvalid,
  input  logic        img_tlast,
  output logic        img_tready,

  output logic [15:0] phase_tdata,
  output logic        phase_tvalid,
  output logic        phase_tlast,
  input  logic        phase_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_dout,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched after synthesis, which connects scan_in and
  // rewires scan_out
  assign scan_out = 8'd0;

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // CONFIGURATION RING
  logic [17:0] config_core;
  logic        config_valid;
  logic        config_load;
  logic [13:0] status_core;
  logic [5:0]  tiles;
  logic [4:0]  norm;
  logic        busy;
  logic        short_line;
  logic        long_line;

  assign status_core = {tiles, norm, busy, long_line, short_line};

  config_ring u_config_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_dout    (ring_dout),
    .config_core  (config_core),
    .config_valid (config_valid),
    .config_load  (config_load),
    .status_core  (status_core)
  );

  // INGEST
  logic        line_write;
  logic        line_buffer_select;
  logic [7:0]  line_address;
  logic [23:0] line_data;
  logic [7:0]  slot_full;
  logic [7:0]  slot_last;
  logic [47:0] slot_peak;
  logic        release_valid;
  logic [2:0]  release_slot;
  logic        queue_valid;
  logic [3:0]  queue_iterations;
  logic [5:0]  queue_window_m1;
  logic        queue_pop;
  logic        tile_sent;

  ingest u_ingest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .img_tdata          (img_tdata),
    .img_tvalid         (img_tvalid),
    .img_tlast          (img_tlast),
    .img_tready         (img_tready),
    .config_core        (config_core),
    .config_valid       (config_valid),
    .config_load        (config_load),
    .line_write         (line_write),
    .line_buffer_select (line_buffer_select),
    .line_address       (line_address),
    .line_data          (line_data),
    .slot_full          (slot_full),
    .slot_last          (slot_last),
    .slot_peak          (slot_peak),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .queue_valid        (queue_valid),
    .queue_iterations   (queue_iterations),
    .queue_window_m1    (queue_window_m1),
    .queue_pop          (queue_pop),
    .tile_sent          (tile_sent),
    .tiles              (tiles),
    .busy               (busy),
    .short_line         (short_line),
    .long_line          (long_line)
  );

  // LINE BUFFERS
  logic        shift_read;
  logic        shift_read_buffer;
  logic [7:0]  shift_read_address;
  logic        scratch_write;
  logic        scratch_write_buffer;
  logic [7:0]  scratch_write_address;
  logic [31:0] scratch_write_data;
  logic        scratch_read;
  logic        scratch_read_buffer;
  logic [7:0]  scratch_read_address;
  logic        drain_read;
  logic        drain_read_buffer;
  logic [7:0]  drain_read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  line_buffer u_line_buffer (
    .clk                   (clk),
    .line_write            (line_write),
    .line_buffer_select    (line_buffer_select),
    .line_address          (line_address),
    .line_data             (line_data),
    .scratch_write         (scratch_write),
    .scratch_write_buffer  (scratch_write_buffer),
    .scratch_write_address (scratch_write_address),
    .scratch_write_data    (scratch_write_data),
    .shift_read            (shift_read),
    .shift_read_buffer     (shift_read_buffer),
    .shift_read_address    (shift_read_address),
    .scratch_read          (scratch_read),
    .scratch_read_buffer   (scratch_read_buffer),
    .scratch_read_address  (scratch_read_address),
    .drain_read            (drain_read),
    .drain_read_buffer     (drain_read_buffer),
    .drain_read_address    (drain_read_address),
    .read_data0            (read_data0),
    .read_data1            (read_data1)
  );

  // SHIFT UNIT
  logic                 sweep_start;
  logic [1:0]           sweep_kind;
  logic                 sweep_constant;
  logic                 sweep_buffer;
  logic [5:0]           sweep_window_m1;
  logic                 sweep_done;
  logic                 scratch_buffer_done;
  logic                 shift_cmd_valid;
  logic [1:0]           shift_cmd_mode;
  logic [3:0]           shift_cmd_group;
  logic [5:0]           shift_cmd_lag;
  logic                 shift_cmd_first;
  logic                 shift_cmd_last;
  logic                 shift_cmd_readout;
  logic                 cmd_shift;
  logic                 cmd_window;
  logic                 cmd_head;
  logic [31:0]          chain_data;
  logic [23:0]          head_data;
  logic [LANES*6-1:0]   twiddle_index;
  logic [LANES*32-1:0]  twiddle;

  shift_unit #(
    .LANES (LANES)
  ) u_shift (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (sweep_start),
    .kind            (sweep_kind),
    .constant_vector (sweep_constant),
    .vector_buffer   (sweep_buffer),
    .window_m1       (sweep_window_m1),
    .done            (sweep_done),
    .scratch_buffer  (scratch_buffer_done),
    .slot_full       (slot_full),
    .slot_last       (slot_last),
    .slot_peak       (slot_peak),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .read_enable     (shift_read),
    .read_buffer     (shift_read_buffer),
    .read_address    (shift_read_address),
    .read_data0      (read_data0),
    .read_data1      (read_data1),
    .cmd_valid       (shift_cmd_valid),
    .cmd_mode        (shift_cmd_mode),
    .cmd_group       (shift_cmd_group),
    .cmd_lag         (shift_cmd_lag),
    .cmd_first       (shift_cmd_first),
    .cmd_last        (shift_cmd_last),
    .cmd_readout     (shift_cmd_readout),
    .cmd_shift       (cmd_shift),
    .cmd_window      (cmd_window),
    .cmd_head        (cmd_head),
    .chain_data      (chain_data),
    .head_data       (head_data),
    .twiddle_index   (twiddle_index)
  );

  twiddle_rom #(
    .LANES (LANES)
  ) u_twiddle (
    .clk     (clk),
    .index   (twiddle_index),
    .twiddle (twiddle)
  );

  // LANES
  // The shift unit and the sequencer drive zeros while idle, and their
  // sweeps never overlap, so their commands are merged by OR.
  logic                sequencer_cmd_valid;
  logic [1:0]          sequencer_cmd_mode;
  logic [3:0]          sequencer_cmd_group;
  logic [5:0]          sequencer_cmd_lag;
  logic                sequencer_cmd_first;
  logic                sequencer_cmd_readout;
  logic                cmd_valid;
  logic [1:0]          cmd_mode;
  logic [3:0]          cmd_group;
  logic [5:0]          cmd_lag;
  logic                cmd_first;
  logic                cmd_readout;
  logic [4:0]          exponent;
  logic [31:0]         lane_chain [LANES+1];
  logic [23:0]         lane_head [LANES+1];
  logic [LANES*32-1:0] lane_result_re;
  logic [LANES*32-1:0] lane_result_im;
  // Every lane raises its result strobe in the same cycle, so lane 0's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_result_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*32-1:0] lane_folded;

  assign cmd_valid = shift_cmd_valid | sequencer_cmd_valid;
  assign cmd_mode = shift_cmd_mode | sequencer_cmd_mode;
  assign cmd_group = shift_cmd_group | sequencer_cmd_group;
  assign cmd_lag = shift_cmd_lag | sequencer_cmd_lag;
  assign cmd_first = shift_cmd_first | sequencer_cmd_first;
  assign cmd_readout = shift_cmd_readout | sequencer_cmd_readout;

  // Samples enter at the highest lane and move one lane down each step
  assign lane_chain[LANES] = chain_data;
  assign lane_head[LANES] = head_data;

  for (genvar k = 0; k < LANES; k++) begin : lane
    mac_lane #(
      .LANE (k)
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .cmd_valid    (cmd_valid),
      .cmd_mode     (cmd_mode),
      .cmd_group    (cmd_group),
      .cmd_lag      (cmd_lag),
      .cmd_first    (cmd_first),
      .cmd_last     (shift_cmd_last),
      .cmd_readout  (cmd_readout),
      .cmd_shift    (cmd_shift),
      .cmd_window   (cmd_window),
      .cmd_head     (cmd_head),
      .exponent     (exponent),
      .chain_in     (lane_chain[k+1]),
      .chain_out    (lane_chain[k]),
      .head_in      (lane_head[k+1]),
      .head_out     (lane_head[k]),
      .twiddle      (twiddle[32*k +: 32]),
      .result_re    (lane_result_re[32*k +: 32]),
      .result_im    (lane_result_im[32*k +: 32]),
      .result_valid (lane_result_valid[k]),
      .folded       (lane_folded[32*k +: 32])
    );
  end

  // SEQUENCER AND NORMALIZE
  logic        scale;
  logic        pass_clear;
  logic        fold_valid;
  logic [31:0] fold_word;
  logic        pass_finish;
  logic [31:0] pass_word;
  logic [15:0] vector_part;
  logic        norm_commit;
  logic        norm_zero;
  logic        cordic_valid;
  logic        cordic_ready;
  logic [23:0] cordic_re;
  logic [23:0] cordic_im;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .queue_valid           (queue_valid),
    .queue_iterations      (queue_iterations),
    .queue_window_m1       (queue_window_m1),
    .queue_pop             (queue_pop),
    .sweep_start           (sweep_start),
    .sweep_kind            (sweep_kind),
    .sweep_constant        (sweep_constant),
    .sweep_buffer          (sweep_buffer),
    .sweep_window_m1       (sweep_window_m1),
    .sweep_done            (sweep_done),
    .scratch_buffer_done   (scratch_buffer_done),
    .cmd_valid             (sequencer_cmd_valid),
    .cmd_mode              (sequencer_cmd_mode),
    .cmd_group             (sequencer_cmd_group),
    .cmd_lag               (sequencer_cmd_lag),
    .cmd_first             (sequencer_cmd_first),
    .cmd_readout           (sequencer_cmd_readout),
    .lane_result_re        (lane_result_re),
    .lane_result_im        (lane_result_im),
    .result_valid          (lane_result_valid[0]),
    .scale                 (scale),
    .pass_clear            (pass_clear),
    .fold_valid            (fold_valid),
    .fold_word             (fold_word),
    .pass_finish           (pass_finish),
    .pass_word             (pass_word),
    .vector_part           (vector_part),
    .norm_commit           (norm_commit),
    .norm_zero             (norm_zero),
    .scratch_write         (scratch_write),
    .scratch_write_buffer  (scratch_write_buffer),
    .scratch_write_address (scratch_write_address),
    .scratch_write_data    (scratch_write_data),
    .scratch_read          (scratch_read),
    .scratch_read_buffer   (scratch_read_buffer),
    .scratch_read_address  (scratch_read_address),
    .drain_read            (drain_read),
    .drain_read_buffer     (drain_read_buffer),
    .drain_read_address    (drain_read_address),
    .read_data0            (read_data0),
    .read_data1            (read_data1),
    .cordic_valid          (cordic_valid),
    .cordic_ready          (cordic_ready),
    .cordic_re             (cordic_re),
    .cordic_im             (cordic_im)
  );

  normalize #(
    .LANES (LANES)
  ) u_normalize (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_folded (lane_folded),
    .scale       (scale),
    .exponent    (exponent),
    .pass_clear  (pass_clear),
    .fold_valid  (fold_valid),
    .fold_word   (fold_word),
    .pass_finish (pass_finish),
    .pass_word   (pass_word),
    .vector_part (vector_part),
    .norm_commit (norm_commit),
    .norm_zero   (norm_zero),
    .norm        (norm)
  );

  // PHASE OUTPUT
  logic        angle_valid;
  logic        angle_ready;
  logic [15:0] angle;

  cordic u_cordic (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (cordic_valid),
    .in_ready  (cordic_ready),
    .in_re     (cordic_re),
    .in_im     (cordic_im),
    .out_valid (angle_valid),
    .out_ready (angle_ready),
    .out_angle (angle)
  );

  phase_out u_phase_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (angle_valid),
    .in_ready     (angle_ready),
    .in_angle     (angle),
    .phase_tdata  (phase_tdata),
    .phase_tvalid (phase_tvalid),
    .phase_tlast  (phase_tlast),
    .phase_tready (phase_tready),
    .tile_sent    (tile_sent)
  );

endmodule
