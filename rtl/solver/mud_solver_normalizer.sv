module mud_solver_normalizer (
  input  logic [43:0] value,
  output logic [5:0]  length,
  output logic [15:0] mantissa
);

  logic [43:0] shifted;

  always_comb begin
    length = '0;
    for (int i = 0; i < 44; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign shifted = value << (6'd44 - length);
  assign mantissa = shifted[43:28];

endmodule
