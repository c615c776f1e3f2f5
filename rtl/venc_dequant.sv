// Dequantizer

module venc_dequant #(
  parameter int LANES = 4
) (
  input  logic          clk,

  // settings of the level, taken at level_load
  input  logic          level_load,
  input  logic [2:0]    load_level,
  input  logic [1299:0] set_quant,

  // stage 10 (and 11 with two lanes)
  input  logic          start,
  input  logic [59:0]   q_mag,
  input  logic [3:0]    q_neg,

  // c' as the ones' complement of |c'| where negative, and the sign,
  // complete two cycles (three with two lanes) after start
  output logic [59:0]   dq_ones,
  output logic [3:0]    dq_neg
);

  // Only the low 15 bits of |q| * S + F can reach the output; anything above
  // them saturates, so the partial products are cut at bit 15 and their upper
  // bits only set the overflow flag.
  localparam int PRODUCT_W = 20;

  typedef logic [PRODUCT_W-1:0] product_t;

  // step and offset of the four types
  logic [15:0] step [4];
  logic [15:0] offset [4];

  always_ff @(posedge clk) begin
    if (level_load) begin
      for (int t = 0; t < 4; t++) begin
        step[t] <= set_quant[65*(4*load_level + t) +: 16];
        offset[t] <= set_quant[65*(4*load_level + t) + 49 +: 16];
      end
    end
  end

  // carry-save reduction of the first count rows
  function automatic logic [2*PRODUCT_W-1:0] compress(input product_t rows [16], input int count);
    product_t level [16];
    product_t a;
    product_t b;
    product_t c;
    int n;
    int m;
    level = rows;
    n = count;
    for (int step_index = 0; step_index < 8; step_index++) begin
      if (n > 2) begin
        m = 0;
        for (int i = 0; i + 2 < n; i += 3) begin
          a = level[i];
          b = level[i+1];
          c = level[i+2];
          level[m] = a ^ b ^ c;
          level[m+1] = ((a & b) | (a & c) | (b & c)) << 1;
          m += 2;
        end
        for (int i = (n / 3) * 3; i < n; i++) begin
          level[m] = level[i];
          m++;
        end
        n = m;
      end
    end
    return {level[1], level[0]};
  endfunction

  // lane inputs; with two lanes, A and H come first and V and D a cycle later
  logic        second;
  logic [14:0] lane_mag [LANES];
  logic        lane_neg_in [LANES];
  logic [15:0] lane_step [LANES];
  logic [15:0] lane_offset [LANES];

  always_ff @(posedge clk) begin
    second <= (LANES == 2) & start;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 2 && second) begin
        lane_mag[l] = q_mag[15*(l+2) +: 15];
        lane_neg_in[l] = q_neg[l+2];
        lane_step[l] = step[l+2];
        lane_offset[l] = offset[l+2];
      end else begin
        lane_mag[l] = q_mag[15*l +: 15];
        lane_neg_in[l] = q_neg[l];
        lane_step[l] = step[l];
        lane_offset[l] = offset[l];
      end
    end
  end

  // first stage: |q| * S + F, low 15 bits of each partial product
  // The reduction leaves sum bits 19:18 and carry bits 19 and 1:0 at zero,
  // so they are not stored.
  logic [LANES-1:0][PRODUCT_W-3:0] product_sum;
  logic [LANES-1:0][PRODUCT_W-2:2] product_carry;
  logic                            lane_zero [LANES];
  logic                            lane_over [LANES];
  logic                            lane_neg [LANES];
  logic                            lane_second;

  always_ff @(posedge clk) begin
    lane_second <= second;
    for (int l = 0; l < LANES; l++) begin
      product_t               rows [16];
      logic                   over;
      logic [2*PRODUCT_W-1:0] reduced;
      over = 1'b0;
      for (int b = 0; b < 15; b++) begin
        rows[b] = lane_mag[l][b] ? product_t'(15'(lane_step[l] << b)) : '0;
        over = over | (lane_mag[l][b] & ((lane_step[l] >> (15 - b)) != 16'd0));
      end
      rows[15] = product_t'(lane_offset[l]);
      reduced = compress(rows, 16);
      product_sum[l] <= reduced[PRODUCT_W-3:0];
      product_carry[l] <= reduced[2*PRODUCT_W-2:PRODUCT_W+2];
      lane_zero[l] <= (lane_mag[l] == 15'd0);
      lane_over[l] <= over;
      lane_neg[l] <= lane_neg_in[l];
    end
  end

  // second stage: zero stays zero, the rest saturates at 32767
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product_t    product;
      logic [14:0] magnitude;
      product = PRODUCT_W'(product_sum[l]) + {1'b0, product_carry[l], 2'd0};
      if (lane_zero[l]) begin
        magnitude = 15'd0;
      end else if (lane_over[l] || product[PRODUCT_W-1:15] != '0) begin
        magnitude = 15'h7fff;
      end else begin
        magnitude = product[14:0];
      end
      if (LANES == 4 || !lane_second) begin
        dq_ones[15*l +: 15] <= magnitude ^ {15{lane_neg[l]}};
        dq_neg[l] <= lane_neg[l];
      end else begin
        dq_ones[15*(l+2) +: 15] <= magnitude ^ {15{lane_neg[l]}};
        dq_neg[l+2] <= lane_neg[l];
      end
    end
  end

endmodule
