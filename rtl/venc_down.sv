// Echelon builder

module venc_down (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  output logic         done,
  output logic         active,

  // tile buffer pair reads, data three cycles after the request
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic [191:0] rd_data,

  // originals for the up pass, data registered three cycles after the request
  input  logic         up_rd_req,
  input  logic [7:0]   up_rd_addr,
  output logic [95:0]  up_rd_data,

  // u_echelon pins
  output logic         echelon_ce,
  output logic         echelon_we,
  output logic [7:0]   echelon_addr,
  output logic [127:0] echelon_wdata,
  input  logic [127:0] echelon_rdata
);

  localparam logic [7:0] BASE_L2 = 8'd128;
  localparam logic [7:0] BASE_L1 = 8'd160;
  localparam logic [7:0] BASE_L0 = 8'd168;

  function automatic logic [11:0] box(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c, input logic [11:0] d);
    logic [13:0] sum;
    sum = 14'(a) + 14'(b) + 14'(c) + 14'(d) + 14'd2;
    return sum[13:2];
  endfunction

  // Reads go in Morton order of (row pair, word) with the bits, lowest first,
  // row 0, row 1, word 0, row 2, word 1, row 3, word 2, row 4, so that the
  // four children of every box average arrive together and no level needs a
  // line buffer.
  logic       reading;
  logic [7:0] count;
  logic [4:0] read_row;
  logic [2:0] read_word;

  assign read_row = {count[7], count[5], count[3], count[1], count[0]};
  assign read_word = {count[6], count[4], count[2]};
  assign rd_req = reading;
  assign rd_addr = {read_row, read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      count <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      count <= 8'd0;
    end else if (reading) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  // position of each read, delayed to its data
  logic [2:0] data_valid;
  logic [7:0] data_pos [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 3'd0;
    end else begin
      data_valid <= {data_valid[1:0], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    data_pos[0] <= {read_row, read_word};
    data_pos[1] <= data_pos[0];
    data_pos[2] <= data_pos[1];
  end

  // L3: four samples of one row a read
  logic        l3_valid;
  logic [4:0]  l3_row;
  logic [2:0]  l3_word;
  logic [47:0] l3_samples;
  logic [47:0] l3_even;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= data_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    {l3_row, l3_word} <= data_pos[2];
    for (int k = 0; k < 4; k++) begin
      l3_samples[12*k +: 12] <= box(rd_data[24*k +: 12], rd_data[24*k + 12 +: 12],
                                    rd_data[96 + 24*k +: 12], rd_data[96 + 24*k + 12 +: 12]);
    end
    if (l3_valid && !l3_row[0]) begin
      l3_even <= l3_samples;
    end
  end

  // L2: two samples from each L3 word
  logic        l2_valid;
  logic [4:0]  l2_row;
  logic [2:0]  l2_word;
  logic [23:0] l2_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l3_valid & l3_row[0];
    end
  end

  always_ff @(posedge clk) begin
    l2_row <= l3_row;
    l2_word <= l3_word;
    for (int k = 0; k < 2; k++) begin
      l2_samples[12*k +: 12] <= box(l3_even[24*k +: 12], l3_even[24*k + 12 +: 12],
                                    l3_samples[24*k +: 12], l3_samples[24*k + 12 +: 12]);
    end
  end

  // L2 word assembly, row from row bit 1 and columns from word bit 0; the
  // previous pair is the upper row half of the next L1 box
  logic [95:0] l2_word_data;
  logic [23:0] l2_last;
  logic        l1_valid;
  logic [4:0]  l1_row;
  logic [2:0]  l1_word;
  logic [11:0] l1_sample;

  // Write each slot through a constant select. Yosys turns a variable
  // part-select on the left into a select with a negative index, which is
  // truncated by Verilator, and the netlist simulation then keeps only slot 0.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (l2_valid && {l2_row[1], l2_word[0]} == 2'(k)) begin
        l2_word_data[24*k +: 24] <= l2_samples;
      end
    end
    if (l2_valid) begin
      l2_last <= l2_samples;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= l2_valid & l2_row[1];
    end
  end

  always_ff @(posedge clk) begin
    l1_row <= l2_row;
    l1_word <= l2_word;
    l1_sample <= box(l2_last[11:0], l2_last[23:12], l2_samples[11:0], l2_samples[23:12]);
  end

  // L1 word assembly, row from row bit 2 and columns from word bits 1:0; the
  // last three samples are the rest of the next L0 box
  logic [95:0] l1_word_data;
  logic [35:0] l1_last;
  logic        l0_valid;
  logic [4:0]  l0_row;
  logic [2:0]  l0_word;
  logic [11:0] l0_sample;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (l1_valid && {l1_row[2], l1_word[1:0]} == 3'(k)) begin
        l1_word_data[12*k +: 12] <= l1_sample;
      end
    end
    if (l1_valid) begin
      l1_last <= {l1_sample, l1_last[35:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= l1_valid & l1_row[2] & l1_word[0];
    end
  end

  always_ff @(posedge clk) begin
    l0_row <= l1_row;
    l0_word <= l1_word;
    l0_sample <= box(l1_last[11:0], l1_last[23:12], l1_last[35:24], l1_sample);
  end

  // L0 word assembly, row from row bit 3 and columns from word bits 2:1
  logic [95:0] l0_word_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (l0_valid && {l0_row[3], l0_word[2:1]} == 3'(k)) begin
        l0_word_data[12*k +: 12] <= l0_sample;
      end
    end
  end

  // Words for the echelon port. An L3 word comes with every other read and
  // goes at once; the L2, L1 and L0 words wait for the free cycles between.
  logic       write3;
  logic       write2;
  logic       write1;
  logic       write0;
  logic       ready2;
  logic       ready1;
  logic       ready0;
  logic [4:0] offset2;
  logic [2:0] offset1;
  logic       offset0;

  assign write3 = l3_valid & l3_row[0];
  assign write2 = ready2 & ~write3;
  assign write1 = ready1 & ~write3 & ~ready2;
  assign write0 = ready0 & ~write3 & ~ready2 & ~ready1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready2 <= 1'b0;
      ready1 <= 1'b0;
      ready0 <= 1'b0;
    end else begin
      ready2 <= (l2_valid & l2_row[1] & l2_word[0]) | (ready2 & ~write2);
      ready1 <= (l1_valid & l1_row[2] & (l1_word[1:0] == 2'd3)) | (ready1 & ~write1);
      ready0 <= (l0_valid & l0_row[3] & (l0_word[2:1] == 2'd3)) | (ready0 & ~write0);
    end
  end

  // Hold only the word offsets. Stored with their level bases, the constant
  // bits would be flops that synthesis removes.
  always_ff @(posedge clk) begin
    if (l2_valid && l2_row[1] && l2_word[0]) begin
      offset2 <= {l2_row[4:2], l2_word[2:1]};
    end
    if (l1_valid && l1_row[2] && l1_word[1:0] == 2'd3) begin
      offset1 <= {l1_row[4:3], l1_word[2]};
    end
    if (l0_valid && l0_row[3] && l0_word[2:1] == 2'd3) begin
      offset0 <= l0_row[4];
    end
  end

  // echelon pins, written by this pass and read by the up pass at other times
  logic [95:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      echelon_ce <= 1'b0;
      echelon_we <= 1'b0;
    end else begin
      echelon_we <= write3 | write2 | write1 | write0;
      echelon_ce <= write3 | write2 | write1 | write0 | up_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (write3) begin
      echelon_addr <= {1'b0, l3_row[4:1], l3_word};
      wdata_q <= {l3_samples, l3_even};
    end else if (write2) begin
      echelon_addr <= BASE_L2 + 8'(offset2);
      wdata_q <= l2_word_data;
    end else if (write1) begin
      echelon_addr <= BASE_L1 + 8'(offset1);
      wdata_q <= l1_word_data;
    end else if (write0) begin
      echelon_addr <= BASE_L0 + 8'(offset0);
      wdata_q <= l0_word_data;
    end else begin
      echelon_addr <= up_rd_addr;
    end
  end

  assign echelon_wdata = {32'd0, wdata_q};

  // original samples for the up pass
  logic [1:0] up_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_wait <= 2'd0;
    end else begin
      up_wait <= {up_wait[0], up_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    if (up_wait[1]) begin
      up_rd_data <= echelon_rdata[95:0];
    end
  end

  // pass state
  logic busy_pipe;

  assign busy_pipe = reading | (|data_valid) | l3_valid | l2_valid | l1_valid | l0_valid
                   | ready2 | ready1 | ready0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      active <= start | (active & busy_pipe);
      done <= active & ~busy_pipe;
    end
  end

  // a waiting word is never replaced, and the up pass never reads during the pass
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ready2 && !write2 && l2_valid && !l2_row[1] && !l2_word[0]));
      assert (!(ready1 && !write1 && l1_valid && l1_row[2] == 1'b0 && l1_word[1:0] == 2'd0));
      assert (!(ready0 && !write0 && l0_valid && l0_row[3] == 1'b0 && l0_word[2:1] == 2'd0));
      assert (!(up_rd_req && active));
    end
  end

endmodule
