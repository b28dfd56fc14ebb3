module srf_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic ram_quiet
);

  logic sample_0;
  logic sample_1;

  if (ASYNC_ASSERT) begin : g_async

    // asynchronous assertion, two-flop release
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        sample_0 <= 1'b0;
        sample_1 <= 1'b0;
      end else begin
        sample_0 <= 1'b1;
        sample_1 <= sample_0;
      end
    end

    assign reset_out_n = test_mode ? reset_in_n : sample_1;
    assign ram_quiet = 1'b0;

  end else begin : g_sync

    logic reset_flop_n;

    // the pin is sampled in both directions, so clk must run during reset
    always_ff @(posedge clk) begin
      sample_0 <= reset_in_n;
      sample_1 <= sample_0;
      reset_flop_n <= sample_1;
    end

    // quiet leads the domain reset by one edge, and only the last stage may fan out
    assign reset_out_n = test_mode ? reset_in_n : reset_flop_n;
    assign ram_quiet = test_mode ? ~reset_in_n : ~sample_1;

  end

endmodule
