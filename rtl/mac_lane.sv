// Complex multiply-accumulate lane with its own covariance bank.
module mac_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STEP COMMAND
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_mode,
  input  logic [3:0]  cmd_group,
  input  logic [5:0]  cmd_lag,
  input  logic        cmd_first,
  input  logic        cmd_last,
  input  logic        cmd_readout,
  input  logic        cmd_shift,
  input  logic        cmd_window,
  input  logic        cmd_head,
  input  logic [4:0]  exponent,

  // SAMPLE CHAIN
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out,
  input  logic [23:0] head_in,
  output logic [23:0] head_out,
  input  logic [31:0] twiddle,

  // RESULTS
  output logic [31:0] result_re,
  output logic [31:0] result_im,
  output logic        result_valid,
  output logic [31:0] folded
);

  localparam logic [1:0] MODE_ACCUMULATE = 2'd0;
  localparam logic [1:0] MODE_ROW = 2'd1;
  localparam logic [1:0] MODE_COLUMN = 2'd2;
  localparam logic [1:0] MODE_DFT = 2'd3;

  localparam logic [1:0] LANE_INDEX = 2'(LANE);

  // Pipeline stages after the command register; stage 0 presents the
  // sweep read address
  localparam int C2 = 1;  // chain update at its end
  localparam int T = 2;   // operands in the taps and read data
  localparam int R = 3;   // Booth arrays, and the accumulation read
  localparam int M2 = 4;  // complex combine in carry-save form
  localparam int M3 = 5;  // carry-propagate add and product shift
  localparam int A = 6;   // accumulate
  localparam int STAGES = 7;

  // Entry (m, d >= 1) sits at row_start(m) + d, which is 32m + d - 1 for
  // m < 8 and 256 + 31(m - 8) + d - 1 after that
  function automatic logic [8:0] row_start(input logic [3:0] group);
    case (group)
      4'd0: row_start = 9'd511;
      4'd1: row_start = 9'd31;
      4'd2: row_start = 9'd63;
      4'd3: row_start = 9'd95;
      4'd4: row_start = 9'd127;
      4'd5: row_start = 9'd159;
      4'd6: row_start = 9'd191;
      4'd7: row_start = 9'd223;
      4'd8: row_start = 9'd255;
      4'd9: row_start = 9'd286;
      4'd10: row_start = 9'd317;
      4'd11: row_start = 9'd348;
      4'd12: row_start = 9'd379;
      4'd13: row_start = 9'd410;
      4'd14: row_start = 9'd441;
      default: row_start = 9'd472;
    endcase
  endfunction

  function automatic logic [8:0] entry_address(input logic [3:0] group, input logic [5:0] lag);
    if (lag == 6'd0) begin
      entry_address = 9'd504 + 9'(group[3:1]);
    end else begin
      entry_address = row_start(group) + 9'(lag);
    end
  endfunction

  function automatic logic [15:0] scale_word(input logic [31:0] word, input logic [4:0] amount);
    scale_word = 16'(signed'(word) >>> amount);
  endfunction

  function automatic logic [31:0] sign_fold(input logic [31:0] word);
    sign_fold = word ^ {32{word[31]}};
  endfunction

  // COMMAND REGISTER
  logic       command_valid;
  logic [1:0] command_mode;
  logic [3:0] command_group;
  logic [5:0] command_lag;
  logic       command_first;
  logic       command_last;
  logic       command_readout;
  logic       command_shift;
  logic       command_window;
  logic       command_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_readout <= 1'b0;
      command_shift <= 1'b0;
      command_window <= 1'b0;
      command_head <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_readout <= cmd_readout;
      command_shift <= cmd_shift;
      command_window <= cmd_window;
      command_head <= cmd_head;
    end
  end

  always_ff @(posedge clk) begin
    command_mode <= cmd_mode;
    command_group <= cmd_group;
    command_lag <= cmd_lag;
    command_first <= cmd_first;
    command_last <= cmd_last;
  end

  // STEP DECODE
  // A column step names the output group q, the row distance u = q - m and
  // a slot. For u = 1 to 7 the slot is the output j - 4q, at lag
  // d = 4u - k + slot. u = 0 marks the step that mixes the lane's u = 0
  // and u = 8 entries: slot p takes output (k + 1 + p) mod 4, at d = p + 1
  // while k + p < 3 and at d = 29 + p after that, so its last slot is always
  // the d = 32 entry, which exists only for q >= 8.
  logic [3:0] step_group;
  logic [5:0] step_lag;
  logic [1:0] step_select;
  logic       step_wrapped;
  logic [2:0] column_distance;
  logic [1:0] column_slot;

  assign column_distance = command_lag[4:2];
  assign column_slot = command_lag[1:0];

  always_comb begin
    step_group = command_group;
    step_lag = command_lag;
    step_select = 2'd0;
    if (command_mode == MODE_COLUMN) begin
      if (column_distance != 3'd0) begin
        step_group = command_group - 4'(column_distance);
        step_lag = {1'b0, column_distance, 2'd0} - 6'(LANE_INDEX) + 6'(column_slot);
        step_select = column_slot;
      end else begin
        step_select = LANE_INDEX + 2'd1 + column_slot;
        if (3'(column_slot) + 3'(LANE_INDEX) < 3'd3) begin
          step_group = command_group;
          step_lag = 6'(column_slot) + 6'd1;
        end else begin
          step_group = command_group ^ 4'd8;
          step_lag = 6'd29 + 6'(column_slot);
        end
      end
    end
  end

  // The entry wraps when i + d reaches 64
  assign step_wrapped = ({1'b0, step_group, LANE_INDEX} + 7'(step_lag)) >= 7'd64;

  // STEP PIPELINE
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_readout;
  logic [STAGES-1:0] stage_wrapped;
  logic [STAGES-1:0] stage_diagonal;
  logic [1:0]        stage_mode [STAGES];
  logic [3:0]        stage_group [STAGES];
  logic [5:0]        stage_lag [STAGES];
  logic [1:0]        stage_select [STAGES];
  logic [1:0]        stage_shift;   // C1 and C2 only
  logic [1:0]        stage_window;
  logic [1:0]        stage_head;
  logic              chain_shift;
  logic              chain_window;
  logic              chain_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_readout <= '0;
      stage_shift <= 2'd0;
      stage_window <= 2'd0;
      stage_head <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], command_valid};
      stage_readout <= {stage_readout[STAGES-2:0], command_readout};
      stage_shift <= {stage_shift[0], command_shift};
      stage_window <= {stage_window[0], command_window};
      stage_head <= {stage_head[0], command_head};
    end
  end

  assign chain_shift = stage_shift[C2];
  assign chain_window = stage_window[C2];
  assign chain_head = stage_head[C2];

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:0], command_first};
    stage_last <= {stage_last[STAGES-2:0], command_last};
    stage_wrapped <= {stage_wrapped[STAGES-2:0], step_wrapped};
    stage_diagonal <= {stage_diagonal[STAGES-2:0], step_lag == 6'd0};
    stage_mode[0] <= command_mode;
    stage_group[0] <= step_group;
    stage_lag[0] <= step_lag;
    stage_select[0] <= step_select;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_mode[stage] <= stage_mode[stage - 1];
      stage_group[stage] <= stage_group[stage - 1];
      stage_lag[stage] <= stage_lag[stage - 1];
      stage_select[stage] <= stage_select[stage - 1];
    end
  end

  // BANK READ
  // Sweeps read two cycles ahead of the taps. Accumulation reads three
  // cycles ahead of the add, so that the old word meets the product there.
  logic       sweep_read;
  logic       accumulate_read;
  logic       read_real;
  logic       read_imag;
  logic [8:0] read_address;
  logic [31:0] real_read_data;
  logic [31:0] imag_read_data;

  assign sweep_read = command_valid & (command_mode == MODE_ROW || command_mode == MODE_COLUMN);
  assign accumulate_read = stage_valid[R] & (stage_mode[R] == MODE_ACCUMULATE) & ~stage_first[R];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_real <= 1'b0;
      read_imag <= 1'b0;
    end else if (sweep_read) begin
      read_real <= (step_lag != 6'd0) | ~step_group[0];
      read_imag <= (step_lag != 6'd0) | step_group[0];
    end else begin
      read_real <= accumulate_read & (~stage_diagonal[R] | ~stage_group[R][0]);
      read_imag <= accumulate_read & (~stage_diagonal[R] | stage_group[R][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      read_address <= entry_address(step_group, step_lag);
    end else if (accumulate_read) begin
      read_address <= entry_address(stage_group[R], stage_lag[R]);
    end
  end

  // SAMPLE WINDOW
  logic [31:0] tap;
  logic [31:0] row_sample;
  logic [31:0] capture;
  logic [31:0] next_tap;
  logic        row_load;
  logic        capture_load;

  assign next_tap = chain_window ? capture : chain_in;
  assign row_load = stage_valid[C2] & stage_diagonal[C2] & (stage_mode[C2] == MODE_ACCUMULATE || stage_mode[C2] == MODE_ROW);

  // The next group's first sample is in this lane's tap at d = 4
  assign capture_load = stage_valid[C2] & (stage_lag[C2] == 6'd5) & (stage_group[C2] != 4'd15) & (stage_mode[C2] == MODE_ACCUMULATE || stage_mode[C2] == MODE_ROW);

  always_ff @(posedge clk) begin
    if (chain_window || chain_shift) begin
      tap <= next_tap;
    end
    if (row_load) begin
      row_sample <= next_tap;
    end
    if (chain_head) begin
      capture <= {{4{head_in[23]}}, head_in[23:12], {4{head_in[11]}}, head_in[11:0]};
    end else if (capture_load) begin
      capture <= tap;
    end
  end

  assign chain_out = tap;
  assign head_out = {capture[27:16], capture[11:0]};

  // VECTOR COPY
  // Each entry is loaded once a pass, at d = 0 of its row group.
  logic [15:0][31:0] vector_copy;
  logic [15:0]       copy_enable;
  logic [15:0]       copy_clock;

  for (genvar entry = 0; entry < 16; entry++) begin : g_copy
    logic [31:0] element;

    assign copy_enable[entry] = stage_valid[T] & (stage_mode[T] == MODE_ROW) & stage_diagonal[T] & (stage_group[T] == 4'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (copy_clock[entry])
    );

    always_ff @(posedge copy_clock[entry]) begin
      element <= row_sample;
    end

    assign vector_copy[entry] = element;
  end

  // MULTIPLIER OPERANDS
  // The product is a (a_re + j a_im) times b (b_re + j b_im) with the signs
  // of its four real products chosen per step: the real part is ac -/+ bd
  // and the imaginary part is +/- ad +/- bc. Conjugating either operand,
  // as a wrapped entry calls for, only flips those signs.
  logic        diagonal;
  logic [31:0] diagonal_word;
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        negate_bd;
  logic        negate_ad;
  logic        negate_bc;
  logic [1:0]  product_shift;

  // The exponent only changes between tiles. A local copy keeps its long
  // wire from normalize and its fanout out of the operand path.
  logic [4:0] local_exponent;

  always_ff @(posedge clk) begin
    local_exponent <= exponent;
  end

  assign diagonal = stage_diagonal[T];
  assign diagonal_word = (diagonal && stage_group[T][0]) ? imag_read_data : real_read_data;
  assign scaled_re = scale_word(diagonal_word, local_exponent);
  assign scaled_im = scale_word(imag_read_data, local_exponent);

  always_comb begin
    // x[i] conj(x[j]), or conj(x[i]) x[j] when wrapped
    operand_a = row_sample;
    operand_b = tap;
    negate_bd = 1'b0;
    negate_ad = ~stage_wrapped[T];
    negate_bc = stage_wrapped[T];
    product_shift = 2'd0;
    case (stage_mode[T])
      // S v, or conj(S) v when wrapped
      MODE_ROW: begin
        operand_a = diagonal ? {16'd0, scaled_re} : {scaled_im, scaled_re};
        negate_bd = ~stage_wrapped[T];
        negate_ad = 1'b0;
        negate_bc = stage_wrapped[T];
        product_shift = 2'd1;
      end
      // conj(S) v, or S v when wrapped
      MODE_COLUMN: begin
        operand_a = {scaled_im, scaled_re};
        operand_b = vector_copy[stage_group[T]];
        negate_bd = stage_wrapped[T];
        negate_ad = 1'b0;
        negate_bc = ~stage_wrapped[T];
        product_shift = 2'd1;
      end
      // W v
      MODE_DFT: begin
        operand_a = twiddle;
        negate_bd = 1'b1;
        negate_ad = 1'b0;
        negate_bc = 1'b0;
        product_shift = 2'd2;
      end
      default: begin
      end
    endcase
  end

  // COMPLEX MULTIPLIER
  // Each real product is a radix-4 Booth array on the second operand,
  // reduced to a sum and a carry word. A negated product takes the opposite
  // sign on every digit, because a part of -32768 has no 16-bit negation.
  // The arrays and the complex combine work modulo 2^33, which holds the
  // largest combined part (2^31) exactly, so the carry is propagated once.
  // Only the operand registers have an enable; the stages after them see
  // unchanged inputs while the lane is idle.
  typedef struct packed {
    logic [32:0] sum;
    logic [32:0] carry;
  } carry_save_t;

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } booth_t;

  function automatic booth_t booth_digits(input logic [15:0] multiplier);
    logic [16:0] window;
    window = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      booth_digits.one[digit] = window[2*digit+1] ^ window[2*digit];
      booth_digits.two[digit] = (window[2*digit+2] ^ window[2*digit+1]) & ~(window[2*digit+1] ^ window[2*digit]);
      booth_digits.negative[digit] = window[2*digit+2];
    end
  endfunction

  function automatic carry_save_t compress(input logic [32:0] first, second, third);
    compress.sum = first ^ second ^ third;
    compress.carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // A negative digit adds the inverted row and a one at the row's weight
  function automatic carry_save_t booth_product(input logic [15:0] multiplicand, input logic [7:0] one, two, negative);
    logic [32:0] wide;
    logic [32:0] row [9];
    carry_save_t level [6];
    wide = {{17{multiplicand[15]}}, multiplicand};
    row[8] = 33'd0;
    for (int digit = 0; digit < 8; digit++) begin
      row[digit] = ((wide & {33{one[digit]}}) | ((wide << 1) & {33{two[digit]}})) ^ {33{negative[digit]}};
      row[digit] = row[digit] << (2 * digit);
      row[8][2*digit] = negative[digit];
    end
    level[0] = compress(row[0], row[1], row[2]);
    level[1] = compress(row[3], row[4], row[5]);
    level[2] = compress(row[6], row[7], row[8]);
    level[3] = compress(level[0].sum, level[0].carry, level[1].sum);
    level[4] = compress(level[1].carry, level[2].sum, level[2].carry);
    level[5] = compress(level[3].sum, level[3].carry, level[4].sum);
    booth_product = compress(level[5].sum, level[5].carry, level[4].carry);
  endfunction

  function automatic carry_save_t combine(input carry_save_t first, input carry_save_t second);
    carry_save_t partial;
    partial = compress(first.sum, first.carry, second.sum);
    combine = compress(partial.sum, partial.carry, second.carry);
  endfunction

  // OPERAND REGISTERS
  // The second operand is held as Booth digits, with each product's signs
  booth_t      re_digits;
  booth_t      im_digits;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [7:0]  re_one;
  logic [7:0]  re_two;
  logic [7:0]  im_one;
  logic [7:0]  im_two;
  logic [7:0]  ac_negative;
  logic [7:0]  bd_negative;
  logic [7:0]  ad_negative;
  logic [7:0]  bc_negative;
  logic [1:0]  m1_product_shift;

  assign re_digits = booth_digits(operand_b[15:0]);
  assign im_digits = booth_digits(operand_b[31:16]);

  always_ff @(posedge clk) begin
    if (stage_valid[T]) begin
      a_re <= operand_a[15:0];
      a_im <= operand_a[31:16];
      re_one <= re_digits.one;
      re_two <= re_digits.two;
      im_one <= im_digits.one;
      im_two <= im_digits.two;
      ac_negative <= re_digits.negative;
      bd_negative <= im_digits.negative ^ {8{negate_bd}};
      ad_negative <= im_digits.negative ^ {8{negate_ad}};
      bc_negative <= re_digits.negative ^ {8{negate_bc}};
      m1_product_shift <= product_shift;
    end
  end

  // PARTIAL PRODUCTS
  carry_save_t ac_product;
  carry_save_t bd_product;
  carry_save_t ad_product;
  carry_save_t bc_product;
  logic [1:0]  m2_product_shift;

  always_ff @(posedge clk) begin
    ac_product <= booth_product(a_re, re_one, re_two, ac_negative);
    bd_product <= booth_product(a_im, im_one, im_two, bd_negative);
    ad_product <= booth_product(a_re, im_one, im_two, ad_negative);
    bc_product <= booth_product(a_im, re_one, re_two, bc_negative);
    m2_product_shift <= m1_product_shift;
  end

  // COMPLEX COMBINE
  // A diagonal accumulation writes the real part to either macro, so the
  // imaginary path carries the real part for it and the write needs no mux.
  carry_save_t redundant_re;
  carry_save_t redundant_im;
  logic [1:0]  m3_product_shift;
  logic        m2_duplicate;

  assign m2_duplicate = stage_diagonal[M2] & (stage_mode[M2] == MODE_ACCUMULATE);

  always_ff @(posedge clk) begin
    redundant_re <= combine(ac_product, bd_product);
    redundant_im <= m2_duplicate ? combine(ac_product, bd_product) : combine(ad_product, bc_product);
    m3_product_shift <= m2_product_shift;
  end

  // CARRY PROPAGATE AND SHIFT
  logic signed [32:0] combined_re;
  logic signed [32:0] combined_im;
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  assign combined_re = signed'(redundant_re.sum + redundant_re.carry);
  assign combined_im = signed'(redundant_im.sum + redundant_im.carry);

  always_comb begin
    case (m3_product_shift)
      2'd1: begin
        shifted_re = 32'(combined_re >>> 7);
        shifted_im = 32'(combined_im >>> 7);
      end
      2'd2: begin
        shifted_re = 32'(combined_re >>> 15);
        shifted_im = 32'(combined_im >>> 15);
      end
      default: begin
        shifted_re = 32'(combined_re);
        shifted_im = 32'(combined_im);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    product_re <= shifted_re;
    product_im <= shifted_im;
  end

  // COVARIANCE ACCUMULATE
  // Read, capture, add and write take four cycles, and every address is
  // touched once a line, so no bypass is needed.
  logic        accumulate_step;
  logic        accumulate_diagonal;
  logic        keep_real;   // the old word was read and counts
  logic        keep_imag;
  logic [31:0] old_re;
  logic [31:0] old_im;
  logic        write_real;
  logic        write_imag;
  logic [8:0]  write_address;
  logic [31:0] write_real_data;
  logic [31:0] write_imag_data;
  logic        fold_enable;
  logic        fold_clear;

  assign accumulate_step = stage_valid[A] & (stage_mode[A] == MODE_ACCUMULATE);
  assign accumulate_diagonal = stage_diagonal[A];
  assign old_re = real_read_data & {32{keep_real}};
  assign old_im = imag_read_data & {32{keep_imag}};

  // Two flags with their own loads, since the first-line mask fans out to
  // every bit of both adds
  always_ff @(posedge clk) begin
    keep_real <= ~stage_first[M3] & (~stage_diagonal[M3] | ~stage_group[M3][0]);
    keep_imag <= ~stage_first[M3] & (~stage_diagonal[M3] | stage_group[M3][0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_real <= 1'b0;
      write_imag <= 1'b0;
      fold_enable <= 1'b0;
    end else begin
      write_real <= accumulate_step & (~accumulate_diagonal | ~stage_group[A][0]);
      write_imag <= accumulate_step & (~accumulate_diagonal | stage_group[A][0]);
      fold_enable <= accumulate_step & stage_last[A];
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_step) begin
      write_address <= entry_address(stage_group[A], stage_lag[A]);
      write_real_data <= old_re + product_re;
      write_imag_data <= old_im + product_im;
      fold_clear <= (stage_group[A] == 4'd0) & accumulate_diagonal;
    end
  end

  sram_512x32 u_real (
    .clk     (clk),
    .wr_en   (write_real),
    .wr_addr (write_address),
    .wr_data (write_real_data),
    .rd_en   (read_real),
    .rd_addr (read_address),
    .rd_data (real_read_data)
  );

  sram_512x32 u_imag (
    .clk     (clk),
    .wr_en   (write_imag),
    .wr_addr (write_address),
    .wr_data (write_imag_data),
    .rd_en   (read_imag),
    .rd_addr (read_address),
    .rd_data (imag_read_data)
  );

  // SCALE FOLD
  // The last line's writes are the final covariance, and its first write
  // is always the diagonal at (0, 0).
  logic [31:0] fold_real;
  logic [31:0] fold_imag;

  assign fold_real = write_real ? sign_fold(write_real_data) : 32'd0;
  assign fold_imag = write_imag ? sign_fold(write_imag_data) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      folded <= 32'd0;
    end else if (fold_enable) begin
      folded <= (fold_clear ? 32'd0 : folded) | fold_real | fold_imag;
    end
  end

  // SWEEP ACCUMULATORS
  // A step marked first starts its accumulator afresh; a readout step
  // hands the accumulator's previous value to the sequencer at that edge.
  // The selects are decoded a stage early to keep the add cycle short.
  // Each accumulator holds the carry out of its low half apart, and the
  // next add takes it in at bit 16, so the loop is a 16-bit add. Readout
  // adds the held carry to the high half.
  logic [31:0] sum_re [4];
  logic [31:0] sum_im [4];
  logic [3:0]  held_carry_re;
  logic [3:0]  held_carry_im;
  logic [3:0]  sum_load;
  logic [3:0]  sum_keep;
  logic [3:0]  sum_decoded;
  logic        sweep_product;
  logic [31:0] sum_base_re;
  logic [31:0] sum_base_im;
  logic        carry_base_re;
  logic        carry_base_im;
  logic [16:0] low_next_re;
  logic [16:0] low_next_im;
  logic [15:0] high_next_re;
  logic [15:0] high_next_im;
  logic [1:0]  sum_select;
  logic        readout;
  logic        result_clock;

  // The carry enters as the low bit of both operands, which keeps the sum
  // a single two-operand add
  function automatic logic [15:0] add_with_carry(input logic [15:0] first, input logic [15:0] second, input logic carry);
    logic [16:0] total;
    total = {first, carry} + {second, carry};
    add_with_carry = total[16:1];
  endfunction

  assign sweep_product = stage_valid[M3] & (stage_mode[M3] != MODE_ACCUMULATE);
  assign sum_decoded = 4'b0001 << stage_select[M3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 4'd0;
      sum_keep <= 4'd0;
    end else begin
      sum_load <= sweep_product ? sum_decoded : 4'd0;
      sum_keep <= (sweep_product && !stage_first[M3]) ? sum_decoded : 4'd0;
    end
  end

  always_comb begin
    sum_base_re = 32'd0;
    sum_base_im = 32'd0;
    for (int index = 0; index < 4; index++) begin
      sum_base_re = sum_base_re | (sum_re[index] & {32{sum_keep[index]}});
      sum_base_im = sum_base_im | (sum_im[index] & {32{sum_keep[index]}});
    end
  end

  assign carry_base_re = |(held_carry_re & sum_keep);
  assign carry_base_im = |(held_carry_im & sum_keep);
  assign low_next_re = 17'(sum_base_re[15:0]) + 17'(product_re[15:0]);
  assign low_next_im = 17'(sum_base_im[15:0]) + 17'(product_im[15:0]);
  assign high_next_re = add_with_carry(sum_base_re[31:16], product_re[31:16], carry_base_re);
  assign high_next_im = add_with_carry(sum_base_im[31:16], product_im[31:16], carry_base_im);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (sum_load[index]) begin
        sum_re[index] <= {high_next_re, low_next_re[15:0]};
        sum_im[index] <= {high_next_im, low_next_im[15:0]};
        held_carry_re[index] <= low_next_re[16];
        held_carry_im[index] <= low_next_im[16];
      end
    end
  end

  assign sum_select = stage_select[A];
  assign readout = stage_readout[A];

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (readout),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_re <= {sum_re[sum_select][31:16] + 16'(held_carry_re[sum_select]), sum_re[sum_select][15:0]};
    result_im <= {sum_im[sum_select][31:16] + 16'(held_carry_im[sum_select]), sum_im[sum_select][15:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= readout;
    end
  end

endmodule
