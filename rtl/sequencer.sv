// Tile state machine: accumulate, scale, iterate, DFT and phase output.
module sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // TILE QUEUE
  input  logic                queue_valid,
  input  logic [3:0]          queue_iterations,
  input  logic [5:0]          queue_window_m1,
  output logic                queue_pop,

  // SHIFT UNIT
  output logic                sweep_start,
  output logic [1:0]          sweep_kind,
  output logic                sweep_constant,
  output logic                sweep_buffer,
  output logic [5:0]          sweep_window_m1,
  input  logic                sweep_done,
  input  logic                scratch_buffer_done,

  // COLUMN SWEEP COMMAND
  output logic                cmd_valid,
  output logic [1:0]          cmd_mode,
  output logic [3:0]          cmd_group,
  output logic [5:0]          cmd_lag,
  output logic                cmd_first,
  output logic                cmd_readout,

  // LANE RESULTS
  input  logic [LANES*32-1:0] lane_result_re,
  input  logic [LANES*32-1:0] lane_result_im,
  input  logic                result_valid,

  // NORMALIZE
  output logic                scale,
  output logic                pass_clear,
  output logic                fold_valid,
  output logic [31:0]         fold_word,
  output logic                pass_finish,
  output logic [31:0]         pass_word,
  input  logic [15:0]         vector_part,
  output logic                norm_commit,
  output logic                norm_zero,

  // SCRATCH
  output logic                scratch_write,
  output logic                scratch_write_buffer,
  output logic [7:0]          scratch_write_address,
  output logic [31:0]         scratch_write_data,
  output logic                scratch_read,
  output logic                scratch_read_buffer,
  output logic [7:0]          scratch_read_address,
  output logic                drain_read,
  output logic                drain_read_buffer,
  output logic [7:0]          drain_read_address,
  input  logic [31:0]         read_data0,
  input  logic [31:0]         read_data1,

  // CORDIC INPUT
  output logic                cordic_valid,
  input  logic                cordic_ready,
  output logic [23:0]         cordic_re,
  output logic [23:0]         cordic_im
);

  localparam logic [1:0] SWEEP_LINES = 2'd0;
  localparam logic [1:0] SWEEP_ROW = 2'd1;
  localparam logic [1:0] SWEEP_DFT = 2'd2;

  localparam logic [1:0] MODE_COLUMN = 2'd2;

  // Scratch map: v[n] at n, y[n] and X[n] at 64 + 2n (real) and 65 + 2n
  localparam logic [7:0] RESULT_BASE = 8'd64;

  // Waits after a sweep's last command, one cycle above the lane and
  // scratch latencies: the last covariance fold, the last pass fold, the
  // last vector write ahead of the next sweep's first read, and the DFT's
  // last result strobe ahead of the next tile's first command
  localparam logic [4:0] ACCUMULATE_DRAIN = 5'd9;
  localparam logic [4:0] COLUMN_DRAIN = 5'd15;
  localparam logic [4:0] NORMALIZE_DRAIN = 5'd3;
  localparam logic [4:0] DFT_DRAIN = 5'd11;

  typedef enum logic [3:0] {
    IDLE,
    ACCUMULATE,
    ACCUMULATE_WAIT,
    SCALE,
    ROW,
    COLUMN,
    COLUMN_WAIT,
    NORMALIZE,
    NORMALIZE_WAIT,
    DFT,
    DFT_WAIT,
    HANDOFF
  } state_t;

  // TILE SNAPSHOT
  logic       snapshot_clock;
  logic [3:0] iterations;
  logic [5:0] window_m1;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    iterations <= queue_iterations;
    window_m1 <= queue_window_m1;
  end

  // TILE STATE
  state_t     state;
  logic [4:0] wait_count;
  logic [3:0] pass_count;
  logic       scratch;        // buffer holding the tile's scratch
  logic       column_done;
  logic       normalize_done;
  logic       drain_busy;
  logic       drain_start;

  assign queue_pop = (state == IDLE) & queue_valid;
  assign sweep_window_m1 = window_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      pass_count <= 4'd0;
      scratch <= 1'b0;
      sweep_start <= 1'b0;
      sweep_kind <= SWEEP_LINES;
      sweep_constant <= 1'b0;
      scale <= 1'b0;
      pass_clear <= 1'b0;
      pass_finish <= 1'b0;
      norm_commit <= 1'b0;
      norm_zero <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      scale <= 1'b0;
      pass_clear <= 1'b0;
      pass_finish <= 1'b0;
      norm_commit <= 1'b0;
      if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end

      case (state)
        IDLE: begin
          if (queue_valid) begin
            state <= ACCUMULATE;
            sweep_start <= 1'b1;
            sweep_kind <= SWEEP_LINES;
          end
        end

        ACCUMULATE: begin
          if (sweep_done) begin
            state <= ACCUMULATE_WAIT;
            scratch <= scratch_buffer_done;
            wait_count <= ACCUMULATE_DRAIN;
          end
        end

        ACCUMULATE_WAIT: begin
          if (wait_count == 5'd0) begin
            state <= SCALE;
            scale <= 1'b1;
          end
        end

        SCALE: begin
          pass_count <= 4'd0;
          sweep_start <= 1'b1;
          sweep_constant <= 1'b1;
          if (iterations == 4'd0) begin
            state <= DFT;
            sweep_kind <= SWEEP_DFT;
            norm_commit <= 1'b1;
            norm_zero <= 1'b1;
          end else begin
            state <= ROW;
            sweep_kind <= SWEEP_ROW;
          end
        end

        ROW: begin
          if (sweep_done) begin
            state <= COLUMN;
            pass_clear <= 1'b1;
          end
        end

        COLUMN: begin
          if (column_done) begin
            state <= COLUMN_WAIT;
            wait_count <= COLUMN_DRAIN;
          end
        end

        COLUMN_WAIT: begin
          if (wait_count == 5'd0) begin
            state <= NORMALIZE;
            pass_finish <= 1'b1;
          end
        end

        NORMALIZE: begin
          if (normalize_done) begin
            state <= NORMALIZE_WAIT;
            wait_count <= NORMALIZE_DRAIN;
            pass_count <= pass_count + 4'd1;
          end
        end

        NORMALIZE_WAIT: begin
          if (wait_count == 5'd0) begin
            sweep_start <= 1'b1;
            sweep_constant <= 1'b0;
            if (pass_count == iterations) begin
              state <= DFT;
              sweep_kind <= SWEEP_DFT;
              norm_commit <= 1'b1;
              norm_zero <= 1'b0;
            end else begin
              state <= ROW;
              sweep_kind <= SWEEP_ROW;
            end
          end
        end

        DFT: begin
          if (sweep_done) begin
            state <= DFT_WAIT;
            wait_count <= DFT_DRAIN;
          end
        end

        DFT_WAIT: begin
          if (wait_count == 5'd0) begin
            state <= HANDOFF;
          end
        end

        HANDOFF: begin
          if (!drain_busy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sweep_buffer = scratch;
  assign drain_start = (state == HANDOFF) & ~drain_busy;

  // COLUMN SWEEP
  // Slots 0 to 27 walk u = 1 to 7 in pairs, each accumulator's first term
  // two slots after the previous one, so that results leave every other
  // cycle. Slots 28 to 31 hold the mixed u = 0 and u = 8 step, whose last
  // slot is the d = 32 entry and exists only for q >= 8.
  logic       column_active;
  logic       column_flush;
  logic [3:0] column_group;
  logic [4:0] column_slot;
  logic [2:0] column_distance;
  logic [1:0] column_field;
  logic       column_first;
  logic       column_group_end;

  always_comb begin
    if (column_slot[4:3] != 2'd3) begin
      column_distance = {column_slot[4:3], 1'b0} + 3'd1 + 3'(column_slot[0]);
      column_field = column_slot[2:1];
    end else begin
      column_distance = column_slot[2] ? 3'd0 : 3'd7;
      column_field = column_slot[1:0];
    end
  end

  assign column_first = (column_slot[4:3] == 2'd0) & ~column_slot[0];
  assign column_group_end = (column_slot == 5'd31) | (column_slot == 5'd30 && !column_group[3]);
  assign column_done = column_flush & (column_slot == 5'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_flush <= 1'b0;
      column_group <= 4'd0;
      column_slot <= 5'd0;
    end else begin
      if (state == ROW && sweep_done) begin
        column_active <= 1'b1;
        column_flush <= 1'b0;
        column_group <= 4'd0;
        column_slot <= 5'd0;
      end else if (column_active) begin
        if (column_done) begin
          column_active <= 1'b0;
        end else if (column_flush || !column_group_end) begin
          column_slot <= column_slot + 5'd1;
        end else begin
          column_slot <= 5'd0;
          column_group <= column_group + 4'd1;
          column_flush <= (column_group == 4'd15);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_mode <= 2'd0;
      cmd_group <= 4'd0;
      cmd_lag <= 6'd0;
      cmd_first <= 1'b0;
      cmd_readout <= 1'b0;
    end else begin
      cmd_valid <= column_active & ~column_flush;
      cmd_mode <= column_active ? MODE_COLUMN : 2'd0;
      cmd_group <= column_active ? column_group : 4'd0;
      cmd_lag <= column_active ? {1'b0, column_distance, column_field} : 6'd0;
      cmd_first <= column_active & column_first;
      cmd_readout <= column_active & column_first & (column_flush | column_group != 4'd0);
    end
  end

  // LANE RESULTS
  // A pass gives 16 row results then 64 column results; a DFT gives 16.
  // Each result is registered where it arrives, so that no logic follows
  // the long wires from the lanes. It is taken on its strobe and held
  // until the next, which is at least two cycles later.
  logic                arrival_clock;
  logic [LANES*32-1:0] arrival_re;
  logic [LANES*32-1:0] arrival_im;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_re <= lane_result_re;
    arrival_im <= lane_result_im;
  end

  logic       dft_results;
  logic [6:0] result_index;
  logic       row_event;
  logic       column_event;
  logic [3:0] row_group;
  logic [2:0] row_word;
  logic       row_writing;
  logic [1:0] result_lane;

  assign row_event = result_valid & (dft_results | result_index < 7'd16);
  assign column_event = result_valid & ~dft_results & (result_index >= 7'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dft_results <= 1'b0;
      result_index <= 7'd0;
      row_writing <= 1'b0;
      row_group <= 4'd0;
      row_word <= 3'd0;
    end else begin
      if (sweep_start) begin
        dft_results <= (sweep_kind == SWEEP_DFT);
        result_index <= 7'd0;
      end else if (result_valid) begin
        result_index <= result_index + 7'd1;
      end

      if (row_event) begin
        row_writing <= 1'b1;
        row_group <= result_index[3:0];
        row_word <= 3'd0;
      end else if (row_writing) begin
        row_word <= row_word + 3'd1;
        if (row_word == 3'd7) begin
          row_writing <= 1'b0;
        end
      end
    end
  end

  assign result_lane = row_word[2:1];

  // Column results: read y at P + 1 and P + 2, add the lane sums at P + 3
  // and P + 4, write at P + 4 and P + 5. The arrivals hold each result for
  // two cycles, so the imaginary sum is kept one cycle longer.
  logic [3:0]  column_stage;
  logic [5:0]  column_output [4];
  logic [31:0] lane_sum_re;
  logic [31:0] lane_sum_im;
  logic [31:0] held_sum_re;
  logic [31:0] held_sum_im;
  logic [31:0] delayed_sum_im;

  always_comb begin
    lane_sum_re = 32'd0;
    lane_sum_im = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_re = lane_sum_re + arrival_re[32*lane +: 32];
      lane_sum_im = lane_sum_im + arrival_im[32*lane +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_stage <= 4'd0;
    end else begin
      column_stage <= {column_stage[2:0], column_event};
    end
  end

  always_ff @(posedge clk) begin
    column_output[0] <= 6'(result_index - 7'd16);
    for (int stage = 1; stage < 4; stage++) begin
      column_output[stage] <= column_output[stage - 1];
    end
    if (column_stage[0]) begin
      held_sum_re <= lane_sum_re;
      held_sum_im <= lane_sum_im;
    end
    delayed_sum_im <= held_sum_im;
  end

  // NORMALIZE PASS
  // Reads y[n] real and imaginary on consecutive cycles and writes the
  // packed 16-bit v[n] two cycles after the imaginary read returns.
  logic       normalize_active;
  logic [6:0] normalize_index;
  logic [2:0] normalize_stage;
  logic [6:0] normalize_word [3];
  logic [15:0] vector_re;

  assign normalize_done = normalize_active & (normalize_index == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_active <= 1'b0;
      normalize_index <= 7'd0;
      normalize_stage <= 3'd0;
    end else begin
      if (pass_finish) begin
        normalize_active <= 1'b1;
        normalize_index <= 7'd0;
      end else if (normalize_active) begin
        normalize_index <= normalize_index + 7'd1;
        if (normalize_index == 7'd127) begin
          normalize_active <= 1'b0;
        end
      end
      normalize_stage <= {normalize_stage[1:0], normalize_active};
    end
  end

  always_ff @(posedge clk) begin
    normalize_word[0] <= normalize_index;
    normalize_word[1] <= normalize_word[0];
    normalize_word[2] <= normalize_word[1];
  end

  // SCRATCH PORTS
  logic [31:0] scratch_data;

  assign scratch_data = scratch ? read_data1 : read_data0;
  assign pass_word = scratch_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_read <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_read <= column_event | column_stage[0] | normalize_active;
      scratch_write <= row_writing | column_stage[2] | column_stage[3] | (normalize_stage[2] & normalize_word[2][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (column_event) begin
      scratch_read_address <= RESULT_BASE + {1'b0, 6'(result_index - 7'd16), 1'b0};
    end else if (column_stage[0]) begin
      scratch_read_address <= RESULT_BASE + {1'b0, column_output[0], 1'b1};
    end else begin
      scratch_read_address <= RESULT_BASE + {1'b0, normalize_index};
    end

    if (normalize_stage[2] && !normalize_word[2][0]) begin
      vector_re <= vector_part;
    end

    if (row_writing) begin
      scratch_write_address <= RESULT_BASE + {1'b0, row_group, row_word};
      scratch_write_data <= row_word[0] ? arrival_im[32*result_lane +: 32] : arrival_re[32*result_lane +: 32];
    end else if (column_stage[2]) begin
      scratch_write_address <= RESULT_BASE + {1'b0, column_output[2], 1'b0};
      scratch_write_data <= scratch_data + held_sum_re;
    end else if (column_stage[3]) begin
      scratch_write_address <= RESULT_BASE + {1'b0, column_output[3], 1'b1};
      scratch_write_data <= scratch_data + delayed_sum_im;
    end else begin
      scratch_write_address <= {2'b00, normalize_word[2][6:1]};
      scratch_write_data <= {vector_part, vector_re};
    end
  end

  assign scratch_write_buffer = scratch;
  assign scratch_read_buffer = scratch;

  // Final y words feed the pass norm as they are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= column_stage[2] | column_stage[3];
    end
  end

  assign fold_word = scratch_write_data;

  // DRAIN TO THE CORDIC
  // Each output X[k] is read as two words and offered whole.
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_REAL,
    DRAIN_IMAG,
    DRAIN_OFFER
  } drain_state_t;

  drain_state_t drain_state;
  logic         drain_buffer;
  logic [5:0]   drain_output;
  logic [2:0]   drain_real_stage;
  logic [2:0]   drain_imag_stage;
  logic [23:0]  drain_data;

  assign drain_busy = (drain_state != DRAIN_IDLE);
  assign drain_data = drain_buffer ? read_data1[23:0] : read_data0[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_buffer <= 1'b0;
      drain_output <= 6'd0;
      drain_read <= 1'b0;
      drain_real_stage <= 3'd0;
      drain_imag_stage <= 3'd0;
      cordic_valid <= 1'b0;
    end else begin
      drain_read <= (drain_state == DRAIN_REAL) | (drain_state == DRAIN_IMAG);
      drain_real_stage <= {drain_real_stage[1:0], drain_state == DRAIN_REAL};
      drain_imag_stage <= {drain_imag_stage[1:0], drain_state == DRAIN_IMAG};
      if (drain_imag_stage[2]) begin
        cordic_valid <= 1'b1;
      end else if (cordic_ready) begin
        cordic_valid <= 1'b0;
      end

      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_REAL;
            drain_buffer <= scratch;
            drain_output <= 6'd0;
          end
        end

        DRAIN_REAL: begin
          drain_state <= DRAIN_IMAG;
        end

        DRAIN_IMAG: begin
          drain_state <= DRAIN_OFFER;
        end

        DRAIN_OFFER: begin
          if (cordic_valid && cordic_ready) begin
            drain_output <= drain_output + 6'd1;
            if (drain_output == 6'd63) begin
              drain_state <= DRAIN_IDLE;
            end else begin
              drain_state <= DRAIN_REAL;
            end
          end
        end

        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    drain_read_buffer <= drain_buffer;
    drain_read_address <= RESULT_BASE + {1'b0, drain_output, drain_state == DRAIN_IMAG};
    if (drain_real_stage[2]) begin
      cordic_re <= drain_data;
    end
    if (drain_imag_stage[2]) begin
      cordic_im <= drain_data;
    end
  end

endmodule
