// Dead-zone quantizer

module venc_quant #(
  parameter int LANES = 4
) (
  input  logic          clk,

  // settings of the level, taken at level_load
  input  logic          level_load,
  input  logic [2:0]    load_level,
  input  logic [1299:0] set_quant,

  // stage 8 (and 9 with two lanes)
  input  logic          start,
  input  logic [63:0]   coef,

  // |q| and sign of q, complete two cycles (three with two lanes) after start
  output logic [59:0]   q_mag,
  output logic [3:0]    q_neg
);

  localparam int PRODUCT_W = 31;

  typedef logic [PRODUCT_W-1:0] product_t;

  // Reciprocal and dead zone of the four types. |c| < Z is tested on the
  // ones' complement of c, so Z - 1 is kept for negative c.
  logic [16:0] recip [4];
  logic [15:0] dead_zone [4];
  logic [15:0] dead_zone_less [4];
  logic [3:0]  dead_zone_set;
  logic        level_loaded;

  always_ff @(posedge clk) begin
    level_loaded <= level_load;
    if (level_load) begin
      for (int t = 0; t < 4; t++) begin
        recip[t] <= set_quant[65*(4*load_level + t) + 16 +: 17];
        dead_zone[t] <= set_quant[65*(4*load_level + t) + 33 +: 16];
      end
    end
    // derived a cycle later, long before the level's first quad
    if (level_loaded) begin
      for (int t = 0; t < 4; t++) begin
        dead_zone_less[t] <= dead_zone[t] - 16'd1;
        dead_zone_set[t] <= (dead_zone[t] != 16'd0);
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
    for (int step = 0; step < 8; step++) begin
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
  logic [31:0] held;
  logic [15:0] lane_coef [LANES];
  logic [16:0] lane_recip [LANES];
  logic [15:0] lane_dead [LANES];
  logic [15:0] lane_dead_less [LANES];
  logic        lane_dead_set [LANES];

  always_ff @(posedge clk) begin
    second <= (LANES == 2) & start;
    held <= coef[63:32];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 2 && second) begin
        lane_coef[l] = held[16*l +: 16];
        lane_recip[l] = recip[l+2];
        lane_dead[l] = dead_zone[l+2];
        lane_dead_less[l] = dead_zone_less[l+2];
        lane_dead_set[l] = dead_zone_set[l+2];
      end else begin
        lane_coef[l] = coef[16*l +: 16];
        lane_recip[l] = recip[l];
        lane_dead[l] = dead_zone[l];
        lane_dead_less[l] = dead_zone_less[l];
        lane_dead_set[l] = dead_zone_set[l];
      end
    end
  end

  // first stage: |c| * R as partial products, the dead zone test
  // The reduction leaves carry bits 2:0 at zero, so sum bits 2:0 never reach
  // bit 16 of the product. Neither is stored.
  logic [LANES-1:0][PRODUCT_W-1:3] product_sum;
  logic [LANES-1:0][PRODUCT_W-1:3] product_carry;
  logic                            lane_zero [LANES];
  logic                            lane_neg [LANES];
  logic                            lane_second;

  always_ff @(posedge clk) begin
    lane_second <= second;
    for (int l = 0; l < LANES; l++) begin
      logic                   negative;
      logic [13:0]            ones;
      product_t               rows [16];
      logic [2*PRODUCT_W-1:0] reduced;
      negative = lane_coef[l][15];
      ones = lane_coef[l][13:0] ^ {14{negative}};
      // |c| = ones + negative, so the product takes R once more when c < 0
      for (int b = 0; b < 14; b++) begin
        rows[b] = ones[b] ? product_t'(lane_recip[l]) << b : '0;
      end
      rows[14] = negative ? product_t'(lane_recip[l]) : '0;
      rows[15] = '0;
      reduced = compress(rows, 15);
      product_sum[l] <= reduced[PRODUCT_W-1:3];
      product_carry[l] <= reduced[2*PRODUCT_W-1:PRODUCT_W+3];
      lane_zero[l] <= negative ? lane_dead_set[l] & (16'(ones) < lane_dead_less[l])
                               : (16'(ones) < lane_dead[l]);
      lane_neg[l] <= negative;
    end
  end

  // second stage: q = (|c| * R) >> 16
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product_t    product;
      logic [14:0] magnitude;
      product = {product_sum[l] + product_carry[l], 3'd0};
      magnitude = lane_zero[l] ? 15'd0 : product[30:16];
      if (LANES == 4 || !lane_second) begin
        q_mag[15*l +: 15] <= magnitude;
        q_neg[l] <= lane_neg[l] & (magnitude != 15'd0);
      end else begin
        q_mag[15*(l+2) +: 15] <= magnitude;
        q_neg[l+2] <= lane_neg[l] & (magnitude != 15'd0);
      end
    end
  end

endmodule
