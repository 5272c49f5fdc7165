// Reset synchronizer, released at a clock edge and asserted at once or at an edge.
module reset_sync #(
  parameter bit SAMPLED = 1'b0   // assert at a clock edge as well
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  if (SAMPLED) begin : g_sampled
    logic cleared_n;

    // The input clears only the first flop, and the two after it sample
    // that flop, so the output falls two edges after the reset does.
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        cleared_n <= 1'b0;
      end else begin
        cleared_n <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stages <= {stages[0], cleared_n};
    end
  end else begin : g_immediate
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end

  // The tester drives reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
