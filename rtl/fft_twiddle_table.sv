// Octant-folded twiddle table

module fft_twiddle_table (
  input  logic [4:0]         exponent,
  output logic signed [15:0] coef_real,
  output logic signed [15:0] coef_imag
);

  logic [2:0]         octant;
  logic [2:0]         folded;
  logic signed [15:0] base_cos;
  logic signed [15:0] base_sin;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  // Fold the exponent into the first octant
  assign octant = exponent[4:2];
  assign folded = octant[0] ? 3'd4 - {1'b0, exponent[1:0]} : {1'b0, exponent[1:0]};

  // Look up the five coefficients
  always_comb begin
    case (folded)
      3'd0:    {base_cos, base_sin} = {16'sd16384, 16'sd0};
      3'd1:    {base_cos, base_sin} = {16'sd16069, 16'sd3196};
      3'd2:    {base_cos, base_sin} = {16'sd15137, 16'sd6270};
      3'd3:    {base_cos, base_sin} = {16'sd13623, 16'sd9102};
      default: {base_cos, base_sin} = {16'sd11585, 16'sd11585};
    endcase
  end

  // Map the octant onto cosine and sine
  always_comb begin
    case (octant)
      3'd0:    {cos_value, sin_value} = {base_cos, base_sin};
      3'd1:    {cos_value, sin_value} = {base_sin, base_cos};
      3'd2:    {cos_value, sin_value} = {-base_sin, base_cos};
      3'd3:    {cos_value, sin_value} = {-base_cos, base_sin};
      3'd4:    {cos_value, sin_value} = {-base_cos, -base_sin};
      3'd5:    {cos_value, sin_value} = {-base_sin, -base_cos};
      3'd6:    {cos_value, sin_value} = {base_sin, -base_cos};
      default: {cos_value, sin_value} = {base_cos, -base_sin};
    endcase
  end

  // Form W^e from cosine and sine
  assign coef_real = cos_value;
  assign coef_imag = -sin_value;

endmodule
