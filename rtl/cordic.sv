// Vectoring CORDIC giving the phase of each DFT output.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_re,
  input  logic [23:0] in_im,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_angle
);

  // round(2^15 atan(2^-i) / pi)
  function automatic logic [15:0] angle(input int iteration);
    case (iteration)
      0: angle = 16'd8192;
      1: angle = 16'd4836;
      2: angle = 16'd2555;
      3: angle = 16'd1297;
      4: angle = 16'd651;
      5: angle = 16'd326;
      6: angle = 16'd163;
      7: angle = 16'd81;
      8: angle = 16'd41;
      9: angle = 16'd20;
      10: angle = 16'd10;
      11: angle = 16'd5;
      12: angle = 16'd3;
      13: angle = 16'd1;
      14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // Stage 0 holds the pre-rotation and stage i + 1 the result of iteration i.
  // x is last needed by iteration 14 and y by iteration 15, which only
  // updates z.
  localparam int QUEUE_DEPTH = 8;

  logic               accept;
  logic               release_word;
  logic [16:0]        valid;
  logic signed [25:0] x [15];
  logic signed [25:0] y [16];
  logic [15:0]        z [17];
  logic signed [25:0] re_wide;
  logic signed [25:0] im_wide;
  logic [3:0]         outstanding;       // taken in and not yet sent
  logic [3:0]         outstanding_next;
  logic [3:0]         queued;
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [15:0]        queue [QUEUE_DEPTH];

  // The pipeline never stalls. Its results wait in a queue, and a word is
  // taken in only while the queue has room for every word in flight, so
  // in_ready is a register and the output's back-pressure does not fan out
  // to the pipeline's enables on its way to the sequencer.
  assign accept = in_valid & in_ready;
  assign release_word = out_valid & out_ready;
  assign outstanding_next = outstanding + 4'(accept) - 4'(release_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 17'd0;
      outstanding <= 4'd0;
      in_ready <= 1'b1;
      queued <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      valid <= {valid[15:0], accept};
      outstanding <= outstanding_next;
      in_ready <= outstanding_next < 4'(QUEUE_DEPTH);
      queued <= queued + 4'(valid[16]) - 4'(release_word);
      if (valid[16]) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (release_word) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // PRE-ROTATION
  assign re_wide = 26'(signed'(in_re));
  assign im_wide = 26'(signed'(in_im));

  always_ff @(posedge clk) begin
    if (in_re[23]) begin
      x[0] <= -re_wide;
      y[0] <= -im_wide;
      z[0] <= 16'h8000;
    end else begin
      x[0] <= re_wide;
      y[0] <= im_wide;
      z[0] <= 16'h0000;
    end
  end

  // ITERATIONS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      z[i + 1] <= y[i][25] ? z[i] - angle(i) : z[i] + angle(i);
    end

    for (int i = 0; i < 15; i++) begin
      y[i + 1] <= y[i][25] ? y[i] + (x[i] >>> i) : y[i] - (x[i] >>> i);
    end

    for (int i = 0; i < 14; i++) begin
      x[i + 1] <= y[i][25] ? x[i] - (y[i] >>> i) : x[i] + (y[i] >>> i);
    end
  end

  // OUTPUT QUEUE
  always_ff @(posedge clk) begin
    if (valid[16]) begin
      queue[write_pointer] <= z[16];
    end
  end

  assign out_valid = (queued != 4'd0);
  assign out_angle = queue[read_pointer];

endmodule
