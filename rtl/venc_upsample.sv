// Predictor window and upsampling filters

module venc_upsample (
  input  logic        clk,
  input  logic        rst,

  // stage 1
  input  logic        level_go,
  input  logic [2:0]  go_level,
  input  logic        issue_valid,
  input  logic        issue_preroll,
  input  logic [2:0]  issue_level,
  input  logic [2:0]  issue_row,
  input  logic [2:0]  issue_col,
  input  logic [1:0]  issue_block_y,
  input  logic [1:0]  issue_block_x,
  input  logic [1:0]  kernel,

  // reads of the level below
  output logic        fetch_req,
  output logic        fetch_sram,
  output logic [7:0]  fetch_addr,
  input  logic [47:0] recon_data0,
  input  logic [47:0] recon_data1,

  // upper-left quads of the level being written
  input  logic        corner_write,
  input  logic [1:0]  corner_pos,
  input  logic [47:0] corner_data,

  // stage 6: rounded horizontal sums, not yet clamped
  output logic [55:0] prediction
);

  localparam int SUM_W = 28;

  typedef logic [SUM_W-1:0] sum_t;

  // Kernel taps K0 to K3 as signed digits, one row per power of two. The rows
  // of a tap share positions over the four kernels, so that the kernel select
  // only gates each row: nearest, linear, cubic, modified cubic.
  localparam int TAP_SHIFT [4][8] = '{
    '{1, 3, 5, 6, 8, 10, 11, -1},
    '{0, 1, 4, 5, 9, 11, 12, 14},
    '{0, 1, 2, 5, 6, 7, 12, -1},
    '{0, 2, 4, 5, 8, 9, 10, -1}
  };

  localparam int TAP_DIGIT [4][8][4] = '{
    '{'{0, 0, 1, 0}, '{0, 0, -1, 1}, '{0, 0, -1, 0}, '{0, 0, -1, -1},
      '{0, 0, -1, -1}, '{0, 0, -1, 0}, '{0, 0, 0, -1}, '{0, 0, 0, 0}},
    '{'{0, 0, -1, -1}, '{0, 0, -1, 0}, '{0, 0, -1, -1}, '{0, 0, -1, 0},
      '{0, 0, 0, -1}, '{0, 0, -1, 0}, '{0, -1, 0, 0}, '{1, 1, 1, 1}},
    '{'{0, 0, 0, 1}, '{0, 0, 1, 0}, '{0, 0, 1, 1}, '{0, 0, -1, 0},
      '{0, 0, 0, 1}, '{0, 0, -1, 0}, '{0, 1, 1, 1}, '{0, 0, 0, 0}},
    '{'{0, 0, -1, 0}, '{0, 0, 1, 1}, '{0, 0, 1, 0}, '{0, 0, 1, 0},
      '{0, 0, 0, -1}, '{0, 0, -1, 0}, '{0, 0, 0, -1}, '{0, 0, 0, 0}}
  };

  // Constant row of a filter: rounding, the +1 of every inverted row, and for
  // signed inputs the offset of the flipped sign bit (the taps sum to 16384).
  function automatic sum_t kernel_constant(input int select, input int width, input bit signed_input);
    sum_t total;
    total = sum_t'(8192);
    if (signed_input) begin
      total = total - (sum_t'(1) << (width - 1 + 14));
    end
    for (int t = 0; t < 4; t++) begin
      for (int r = 0; r < 8; r++) begin
        if (TAP_SHIFT[t][r] >= 0 && TAP_DIGIT[t][r][select] == -1) begin
          total = total + (sum_t'(1) << TAP_SHIFT[t][r]) - (sum_t'(1) << (TAP_SHIFT[t][r] + width));
        end
      end
    end
    return total;
  endfunction

  localparam sum_t VERT_CONST [4] = '{
    kernel_constant(0, 12, 1'b0), kernel_constant(1, 12, 1'b0),
    kernel_constant(2, 12, 1'b0), kernel_constant(3, 12, 1'b0)
  };

  localparam sum_t HORIZ_CONST [4] = '{
    kernel_constant(0, 14, 1'b1), kernel_constant(1, 14, 1'b1),
    kernel_constant(2, 14, 1'b1), kernel_constant(3, 14, 1'b1)
  };

  // carry-save reduction of the first count rows
  function automatic logic [2*SUM_W-1:0] compress(input sum_t rows [16], input int count);
    sum_t level [16];
    sum_t a;
    sum_t b;
    sum_t c;
    int n;
    int m;
    level = rows;
    n = count;
    for (int step = 0; step < 10; step++) begin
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

  // one row of a tap: the operand, inverted where the digit is negative
  function automatic sum_t tap_row(input logic [13:0] operand, input int tap, input int r,
                                   input logic used, input logic negative, input int width);
    logic [13:0] mask;
    mask = 14'((1 << width) - 1);
    return sum_t'(14'((operand ^ {14{negative}}) & mask & {14{used}})) << TAP_SHIFT[tap][r];
  endfunction

  // Both phases of a five-sample window: E = K3 x0 + K2 x1 + K1 x2 + K0 x3 and
  // O = K0 x1 + K1 x2 + K2 x3 + K3 x4, plus the constant. K1 x2 is shared.
  // Each phase leaves as two carry-save pairs, so that no tree is deeper than
  // about fifteen rows in one stage: {O inner, O outer, E inner, E outer}.
  function automatic logic [8*SUM_W-1:0] window_taps(input logic [13:0] x [5], input logic [7:0] used [4],
                                                     input logic [7:0] negative [4], input int width,
                                                     input sum_t constant);
    sum_t rows [16];
    int count;
    logic [13:0] outer3;
    logic [13:0] outer2;
    logic [13:0] inner0;
    logic [2*SUM_W-1:0] centre;
    logic [2*SUM_W-1:0] parts [4];

    // K1 x2
    count = 0;
    for (int r = 0; r < 16; r++) begin
      rows[r] = '0;
    end
    for (int r = 0; r < 8; r++) begin
      if (TAP_SHIFT[1][r] >= 0) begin
        rows[count] = tap_row(x[2], 1, r, used[1][r], negative[1][r], width);
        count++;
      end
    end
    centre = compress(rows, count);

    // outer taps with the constant, then K0 with the centre
    for (int phase = 0; phase < 2; phase++) begin
      outer3 = (phase == 0) ? x[0] : x[4];
      outer2 = (phase == 0) ? x[1] : x[3];
      inner0 = (phase == 0) ? x[3] : x[1];
      count = 0;
      for (int r = 0; r < 8; r++) begin
        if (TAP_SHIFT[3][r] >= 0) begin
          rows[count] = tap_row(outer3, 3, r, used[3][r], negative[3][r], width);
          count++;
        end
      end
      for (int r = 0; r < 8; r++) begin
        if (TAP_SHIFT[2][r] >= 0) begin
          rows[count] = tap_row(outer2, 2, r, used[2][r], negative[2][r], width);
          count++;
        end
      end
      rows[count] = constant;
      count++;
      parts[2*phase] = compress(rows, count);
      count = 0;
      for (int r = 0; r < 8; r++) begin
        if (TAP_SHIFT[0][r] >= 0) begin
          rows[count] = tap_row(inner0, 0, r, used[0][r], negative[0][r], width);
          count++;
        end
      end
      rows[count] = centre[SUM_W-1:0];
      rows[count+1] = centre[2*SUM_W-1:SUM_W];
      count += 2;
      parts[2*phase+1] = compress(rows, count);
    end
    return {parts[3], parts[2], parts[1], parts[0]};
  endfunction

  // (sum of four rows) >>> 14; the upper half is added both ways while the
  // lower half only makes its carry
  function automatic logic [13:0] rounded(input logic [4*SUM_W-1:0] rows);
    sum_t level [16];
    logic [14:0] low;
    logic [13:0] high;
    logic [13:0] high_carry;
    for (int k = 0; k < 16; k++) begin
      level[k] = (k < 4) ? rows[SUM_W*(k%4) +: SUM_W] : '0;
    end
    {level[1], level[0]} = compress(level, 4);
    low = 15'(level[0][13:0]) + 15'(level[1][13:0]);
    high = level[0][SUM_W-1:14] + level[1][SUM_W-1:14];
    high_carry = level[0][SUM_W-1:14] + level[1][SUM_W-1:14] + 14'd1;
    return low[14] ? high_carry : high;
  endfunction

  function automatic logic [47:0] replicate(input logic [47:0] word, input logic top, input logic bottom,
                                            input logic left, input logic right);
    logic [11:0] s00;
    logic [11:0] s01;
    logic [11:0] s10;
    logic [11:0] s11;
    {s11, s10, s01, s00} = word;
    if (top) begin
      s10 = s00;
      s11 = s01;
    end
    if (bottom) begin
      s00 = s10;
      s01 = s11;
    end
    if (left) begin
      s01 = s00;
      s11 = s10;
    end
    if (right) begin
      s00 = s01;
      s10 = s11;
    end
    return {s11, s10, s01, s00};
  endfunction

  function automatic logic [1:0] last_block_of(input logic [2:0] level);
    case (level)
      3'd3: return 2'd1;
      3'd4: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // corner quads, written with the reconstruction
  logic [47:0] corner [4];

  always_ff @(posedge clk) begin
    if (corner_write) begin
      corner[corner_pos] <= corner_data;
    end
  end

  // Window fetch: rows of the block window, one recon word a read. Rows 0 to 2
  // of the next block are fetched during the current block, each once the
  // current block has issued the quad rows that still read its slot row.

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_START,
    FETCH_BODY,
    FETCH_AHEAD,
    FETCH_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [2:0]   fetch_level;
  logic [1:0]   fetch_by;
  logic [1:0]   fetch_bx;
  logic [2:0]   fetch_row;
  logic [2:0]   fetch_col;
  logic [2:0]   current_row;
  logic         current_done;

  logic [1:0] fetch_last_block;
  logic       fetch_top;
  logic       fetch_bottom;
  logic       fetch_left;
  logic       fetch_right;
  logic [2:0] col_first;
  logic [2:0] col_last;
  logic [2:0] row_last;
  logic       gate_open;
  logic       issue_first;
  logic       issue_last;

  assign fetch_last_block = last_block_of(fetch_level);
  assign fetch_top = (fetch_by == 2'd0);
  assign fetch_bottom = (fetch_by == fetch_last_block);
  assign fetch_left = (fetch_bx == 2'd0);
  assign fetch_right = (fetch_bx == fetch_last_block);
  assign col_first = fetch_left ? 3'd1 : 3'd0;
  assign col_last = fetch_right ? 3'd4 : 3'd5;
  assign row_last = (fetch_state == FETCH_BODY) ? (fetch_bottom ? 3'd4 : 3'd5) : 3'd2;
  assign gate_open = (fetch_state != FETCH_AHEAD) | current_done | (current_row >= {fetch_row[1:0], 1'b0} + 3'd2);
  assign issue_first = issue_valid & (issue_row == 3'd0) & (issue_col == 3'd0);
  assign issue_last = issue_valid & (issue_row == issue_col)
                    & (issue_row == ((issue_level == 3'd1) ? 3'd3 : 3'd7));

  assign fetch_req = ((fetch_state == FETCH_START) | (fetch_state == FETCH_BODY) | (fetch_state == FETCH_AHEAD))
                   & gate_open;
  assign fetch_sram = ~fetch_level[0];

  // source quad of the read
  logic [4:0] source_y;
  logic [4:0] source_x;

  assign source_y = {1'b0, fetch_by, 2'b00} + {2'd0, fetch_row} - 5'd1;
  assign source_x = {1'b0, fetch_bx, 2'b00} + {2'd0, fetch_col} - 5'd1;

  always_comb begin
    case (fetch_level)
      3'd2: fetch_addr = {4'd0, source_y[1:0], source_x[1:0]};
      3'd3: fetch_addr = {2'd0, source_y[2:0], source_x[2:0]};
      default: fetch_addr = {source_y[3:0], source_x[3:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      fetch_level <= 3'd0;
      fetch_by <= 2'd0;
      fetch_bx <= 2'd0;
      fetch_row <= 3'd0;
      fetch_col <= 3'd0;
      current_row <= 3'd0;
      current_done <= 1'b0;
    end else begin
      // progress of the block being issued
      if (level_go || issue_first) begin
        current_row <= 3'd0;
        current_done <= 1'b0;
      end else if (issue_valid) begin
        current_row <= issue_row;
        current_done <= issue_last;
      end

      if (level_go) begin
        fetch_level <= go_level;
        fetch_by <= 2'd0;
        fetch_bx <= 2'd0;
        fetch_row <= 3'd1;
        fetch_col <= 3'd3;
        fetch_state <= (go_level >= 3'd2) ? FETCH_START : FETCH_IDLE;
      end else if (fetch_state == FETCH_WAIT) begin
        if (issue_first) begin
          fetch_row <= 3'd3;
          fetch_col <= fetch_left ? 3'd1 : 3'd0;
          fetch_state <= FETCH_BODY;
        end
      end else if (fetch_req && fetch_state == FETCH_START) begin
        // column by column, so that the first quads find their columns in time
        if (fetch_row == 3'd1) begin
          fetch_row <= 3'd2;
        end else if (fetch_col != col_last) begin
          fetch_row <= 3'd1;
          fetch_col <= fetch_col + 3'd1;
        end else begin
          fetch_row <= 3'd3;
          fetch_col <= fetch_left ? 3'd1 : 3'd0;
          fetch_state <= FETCH_BODY;
        end
      end else if (fetch_req) begin
        if (fetch_col != col_last) begin
          fetch_col <= fetch_col + 3'd1;
        end else if (fetch_row != row_last) begin
          fetch_row <= fetch_row + 3'd1;
          fetch_col <= col_first;
        end else begin
          case (fetch_state)
            FETCH_BODY: begin
              if (fetch_bottom && fetch_right) begin
                fetch_state <= FETCH_IDLE;
              end else begin
                // next block in raster order
                if (fetch_right) begin
                  fetch_bx <= 2'd0;
                  fetch_by <= fetch_by + 2'd1;
                  fetch_row <= 3'd0;
                  fetch_col <= 3'd1;
                end else begin
                  fetch_bx <= fetch_bx + 2'd1;
                  fetch_row <= fetch_top ? 3'd1 : 3'd0;
                  fetch_col <= 3'd0;
                end
                fetch_state <= FETCH_AHEAD;
              end
            end
            default: begin
              fetch_state <= FETCH_WAIT;
            end
          endcase
        end
      end
    end
  end

  // write command, three cycles behind the request
  // The stages are packed so that synthesis keeps each under its own index
  // rather than folding them into one memory word.
  logic [2:0][5:0] command_rows;
  logic [2:0][5:0] command_cols;
  logic [2:0][3:0] command_edges;
  logic [2:0]      command_valid;
  logic [1:0]      command_sram;
  logic [47:0]     fetch_data;
  logic [5:0]      request_rows;
  logic [5:0]      request_cols;

  always_comb begin
    request_rows = 6'd1 << fetch_row;
    request_cols = 6'd1 << fetch_col;
    if (fetch_row == 3'd1 && fetch_top) begin
      request_rows[0] = 1'b1;
    end
    if (fetch_row == 3'd4 && fetch_bottom) begin
      request_rows[5] = 1'b1;
    end
    if (fetch_col == 3'd1 && fetch_left) begin
      request_cols[0] = 1'b1;
    end
    if (fetch_col == 3'd4 && fetch_right) begin
      request_cols[5] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 3'd0;
    end else begin
      command_valid <= {command_valid[1:0], fetch_req};
    end
  end

  always_ff @(posedge clk) begin
    command_rows[0] <= request_rows;
    command_cols[0] <= request_cols;
    command_edges[0] <= {fetch_top, fetch_bottom, fetch_left, fetch_right};
    command_sram <= {command_sram[0], fetch_sram};
    for (int k = 1; k < 3; k++) begin
      command_rows[k] <= command_rows[k-1];
      command_cols[k] <= command_cols[k-1];
      command_edges[k] <= command_edges[k-1];
    end
    fetch_data <= command_sram[1] ? recon_data1 : recon_data0;
  end

  // corner load two cycles after level_go, after the last L0 quad is captured
  logic [1:0] corner_wait;
  logic       corner_load;
  logic [2:0] corner_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_wait <= 2'd0;
    end else begin
      corner_wait <= {corner_wait[0], level_go};
    end
  end

  assign corner_load = corner_wait[1];

  always_ff @(posedge clk) begin
    corner_level <= go_level;
  end

  // Window: 6x6 recon words, 12x12 samples of the level below around the block

  logic [47:0] window [6][6];
  logic [2:0]  corner_last;

  assign corner_last = (corner_level == 3'd1) ? 3'd3 : 3'd2;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 6; i++) begin
        if (corner_load && j <= corner_last && i <= corner_last) begin
          window[j][i] <= replicate(corner[{1'(j >= 2), 1'(i >= 2)}], j == 0, j == 3, i == 0, i == 3);
        end else if (command_valid[2] && command_rows[2][j] && command_cols[2][i]) begin
          window[j][i] <= replicate(fetch_data, (j == 0) && command_edges[2][3], (j == 5) && command_edges[2][2],
                                    (i == 0) && command_edges[2][1], (i == 5) && command_edges[2][0]);
        end
      end
    end
  end

  logic [11:0] sample [12][12];

  always_comb begin
    for (int y = 0; y < 12; y++) begin
      for (int x = 0; x < 12; x++) begin
        sample[y][x] = window[y/2][x/2][12*(2*(y%2) + x%2) +: 12];
      end
    end
  end

  // Stage 2: columns for the two vertical filters. The lead filter gives the
  // rightmost column of each quad; the start filter gives the first four
  // columns of the next quad row during the last four quads of a row.

  logic       s2_valid;
  logic       s2_preroll;
  logic [2:0] s2_level;
  logic [2:0] s2_row;
  logic [2:0] s2_col;
  logic [1:0] s2_by;
  logic [1:0] s2_bx;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_preroll <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
      s2_preroll <= issue_preroll;
    end
  end

  always_ff @(posedge clk) begin
    s2_level <= issue_preroll ? go_level : issue_level;
    s2_row <= issue_row;
    s2_col <= issue_col;
    s2_by <= issue_block_y;
    s2_bx <= issue_block_x;
  end

  logic [2:0] s2_last_quad;
  logic       s2_last_block;
  logic [3:0] lead_row;
  logic [3:0] lead_col;
  logic       start_active;
  logic [3:0] start_row;
  logic [1:0] start_col;
  logic [3:0] start_mask;

  assign s2_last_quad = (s2_level == 3'd1) ? 3'd3 : 3'd7;
  assign s2_last_block = (s2_by == last_block_of(s2_level)) & (s2_bx == last_block_of(s2_level));

  always_comb begin
    lead_row = s2_preroll ? 4'd0 : {1'b0, s2_row};
    lead_col = s2_preroll ? 4'd3 : {1'b0, s2_col} + 4'd4;
    start_active = s2_preroll
                 | (s2_valid & (s2_col >= s2_last_quad - 3'd3) & ~((s2_row == s2_last_quad) & s2_last_block));
    start_row = (s2_preroll || s2_row == s2_last_quad) ? 4'd0 : {1'b0, s2_row} + 4'd1;
    start_col = s2_preroll ? 2'd2 : 2'(s2_col - (s2_last_quad - 3'd3));
    start_mask = s2_preroll ? 4'b0111 : (start_active ? 4'd1 << start_col : 4'd0);
  end

  logic [11:0] lead_column [12];
  logic [11:0] start_column [12];
  logic [11:0] lead_sample [5];
  logic [11:0] start_sample [5];

  always_comb begin
    for (int y = 0; y < 12; y++) begin
      lead_column[y] = sample[y][lead_col];
      start_column[y] = sample[y][{2'd0, start_col}];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      lead_sample[e] <= lead_column[lead_row + 4'(e)];
      start_sample[e] <= start_column[start_row + 4'(e)];
    end
  end

  logic       s3_quad;
  logic       s3_row_first;
  logic       s3_lead_start;
  logic [3:0] s3_start_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_quad <= 1'b0;
      s3_lead_start <= 1'b0;
      s3_start_mask <= 4'd0;
    end else begin
      s3_quad <= s2_valid;
      s3_lead_start <= s2_preroll;
      s3_start_mask <= start_mask;
    end
  end

  always_ff @(posedge clk) begin
    s3_row_first <= (s2_col == 3'd0);
  end

  // Kernel digits, decoded once into flops. The kernel changes only between
  // planes, while no quad is in the filters.
  logic [7:0] tap_used [4];
  logic [7:0] tap_negative [4];
  sum_t       vert_constant;
  sum_t       horiz_constant;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int r = 0; r < 8; r++) begin
        tap_used[t][r] <= (TAP_DIGIT[t][r][kernel] != 0);
        tap_negative[t][r] <= (TAP_DIGIT[t][r][kernel] == -1);
      end
    end
    vert_constant <= VERT_CONST[kernel];
    horiz_constant <= HORIZ_CONST[kernel];
  end

  // Stage 3: vertical taps, carry-save

  logic [13:0] lead_window [5];
  logic [13:0] start_window [5];

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      lead_window[e] = {2'd0, lead_sample[e]};
      start_window[e] = {2'd0, start_sample[e]};
    end
  end

  logic [8*SUM_W-1:0] lead_cs;
  logic [8*SUM_W-1:0] start_cs;

  always_ff @(posedge clk) begin
    lead_cs <= window_taps(lead_window, tap_used, tap_negative, 12, vert_constant);
    start_cs <= window_taps(start_window, tap_used, tap_negative, 12, vert_constant);
  end

  logic       s4_quad;
  logic       s4_row_first;
  logic       s4_lead_start;
  logic [3:0] s4_start_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_quad <= 1'b0;
      s4_lead_start <= 1'b0;
      s4_start_mask <= 4'd0;
    end else begin
      s4_quad <= s3_quad;
      s4_lead_start <= s3_lead_start;
      s4_start_mask <= s3_start_mask;
    end
  end

  always_ff @(posedge clk) begin
    s4_row_first <= s3_row_first;
  end

  // Stage 4: vertical sums, rounded (V rows 2qy and 2qy+1), into the start
  // columns or the column shift register

  logic [27:0] lead_vert;
  logic [27:0] start_vert;
  logic [27:0] start_columns [4];
  logic [27:0] columns [5];

  assign lead_vert = {rounded(lead_cs[8*SUM_W-1:4*SUM_W]), rounded(lead_cs[4*SUM_W-1:0])};
  assign start_vert = {rounded(start_cs[8*SUM_W-1:4*SUM_W]), rounded(start_cs[4*SUM_W-1:0])};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (s4_start_mask[k]) begin
        start_columns[k] <= start_vert;
      end
    end
    if (s4_lead_start) begin
      start_columns[3] <= lead_vert;
    end
    if (s4_quad) begin
      for (int k = 0; k < 4; k++) begin
        columns[k] <= s4_row_first ? start_columns[k] : columns[k+1];
      end
      columns[4] <= lead_vert;
    end
  end

  // Stage 5: horizontal taps on the five columns, sign bit flipped

  logic [13:0] even_row [5];
  logic [13:0] odd_row [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      even_row[k] = columns[k][13:0] ^ 14'h2000;
      odd_row[k] = columns[k][27:14] ^ 14'h2000;
    end
  end

  logic [8*SUM_W-1:0] even_cs;
  logic [8*SUM_W-1:0] odd_cs;

  always_ff @(posedge clk) begin
    even_cs <= window_taps(even_row, tap_used, tap_negative, 14, horiz_constant);
    odd_cs <= window_taps(odd_row, tap_used, tap_negative, 14, horiz_constant);
  end

  logic [2:0] s6_level;
  logic [2:0] s5_level;
  logic [2:0] s4_level;
  logic [2:0] s3_level;

  always_ff @(posedge clk) begin
    s3_level <= s2_level;
    s4_level <= s3_level;
    s5_level <= s4_level;
    s6_level <= s5_level;
  end

  // Stage 6: horizontal sums, rounded; the clamp to 0..4095 follows in the
  // residual stage. L0 is predicted from zero.

  always_ff @(posedge clk) begin
    if (s6_level == 3'd0) begin
      prediction <= 56'd0;
    end else begin
      prediction <= {rounded(odd_cs[8*SUM_W-1:4*SUM_W]), rounded(odd_cs[4*SUM_W-1:0]),
                     rounded(even_cs[8*SUM_W-1:4*SUM_W]), rounded(even_cs[4*SUM_W-1:0])};
    end
  end

  // Window checks: every word a filter reads belongs to the block it serves

  logic [6:0] window_tag [6][6];
  logic [6:0] command_tag [3];

  always_ff @(posedge clk) begin
    command_tag[0] <= {fetch_level, fetch_by, fetch_bx};
    command_tag[1] <= command_tag[0];
    command_tag[2] <= command_tag[1];
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 6; i++) begin
        if (corner_load && j <= corner_last && i <= corner_last) begin
          window_tag[j][i] <= {corner_level, 4'd0};
        end else if (command_valid[2] && command_rows[2][j] && command_cols[2][i]) begin
          window_tag[j][i] <= command_tag[2];
        end
      end
    end
  end

  logic [1:0] s2_next_by;
  logic [1:0] s2_next_bx;

  assign s2_next_by = (s2_bx == last_block_of(s2_level)) ? s2_by + 2'd1 : s2_by;
  assign s2_next_bx = (s2_bx == last_block_of(s2_level)) ? 2'd0 : s2_bx + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst && (s2_valid || s2_preroll) && s2_level != 3'd0) begin
      for (int e = 0; e < 5; e++) begin
        assert (window_tag[(lead_row + 4'(e)) / 2][lead_col / 2]
                == {s2_level, s2_preroll ? 4'd0 : {s2_by, s2_bx}});
        if (start_active) begin
          assert (window_tag[(start_row + 4'(e)) / 2][start_col / 2]
                  == {s2_level, (s2_preroll || s2_row != s2_last_quad) ? (s2_preroll ? 4'd0 : {s2_by, s2_bx})
                                                                         : {s2_next_by, s2_next_bx}});
        end
      end
    end
    if (!rst && issue_first && (issue_block_y != 2'd0 || issue_block_x != 2'd0)) begin
      assert (fetch_state == FETCH_WAIT);
    end
  end

endmodule
