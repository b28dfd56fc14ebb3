module srf_fp16_to_fp24 (
  input  logic [15:0] half,
  output logic [23:0] value
);

  logic       sign;
  logic [4:0] exponent;
  logic [9:0] mantissa;
  logic [3:0] lead;
  logic [9:0] fraction;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign mantissa = half[9:0];

  // leading one of a subnormal
  always_comb begin
    lead = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (mantissa[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign fraction = mantissa << (4'd10 - lead);

  always_comb begin
    if (exponent == 5'd31) begin
      value = {sign, 7'd127, mantissa, 6'd0};
    end else if (exponent != 5'd0) begin
      value = {sign, 7'(exponent) + 7'd48, mantissa, 6'd0};
    end else if (mantissa == 10'd0) begin
      value = {sign, 23'd0};
    end else begin
      value = {sign, 7'(lead) + 7'd39, fraction, 6'd0};
    end
  end

endmodule
