// Image stream input: writes lines into free slots and finds each line's peak.
module ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // IMAGE STREAM
  input  logic [23:0] img_tdata,
  input  logic        img_tvalid,
  input  logic        img_tlast,
  output logic        img_tready,

  // CONFIGURATION
  input  logic [17:0] config_core,
  input  logic        config_valid,
  input  logic        config_load,

  // LINE BUFFER WRITE
  output logic        line_write,
  output logic        line_buffer_select,
  output logic [7:0]  line_address,
  output logic [23:0] line_data,

  // LINE SLOTS
  output logic [7:0]  slot_full,
  output logic [7:0]  slot_last,
  output logic [47:0] slot_peak,
  input  logic        release_valid,
  input  logic [2:0]  release_slot,

  // TILE QUEUE
  output logic        queue_valid,
  output logic [3:0]  queue_iterations,
  output logic [5:0]  queue_window_m1,
  input  logic        queue_pop,

  // STATUS
  input  logic        tile_sent,
  output logic [5:0]  tiles,
  output logic        busy,
  output logic        short_line,
  output logic        long_line
);

  // PORT REGISTER
  // An accepted sample is registered before anything decides on it, and
  // img_tready is a flop. The flop looks one sample ahead, so it is set only
  // when the sample it admits can be written in the cycle after it arrives.
  logic        port_ready;
  logic        port_accept;
  logic        held_valid;
  logic [23:0] held_data;
  logic        held_last;

  assign img_tready = port_ready;
  assign port_accept = img_tvalid & port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      held_data <= img_tdata;
      held_last <= img_tlast;
    end
  end

  // INPUT STAGE
  logic [2:0]  write_slot;
  logic [5:0]  sample_index;
  logic        dropping;      // after a late TLAST, up to and including it
  logic        filling;       // zeros after an early TLAST
  logic        in_tile;
  logic [7:0]  lines_left;
  logic [1:0]  hold;          // a buffer held as a tile's scratch
  logic        release_next;  // the held buffer that the next sent tile frees
  logic        take_sample;
  logic        sample_write;
  logic        line_end;
  logic        tile_last_line;
  logic        tile_start;
  logic [7:0]  tile_length;
  logic [2:0]  write_slot_next;
  logic [5:0]  sample_index_next;
  logic        dropping_next;
  logic        filling_next;
  logic        in_tile_next;
  logic [7:0]  lines_left_next;

  assign take_sample = held_valid & ~dropping;
  assign sample_write = take_sample | filling;
  assign line_end = sample_write & (sample_index == 6'd63);
  assign tile_last_line = (lines_left == 8'd0);
  assign tile_start = take_sample & ~in_tile & (sample_index == 6'd0);

  // A tile length of 0 acts as 1
  assign tile_length = (config_core[13:6] == 8'd0) ? 8'd1 : config_core[13:6];

  always_comb begin
    sample_index_next = sample_index;
    if (sample_write) begin
      sample_index_next = sample_index + 6'd1;
    end

    filling_next = filling;
    if (take_sample && held_last && sample_index != 6'd63) begin
      filling_next = 1'b1;
    end else if (line_end) begin
      filling_next = 1'b0;
    end

    dropping_next = dropping;
    if (take_sample && !held_last && sample_index == 6'd63) begin
      dropping_next = 1'b1;
    end else if (held_valid && held_last) begin
      dropping_next = 1'b0;
    end

    write_slot_next = write_slot;
    if (line_end) begin
      write_slot_next = tile_last_line ? {~write_slot[2], 2'b00} : write_slot + 3'd1;
    end

    in_tile_next = in_tile;
    lines_left_next = lines_left;
    if (tile_start) begin
      in_tile_next = 1'b1;
      lines_left_next = tile_length - 8'd1;
    end else if (line_end) begin
      if (tile_last_line) begin
        in_tile_next = 1'b0;
      end else begin
        lines_left_next = lines_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      sample_index <= 6'd0;
      dropping <= 1'b0;
      filling <= 1'b0;
      in_tile <= 1'b0;
      lines_left <= 8'd0;
      short_line <= 1'b0;
      long_line <= 1'b0;
    end else begin
      write_slot <= write_slot_next;
      sample_index <= sample_index_next;
      dropping <= dropping_next;
      filling <= filling_next;
      in_tile <= in_tile_next;
      lines_left <= lines_left_next;

      if (take_sample && held_last && sample_index != 6'd63) begin
        short_line <= 1'b1;
      end

      if (take_sample && !held_last && sample_index == 6'd63) begin
        long_line <= 1'b1;
      end
    end
  end

  // SCRATCH HOLD
  // The buffer holding a tile's last line becomes its scratch and stays
  // closed to ingest until the tile's last phase word has been taken.
  logic       hold_set;
  logic [1:0] hold_after_release;
  logic [1:0] hold_next;

  assign hold_set = line_end & tile_last_line;
  assign hold_after_release = hold & ~(tile_sent ? (2'b01 << release_next) : 2'b00);
  assign hold_next = hold_after_release | (hold_set ? (2'b01 << write_slot[2]) : 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 2'b00;
      release_next <= 1'b0;
    end else begin
      hold <= hold_next;
      if (hold_set && hold_after_release == 2'b00) begin
        release_next <= write_slot[2];
      end else if (tile_sent) begin
        release_next <= ~release_next;
      end
    end
  end

  // WRITE STAGE
  logic        stage_valid;
  logic [2:0]  stage_slot;
  logic [5:0]  stage_index;
  logic [23:0] stage_data;
  logic        stage_end;
  logic        stage_tile_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sample_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write) begin
      stage_slot <= write_slot;
      stage_index <= sample_index;
      stage_data <= filling ? 24'd0 : held_data;
      stage_end <= (sample_index == 6'd63);
      stage_tile_last <= tile_last_line;
    end
  end

  assign line_write = stage_valid;
  assign line_buffer_select = stage_slot[2];
  assign line_address = {stage_slot[1:0], stage_index};
  assign line_data = stage_data;

  // PEAK SEARCH
  // Largest |I| + |Q|, and the lowest index among equals. Zero fill can
  // never win, so it runs through the same search.
  logic        magnitude_valid;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [2:0]  magnitude_slot;
  logic [5:0]  magnitude_index;
  logic        magnitude_end;
  logic        magnitude_tile_last;
  logic [12:0] magnitude;
  logic [12:0] best_magnitude;
  logic [5:0]  best_index;
  logic        better;

  function automatic logic [11:0] absolute(input logic [11:0] part);
    absolute = part[11] ? 12'(-part) : part;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      magnitude_i <= absolute(stage_data[11:0]);
      magnitude_q <= absolute(stage_data[23:12]);
      magnitude_slot <= stage_slot;
      magnitude_index <= stage_index;
      magnitude_end <= stage_end;
      magnitude_tile_last <= stage_tile_last;
    end
  end

  assign magnitude = 13'(magnitude_i) + 13'(magnitude_q);
  assign better = (magnitude_index == 6'd0) | (magnitude > best_magnitude);

  always_ff @(posedge clk) begin
    if (magnitude_valid && better) begin
      best_magnitude <= magnitude;
      best_index <= magnitude_index;
    end
  end

  // LINE SLOTS
  logic [5:0] peak [8];

  logic [7:0] slot_full_next;

  always_comb begin
    slot_full_next = slot_full;
    for (int index = 0; index < 8; index++) begin
      if (magnitude_valid && magnitude_end && magnitude_slot == 3'(index)) begin
        slot_full_next[index] = 1'b1;
      end else if (release_valid && release_slot == 3'(index)) begin
        slot_full_next[index] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 8'd0;
    end else begin
      slot_full <= slot_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && magnitude_end) begin
      peak[magnitude_slot] <= better ? magnitude_index : best_index;
      slot_last[magnitude_slot] <= magnitude_tile_last;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_peak
    assign slot_peak[6*index +: 6] = peak[index];
  end

  // PORT READY
  // The ready flop is set from the state that the sample now arriving will
  // meet, and the port's own valid and last only pick among the outcomes at
  // the end. A line ending on TLAST at sample 63 moves the write slot, so
  // the slot after it is checked for that case.
  logic       last_line_next;
  logic [2:0] following_slot_next;
  logic       slot_open;
  logic       following_open;
  logic       open_now;
  logic       open_after_plain;
  logic       open_after_last;

  // Compared on the present count rather than on its next value, to keep
  // the decrement out of this path
  always_comb begin
    if (tile_start) begin
      last_line_next = (tile_length == 8'd1);
    end else if (line_end && !tile_last_line) begin
      last_line_next = (lines_left == 8'd1);
    end else begin
      last_line_next = tile_last_line;
    end
  end

  assign following_slot_next = last_line_next ? {~write_slot_next[2], 2'b00} : write_slot_next + 3'd1;
  assign slot_open = ~slot_full_next[write_slot_next] & ~hold_next[write_slot_next[2]];
  assign following_open = ~slot_full_next[following_slot_next] & ~hold_next[following_slot_next[2]];
  assign open_now = dropping_next | (~filling_next & slot_open);
  assign open_after_plain = open_now | (sample_index_next == 6'd63);
  assign open_after_last = dropping_next ? slot_open : ((sample_index_next == 6'd63) & following_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else if (!(config_valid || config_load)) begin
      port_ready <= 1'b0;
    end else if (port_accept) begin
      port_ready <= img_tlast ? open_after_last : open_after_plain;
    end else begin
      port_ready <= open_now;
    end
  end

  // TILE QUEUE
  // The configuration is taken with a tile's first sample and waits here
  // until the sequencer starts that tile; at most two tiles can wait.
  logic [1:0][9:0] queue_entry;
  logic [9:0]      queue_head;
  logic [1:0]      queue_loaded;
  logic [1:0] queue_clock;
  logic       queue_write;
  logic       queue_read;

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic [9:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_start && queue_write == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[entry])
    );

    always_ff @(posedge queue_clock[entry]) begin
      stored <= {config_core[17:14], config_core[5:0]};
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_loaded <= 2'b00;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (tile_start && queue_write == 1'(entry)) begin
          queue_loaded[entry] <= 1'b1;
        end else if (queue_pop && queue_read == 1'(entry)) begin
          queue_loaded[entry] <= 1'b0;
        end
      end
      if (tile_start) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  assign queue_valid = queue_loaded[queue_read];
  assign queue_head = queue_entry[queue_read];
  assign queue_iterations = queue_head[9:6];
  assign queue_window_m1 = queue_head[5:0];

  // STATUS
  logic [1:0] tiles_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles <= 6'd0;
      tiles_open <= 2'd0;
    end else begin
      if (tile_sent) begin
        tiles <= tiles + 6'd1;
      end
      tiles_open <= tiles_open + 2'(tile_start) - 2'(tile_sent);
    end
  end

  assign busy = (tiles_open != 2'd0);

endmodule
