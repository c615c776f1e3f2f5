// Residual and forward decomposition

module venc_dd_fwd (
  input  logic         clk,

  // stage 5: original samples of the quad
  input  logic         tile_level,
  input  logic [1:0]   group_pos,
  input  logic [191:0] tile_data,
  input  logic [95:0]  echelon_data,

  // stage 7: prediction before the clamp, and after it for the reconstruction
  input  logic [55:0]  prediction,
  output logic [47:0]  prediction_clamped,

  // stage 8: A, H, V, D, 16-bit two's complement, A in the low bits
  output logic [63:0]  coef
);

  // pick the quad from its tile or echelon word
  logic [11:0] o00;
  logic [11:0] o01;
  logic [11:0] o10;
  logic [11:0] o11;

  always_ff @(posedge clk) begin
    if (tile_level) begin
      o00 <= tile_data[24*group_pos +: 12];
      o01 <= tile_data[24*group_pos + 12 +: 12];
      o10 <= tile_data[96 + 24*group_pos +: 12];
      o11 <= tile_data[96 + 24*group_pos + 12 +: 12];
    end else begin
      o00 <= echelon_data[24*group_pos[0] +: 12];
      o01 <= echelon_data[24*group_pos[0] + 12 +: 12];
      o10 <= echelon_data[48 + 24*group_pos[0] +: 12];
      o11 <= echelon_data[48 + 24*group_pos[0] + 12 +: 12];
    end
  end

  // stage 6: decompose the originals ahead of the loop
  // A is at most 16380 and H, V and D lie within +-8190, so they take 14 and
  // 15 bits. A wider register would only hold copies of the sign.
  logic        [13:0] original_a;
  logic signed [14:0] original_h;
  logic signed [14:0] original_v;
  logic signed [14:0] original_d;

  always_ff @(posedge clk) begin
    original_a <= 14'(o00) + 14'(o01) + 14'(o10) + 14'(o11);
    original_h <= 15'(o00) - 15'(o01) + 15'(o10) - 15'(o11);
    original_v <= 15'(o00) + 15'(o01) - 15'(o10) - 15'(o11);
    original_d <= 15'(o00) - 15'(o01) - 15'(o10) + 15'(o11);
  end

  // stage 7: clamp the prediction, subtract its decomposition
  function automatic logic [11:0] clamp(input logic [13:0] value);
    if (value[13]) begin
      return 12'd0;
    end
    if (value[12]) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  logic [15:0] p00;
  logic [15:0] p01;
  logic [15:0] p10;
  logic [15:0] p11;

  assign p00 = 16'(clamp(prediction[13:0]));
  assign p01 = 16'(clamp(prediction[27:14]));
  assign p10 = 16'(clamp(prediction[41:28]));
  assign p11 = 16'(clamp(prediction[55:42]));
  assign prediction_clamped = {p11[11:0], p10[11:0], p01[11:0], p00[11:0]};

  always_ff @(posedge clk) begin
    coef[15:0] <= {2'd0, original_a} - p00 - p01 - p10 - p11;
    coef[31:16] <= {original_h[14], original_h} - p00 + p01 - p10 + p11;
    coef[47:32] <= {original_v[14], original_v} - p00 - p01 + p10 + p11;
    coef[63:48] <= {original_d[14], original_d} - p00 + p01 + p10 - p11;
  end

endmodule
