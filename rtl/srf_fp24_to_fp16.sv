module srf_fp24_to_fp16 (
  input  logic [23:0] value,
  output logic [15:0] half
);

  logic        sign;
  logic [6:0]  exponent;
  logic [15:0] mantissa;
  logic [4:0]  rebased;

  assign sign = value[23];
  assign exponent = value[22:16];
  assign mantissa = value[15:0];
  assign rebased = exponent[4:0] - 5'd16;

  always_comb begin
    if (exponent == 7'd127) begin
      half = {sign, 5'd31, (mantissa == 16'd0) ? 10'd0 : 10'h200};
    end else if (exponent >= 7'd79) begin
      half = {sign, 5'd31, 10'd0};
    end else if (exponent >= 7'd49) begin
      half = {sign, rebased, mantissa[15:6]};
    end else begin
      half = {sign, 15'd0};
    end
  end

endmodule
