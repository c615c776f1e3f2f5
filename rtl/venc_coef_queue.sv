// Coefficient queues and block descriptors

module venc_coef_queue (
  input  logic         clk,
  input  logic         rst,

  // block admission
  output logic         admit_ok,
  input  logic         admit,
  input  logic [2:0]   admit_level,
  input  logic         admit_first,
  input  logic         admit_last,
  input  logic [1:0]   admit_plane,
  input  logic [1:0]   admit_kernel,
  input  logic [31:0]  admit_tag,

  // quantized quads in coding order
  input  logic         in_valid,
  input  logic [59:0]  in_mag,
  input  logic [3:0]   in_neg,
  input  logic [5:0]   in_index,
  input  logic         in_block_last,

  // block stream to the coder
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [2:0]   blk_level,
  output logic [63:0]  blk_sigmap,
  output logic         blk_first,
  output logic         blk_last,
  output logic [1:0]   blk_plane,
  output logic [1:0]   blk_kernel,
  output logic [31:0]  blk_tag,

  // significant quads to the coder
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [63:0]  quad_coef,

  output logic         busy,

  // u_coefq0, u_coefq1 pins
  output logic [1:0]   rf_rd_en,
  output logic [13:0]  rf_rd_addr,
  input  logic [127:0] rf_rd_data,
  output logic [1:0]   rf_wr_en,
  output logic [13:0]  rf_wr_addr,
  output logic [63:0]  rf_wr_data
);

  function automatic logic [6:0] block_size(input logic [2:0] level);
    case (level)
      3'd0: return 7'd4;
      3'd1: return 7'd16;
      default: return 7'd64;
    endcase
  endfunction

  // Descriptors: block n sits in entry n mod 4 and its quads in queue n mod 2.
  // Plane type, kernel and tag sit in one of two plane entries. A plane's
  // first block takes the entry of the plane before the previous one, whose
  // blocks have left the descriptors, because the plane between them has more
  // than four blocks.
  // The arrays are packed so that synthesis keeps them as plain registers. As
  // memories, their read ports took unnamed copies of the pointer flops.
  logic [3:0][2:0]  desc_level;
  logic [3:0]       desc_first;
  logic [3:0]       desc_last;
  logic [3:0]       desc_entry;
  logic [1:0][1:0]  plane_type;
  logic [1:0][1:0]  plane_kernel;
  logic [1:0][31:0] plane_tag;
  logic             plane_entry;
  logic             entry_next;
  logic [3:0][63:0] desc_sigmap;
  logic [3:0][6:0]  desc_count;
  logic [3:0]       desc_complete;
  logic [3:0]       desc_sent;
  logic [3:0]       desc_fetched;

  logic [1:0]       alloc_ptr;
  logic [1:0]       fill_ptr;
  logic [1:0]       blk_ptr;
  logic [1:0]       read_ptr;
  logic [1:0]       free_ptr;
  logic [2:0]       used;
  logic [1:0][7:0]  reserved;
  logic [1:0][6:0]  write_addr;
  logic [1:0][6:0]  read_addr;
  logic [6:0]       read_left;
  logic             read_loaded;

  logic        significant;
  logic        fill_parity;
  logic [6:0]  final_count;
  logic        block_sent;
  logic        read_active;
  logic        read_finish;
  logic        read_issue;
  logic        read_parity;
  logic        release_entry;
  logic        pop;
  logic [1:0]  held;
  logic [1:0]  in_flight;
  logic [1:0]  flight_parity;
  logic        release_valid;
  logic        release_parity;
  logic [6:0]  release_words;
  logic [1:0]  read_taken;

  assign significant = (in_mag != 60'd0);
  assign fill_parity = fill_ptr[0];
  assign final_count = desc_count[fill_ptr] + 7'(significant);
  assign block_sent = blk_valid & blk_ready;
  assign read_parity = read_ptr[0];
  // a complete block takes one cycle to load its count, then one read a quad
  assign read_active = read_loaded & ~desc_fetched[read_ptr];
  assign read_finish = read_active & (read_left == 7'd0);
  assign pop = quad_valid & quad_ready;
  assign read_issue = read_active & ~read_finish
                    & ({1'b0, held} + {1'b0, in_flight[0]} + {1'b0, in_flight[1]} < 3'd3 + 3'(pop));
  assign release_entry = (used != 3'd0) & desc_sent[free_ptr] & desc_fetched[free_ptr];
  assign admit_ok = (used != 3'd4) & (reserved[alloc_ptr[0]] <= 8'd64);

  // descriptor fields
  assign entry_next = admit_first ? ~plane_entry : plane_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_entry <= 1'b0;
    end else if (admit) begin
      plane_entry <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admit && admit_first) begin
      plane_type[entry_next] <= admit_plane;
      plane_kernel[entry_next] <= admit_kernel;
      plane_tag[entry_next] <= admit_tag;
    end
    if (admit) begin
      desc_level[alloc_ptr] <= admit_level;
      desc_first[alloc_ptr] <= admit_first;
      desc_last[alloc_ptr] <= admit_last;
      desc_entry[alloc_ptr] <= entry_next;
      desc_sigmap[alloc_ptr] <= 64'd0;
      desc_count[alloc_ptr] <= 7'd0;
    end
    if (in_valid) begin
      if (significant) begin
        desc_sigmap[fill_ptr][in_index] <= 1'b1;
      end
      desc_count[fill_ptr] <= final_count;
    end
  end

  // pointers, flags and space
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 2'd0;
      fill_ptr <= 2'd0;
      blk_ptr <= 2'd0;
      read_ptr <= 2'd0;
      free_ptr <= 2'd0;
      used <= 3'd0;
      desc_complete <= 4'd0;
      desc_sent <= 4'd0;
      desc_fetched <= 4'd0;
      reserved[0] <= 8'd0;
      reserved[1] <= 8'd0;
      write_addr[0] <= 7'd0;
      write_addr[1] <= 7'd0;
      read_addr[0] <= 7'd0;
      read_addr[1] <= 7'd0;
      read_left <= 7'd0;
      read_loaded <= 1'b0;
      release_valid <= 1'b0;
      read_taken <= 2'd0;
    end else begin
      if (admit) begin
        alloc_ptr <= alloc_ptr + 2'd1;
        desc_complete[alloc_ptr] <= 1'b0;
        desc_sent[alloc_ptr] <= 1'b0;
        desc_fetched[alloc_ptr] <= 1'b0;
      end
      used <= used + 3'(admit) - 3'(release_entry);
      if (release_entry) begin
        free_ptr <= free_ptr + 2'd1;
      end

      // quads from the quantizer
      if (in_valid) begin
        if (significant) begin
          write_addr[fill_parity] <= write_addr[fill_parity] + 7'd1;
        end
        if (in_block_last) begin
          desc_complete[fill_ptr] <= 1'b1;
          fill_ptr <= fill_ptr + 2'd1;
        end
      end

      // block transfers
      if (block_sent) begin
        desc_sent[blk_ptr] <= 1'b1;
        blk_ptr <= blk_ptr + 2'd1;
      end

      // quad reads, block by block
      if (read_finish) begin
        desc_fetched[read_ptr] <= 1'b1;
        read_ptr <= read_ptr + 2'd1;
        read_loaded <= 1'b0;
      end else if (!read_loaded && desc_complete[read_ptr] && !desc_fetched[read_ptr]) begin
        read_left <= desc_count[read_ptr];
        read_loaded <= 1'b1;
      end else if (read_issue) begin
        read_left <= read_left - 7'd1;
        read_addr[read_parity] <= read_addr[read_parity] + 7'd1;
      end

      // Words reserved or held in each queue. Space given back is counted a
      // cycle late, which only delays an admission.
      release_valid <= in_valid & in_block_last;
      release_parity <= fill_parity;
      release_words <= block_size(desc_level[fill_ptr]) - final_count;
      read_taken <= {read_issue & read_parity, read_issue & ~read_parity};
      for (int p = 0; p < 2; p++) begin
        reserved[p] <= reserved[p]
                     + ((admit && alloc_ptr[0] == p[0]) ? 8'(block_size(admit_level)) : 8'd0)
                     - ((release_valid && release_parity == p[0]) ? 8'(release_words) : 8'd0)
                     - 8'(read_taken[p]);
      end
    end
  end

  // queue pins from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_wr_en <= 2'd0;
      rf_rd_en <= 2'd0;
    end else begin
      rf_wr_en <= {2{in_valid & significant}} & {fill_parity, ~fill_parity};
      rf_rd_en <= {2{read_issue}} & {read_parity, ~read_parity};
    end
  end

  always_ff @(posedge clk) begin
    rf_wr_addr <= {write_addr[1], write_addr[0]};
    rf_rd_addr <= {read_addr[1], read_addr[0]};
    for (int t = 0; t < 4; t++) begin
      rf_wr_data[16*t +: 16] <= in_neg[t] ? -16'(in_mag[15*t +: 15]) : 16'(in_mag[15*t +: 15]);
    end
  end

  // read data two cycles after the request, into a three-entry output buffer
  logic [63:0] buffer [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 2'd0;
      held <= 2'd0;
    end else begin
      in_flight <= {in_flight[0], read_issue};
      held <= held + 2'(in_flight[1]) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    flight_parity <= {flight_parity[0], read_parity};
    for (int k = 0; k < 3; k++) begin
      if (in_flight[1] && 2'(k) == held - 2'(pop)) begin
        buffer[k] <= rf_rd_data[64*flight_parity[1] +: 64];
      end else if (pop && k < 2) begin
        buffer[k] <= buffer[k+1];
      end
    end
  end

  assign quad_valid = (held != 2'd0);
  assign quad_coef = buffer[0];

  // head descriptor
  assign blk_valid = desc_complete[blk_ptr] & ~desc_sent[blk_ptr];
  assign blk_level = desc_level[blk_ptr];
  assign blk_sigmap = desc_sigmap[blk_ptr];
  assign blk_first = desc_first[blk_ptr];
  assign blk_last = desc_last[blk_ptr];
  assign blk_plane = plane_type[desc_entry[blk_ptr]];
  assign blk_kernel = plane_kernel[desc_entry[blk_ptr]];
  assign blk_tag = plane_tag[desc_entry[blk_ptr]];

  assign busy = (used != 3'd0) | (held != 2'd0) | (in_flight != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && used == 3'd0));
      assert (!(admit && used == 3'd4));
      assert (reserved[0] <= 8'd128 && reserved[1] <= 8'd128);
      for (int e = 0; e < 4; e++) begin
        if (admit && admit_first && 3'(2'(e - free_ptr)) < used) begin
          assert (desc_entry[e] != entry_next);
        end
      end
    end
  end

endmodule
