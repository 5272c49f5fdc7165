// Phase word output stream with a skid buffer.
module phase_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_angle,
  output logic [15:0] phase_tdata,
  output logic        phase_tvalid,
  output logic        phase_tlast,
  input  logic        phase_tready,
  output logic        tile_sent
);

  // WORD COUNT AND REFERENCE
  logic [5:0]  word_index;
  logic [15:0] reference;
  logic        accept;
  logic [15:0] word_data;
  logic        word_last;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 6'd0;
    end else if (accept) begin
      word_index <= word_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && word_index == 6'd0) begin
      reference <= in_angle;
    end
  end

  // Bin 0 is the phase reference, so its own word is zero
  assign word_data = (word_index == 6'd0) ? 16'd0 : in_angle - reference;
  assign word_last = (word_index == 6'd63);

  // OUTPUT AND SKID REGISTERS
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_last;
  logic        output_free;

  assign in_ready = ~skid_valid;
  assign output_free = phase_tready | ~phase_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      phase_tvalid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        phase_tdata <= skid_data;
        phase_tlast <= skid_last;
      end else begin
        phase_tdata <= word_data;
        phase_tlast <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !output_free) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // TILE SENT
  // Registered here, beside the phase pins, because ingest and its scratch
  // hold sit at the far west edge and phase_tready arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= phase_tvalid & phase_tready & phase_tlast;
    end
  end

endmodule
