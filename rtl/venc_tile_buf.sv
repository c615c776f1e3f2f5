// Tile buffer pairs

module venc_tile_buf (
  input  logic         clk,
  input  logic         rst,

  // loader
  output logic         load_pair,
  output logic         load_free,
  input  logic         receiving,
  input  logic         load_done,
  input  logic [1:0]   load_type,
  input  logic         wr_req,
  input  logic         wr_odd,
  input  logic [7:0]   wr_addr,
  input  logic [95:0]  wr_data,

  // down pass
  output logic         down_ready,
  input  logic         down_start,
  input  logic         down_done,
  input  logic         down_rd_req,
  input  logic [7:0]   down_rd_addr,
  output logic [191:0] down_rd_data,

  // up pass
  output logic         up_ready,
  output logic         up_pair,
  output logic [1:0]   up_type,
  input  logic         up_start,
  input  logic         up_release,
  input  logic         up_rd_req,
  input  logic [7:0]   up_rd_addr,
  output logic [191:0] up_rd_data,

  output logic         holding,

  // SRAM pins, u_tile0 to u_tile3
  output logic [3:0]   tile_ce,
  output logic [3:0]   tile_we,
  output logic [31:0]  tile_addr,
  output logic [127:0] tile_wdata,
  input  logic [511:0] tile_rdata
);

  typedef enum logic [2:0] {
    FREE,
    FULL,
    DOWN,
    READY,
    UP
  } pair_state_t;

  // Packed, so that synthesis does not build a memory whose read ports take
  // unnamed copies of the pointer flops.
  pair_state_t [1:0] pair_state;
  logic [1:0][1:0]   pair_type;
  logic              load_ptr;
  logic              down_ptr;
  logic              up_ptr;

  // pair states
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_state[0] <= FREE;
      pair_state[1] <= FREE;
      load_ptr <= 1'b0;
      down_ptr <= 1'b0;
      up_ptr <= 1'b0;
    end else begin
      if (load_done) begin
        pair_state[load_ptr] <= FULL;
        load_ptr <= ~load_ptr;
      end
      if (down_start) begin
        pair_state[down_ptr] <= DOWN;
      end
      if (down_done) begin
        pair_state[down_ptr] <= READY;
        down_ptr <= ~down_ptr;
      end
      if (up_start) begin
        pair_state[up_ptr] <= UP;
      end
      if (up_release) begin
        pair_state[up_ptr] <= FREE;
        up_ptr <= ~up_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      pair_type[load_ptr] <= load_type;
    end
  end

  assign load_pair = load_ptr;
  assign load_free = (pair_state[load_ptr] == FREE) & ~receiving;
  assign down_ready = (pair_state[down_ptr] == FULL);
  assign up_ready = (pair_state[up_ptr] == READY);
  assign up_pair = up_ptr;
  assign up_type = pair_type[up_ptr];
  assign holding = (pair_state[0] != FREE) | (pair_state[1] != FREE);

  // SRAM inputs straight from flops
  logic [95:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ce <= 4'd0;
      tile_we <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        tile_we[s] <= wr_req & (load_ptr == s[1]) & (wr_odd == s[0]);
        tile_ce[s] <= (wr_req & (load_ptr == s[1]) & (wr_odd == s[0]))
                    | (down_rd_req & (down_ptr == s[1]))
                    | (up_rd_req & (up_ptr == s[1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (wr_req && load_ptr == s[1]) begin
        tile_addr[8*s +: 8] <= wr_addr;
      end else if (down_ptr == s[1] && down_rd_req) begin
        tile_addr[8*s +: 8] <= down_rd_addr;
      end else begin
        tile_addr[8*s +: 8] <= up_rd_addr;
      end
    end
    if (wr_req) begin
      wdata_q <= wr_data;
    end
  end

  // 16-bit containers with the upper four bits zero
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tile_wdata[16*j +: 16] = {4'd0, wdata_q[12*j +: 12]};
    end
  end

  // read data, two cycles after the request; the data selects are copies of
  // the pair pointers that keep the 256-bit muxes off the address fan-out
  logic [1:0] down_wait;
  logic [1:0] up_wait;
  logic       down_data_pair;
  logic       up_data_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      down_wait <= 2'd0;
      up_wait <= 2'd0;
    end else begin
      down_wait <= {down_wait[0], down_rd_req};
      up_wait <= {up_wait[0], up_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    if (down_wait[0]) begin
      down_data_pair <= down_ptr;
    end
    if (up_wait[0]) begin
      up_data_pair <= up_ptr;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (down_wait[1]) begin
        down_rd_data[12*j +: 12] <= tile_rdata[256*down_data_pair + 16*j +: 12];
        down_rd_data[96 + 12*j +: 12] <= tile_rdata[256*down_data_pair + 128 + 16*j +: 12];
      end
      if (up_wait[1]) begin
        up_rd_data[12*j +: 12] <= tile_rdata[256*up_data_pair + 16*j +: 12];
        up_rd_data[96 + 12*j +: 12] <= tile_rdata[256*up_data_pair + 128 + 16*j +: 12];
      end
    end
  end

  // the three users of a pair never meet
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_req && down_rd_req && load_ptr == down_ptr));
      assert (!(wr_req && up_rd_req && load_ptr == up_ptr));
      assert (!(down_rd_req && up_rd_req && down_ptr == up_ptr));
      assert (!(wr_req && pair_state[load_ptr] != FREE));
    end
  end

endmodule
