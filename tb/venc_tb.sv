`timescale 1ns/1ps

// Coucal-VENC top-level testbench

module venc_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_KERNEL      = 12'h014;
  localparam logic [11:0] REG_TAG         = 12'h018;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA  = 12'h020;
  localparam logic [11:0] REG_PLANE_COUNT = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h028;
  localparam logic [11:0] REG_QUANT       = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h5645_4E43;

  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_PAUSE  = 32'h0000_0002;
  localparam logic [31:0] CTRL_COMMIT = 32'h0000_0100;

  localparam logic [31:0] STATUS_IDLE            = 32'h1;
  localparam logic [31:0] STATUS_COMMIT_PENDING  = 32'h2;
  localparam logic [31:0] STATUS_CORE_IN_RESET   = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET_SEEN = 32'h8;

  localparam logic [31:0] IRQ_PLANE_DONE    = 32'h1;
  localparam logic [31:0] IRQ_PLANE_DROPPED = 32'h2;
  localparam logic [31:0] IRQ_TABLE_MISS    = 32'h4;

  // Case file limits
  localparam int MAX_BEATS    = 32768;
  localparam int MAX_WORDS    = 65536;
  localparam int MAX_WRITES   = 256;
  localparam int MAX_PLAN     = 1024;
  localparam int MAX_SEGMENTS = 4096;
  localparam int PLANE_BEATS  = 1024;

  // Input framing states: after a whole plane, inside a plane, discarding to the next first beat
  localparam int FRAME_BOUNDARY = 0;
  localparam int FRAME_INSIDE   = 1;
  localparam int FRAME_DISCARD  = 2;

  // Port timing
  localparam real DRIVE_DELAY   = 0.1;
  localparam real SAMPLE_LEAD   = 0.02;
  localparam real FABRIC_PERIOD = 2.5;

  // AHB outcomes
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT   = 3;
  localparam int AHB_WAIT_LIMIT = 200;

  // Packet results
  localparam int RESULT_PENDING  = -1;
  localparam int RESULT_MISMATCH = -2;
  localparam int RESULT_CUT      = -3;
  localparam int RESULT_LOST     = -4;
  localparam int RESULT_BOTH     = 2;

  localparam int MAX_FAILURES = 30;

  // Give up after this many core cycles without a transfer on either stream
  localparam int PLANE_LIMIT = 8000;

  // Allowance in fabric_clk cycles for irq to follow IRQ_STATUS
  localparam int IRQ_LIMIT = 16;

  // Clocks and resets
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Pixel stream
  logic [63:0] pix_tdata  = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast  = 1'b0;
  logic [2:0]  pix_tuser  = '0;

  // Bitstream
  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tready = 1'b0;
  logic        bs_tlast;
  logic        bs_tuser;

  // AHB-Lite
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  // Scan, off in functional mode
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;

  // Drive the stream inputs from module variables. Verilator does not
  // schedule logic on variables written inside a class function, so the
  // design would see these inputs one cycle late.
  logic [63:0] drive_pix_tdata = 0;
  logic  drive_pix_tvalid = 0;
  logic  drive_pix_tlast = 0;
  logic [2:0] drive_pix_tuser = 0;
  logic  drive_bs_tready = 0;

  // Relay the core reset and test_mode on an event for the same reason. With
  // test_mode high the reset reaches the logic without waiting for a clock edge.
  logic drive_core_rst_n = 1'b0;
  logic drive_test_mode = 1'b0;
  event pins_changed;

  always @(pins_changed) begin
    drive_core_rst_n = core_rst_n;
    drive_test_mode = test_mode;
  end

  venc dut (
    .core_clk      (core_clk),
    .core_rst_n    (drive_core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .pix_tdata     (drive_pix_tdata),
    .pix_tvalid    (drive_pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (drive_pix_tlast),
    .pix_tuser     (drive_pix_tuser),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (drive_bs_tready),
    .bs_tlast      (bs_tlast),
    .bs_tuser      (bs_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (drive_test_mode)
  );

  // Run settings
  string       test_name;
  int unsigned rng_state = 0;
  real         core_period = 0.0;
  real         core_high = 0.0;
  real         core_low = 0.0;
  real         core_offset = 0.0;
  real         fabric_offset = 0.0;
  real         watchdog_ns = 0.0;
  bit          clocks_start = 0;
  int          failures = 0;
  longint      core_cycle = 0;

  // Case data
  logic [71:0] input_beat [0:MAX_BEATS-1];
  logic [63:0] write_a    [0:MAX_WRITES-1];
  logic [63:0] write_b    [0:MAX_WRITES-1];
  logic [79:0] expect_a   [0:MAX_WORDS-1];
  logic [79:0] expect_b   [0:MAX_WORDS-1];
  logic [31:0] plan       [0:MAX_PLAN-1];
  int          input_count = 0;
  int          writes_a = 0;
  int          writes_b = 0;
  int          plane_count = 0;
  int          attempted_count = 0;
  int          plane_start [$];
  int          drop_beat [$];
  logic [31:0] tag_a = '0;
  logic [31:0] table_a [64];

  // Expected packets, in the order of the planes' first beats
  typedef struct {
    int          plane;
    int          alternatives;
    bit          setting0;
    bit          setting1;
    bit          own_tag0;
    bit          own_tag1;
    logic [31:0] tag0;
    logic [31:0] tag1;
    bit          header_only;
  } expect_t;

  expect_t exp_list [$];
  int      exp_result [$];
  longint  exp_done_cycle [$];
  int      exp_read = 0;

  // Pixel source
  typedef struct {
    int      id;
    int      first;
    int      count;
    bit      has_packet;
    expect_t packet;
  } segment_t;

  segment_t pix_queue [$];
  int       segment_next_id = 0;
  int       pix_position = 0;
  bit       pix_presenting = 0;
  bit       pix_hold = 0;
  bit       pix_block = 1;
  int       pix_gap_percent = 0;
  longint   pix_beats_accepted = 0;
  real      segment_first_time  [0:MAX_SEGMENTS-1];
  longint   segment_first_cycle [0:MAX_SEGMENTS-1];
  longint   segment_last_cycle  [0:MAX_SEGMENTS-1];
  int       segment_expect      [0:MAX_SEGMENTS-1];

  // Bitstream sink
  int     bs_ready_percent = 0;
  bit     bs_hold = 0;
  bit     bs_hold_after_header = 0;
  bit     bs_quiet = 1;
  bit     rx_open = 0;
  bit     rx_skipping = 0;
  int     rx_entry = 0;
  int     rx_beat = 0;
  bit     rx_alive0 = 0;
  bit     rx_alive1 = 0;
  bit     rx_reported = 0;
  int     rx_seq = 0;
  bit     rx_restart = 1;
  int     rx_header_seq = 0;
  bit     rx_header_restart = 0;
  int     packets_done = 0;
  longint bs_beats_received = 0;
  int     packets_since_reset = 0;
  int     packets_cut = 0;
  bit     checks_on = 0;

  // Core reset tracking
  int     core_low_edges = 0;
  int     core_resets_effective = 0;

  // Core-side samples, taken just before each core_clk edge
  logic        smp_pix_tvalid = '0;
  logic        smp_pix_tready = '0;
  logic        smp_bs_tvalid = '0;
  logic        smp_bs_tready = '0;
  logic [63:0] smp_bs_tdata = '0;
  logic [7:0]  smp_bs_tkeep = '0;
  logic        smp_bs_tlast = '0;
  logic        smp_bs_tuser = '0;
  logic        prev_bs_stalled = '0;
  logic [63:0] prev_bs_tdata = '0;
  logic [7:0]  prev_bs_tkeep = '0;
  logic        prev_bs_tlast = '0;
  logic        prev_bs_tuser = '0;

  // Fabric-side samples, taken just before each fabric_clk edge
  logic        smp_hready = '0;
  logic        smp_hreadyout = '0;
  logic        smp_hresp = '0;
  logic [31:0] smp_hrdata = '0;
  logic        smp_irq = '0;
  bit          hready_force = 0;

  // Tag of the settings copy that the last plane took, and the race trials
  logic [31:0] active_tag = '0;
  int          trial_offset  [$];
  int          trial_outcome [$];
  string       trial_kind    [$];

  // AHB master state
  int          ahb_request_count = 0;
  int          ahb_served_count = 0;
  bit          ahb_request_write = 0;
  logic [11:0] ahb_request_address = '0;
  logic [31:0] ahb_request_wdata = '0;
  logic [2:0]  ahb_request_size = '0;
  logic [31:0] ahb_result_rdata = '0;
  int          ahb_result_status = 0;
  int          ahb_result_waits = 0;
  int          ahb_drive_count = 0;
  int          ahb_addr_count = 0;
  real         ahb_addr_time = 0.0;
  real         ahb_resp_time = 0.0;
  int          core_access_count = 0;

  // Tasks live in a class so that Verilator compiles each one as its own function. Inlined into one
  // process, the register accesses of every run make a C++ function too large to compile quickly.
  class bench;

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    static function automatic string now();
      return $sformatf("%9.3f us", $realtime / 1000.0);
    endfunction

    static function automatic void note(string message);
      $display("[%s] %s", now(), message);
    endfunction

    static function automatic void fail_check(string message);
      failures++;
      $display("[%s] BENCH FAIL: %s", now(), message);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL: %0d checks failed, stopping", failures);
        $finish;
      end
    endfunction

    static task automatic finish_bench();
      if (failures == 0) begin
        note($sformatf("%0d packets checked, %0d planes sent", packets_done, segment_next_id));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed", failures);
      end
      $finish;
    endtask

    static function automatic string reg_name(logic [11:0] address);
      case (address)
        REG_ID:          return "ID";
        REG_CTRL:        return "CTRL";
        REG_STATUS:      return "STATUS";
        REG_IRQ_STATUS:  return "IRQ_STATUS";
        REG_IRQ_ENABLE:  return "IRQ_ENABLE";
        REG_KERNEL:      return "KERNEL";
        REG_TAG:         return "TAG";
        REG_TABLE_INDEX: return "TABLE_INDEX";
        REG_TABLE_DATA:  return "TABLE_DATA";
        REG_PLANE_COUNT: return "PLANE_COUNT";
        REG_DROP_COUNT:  return "DROP_COUNT";
        default: begin
          if (address >= REG_QUANT && address <= 12'h23C)
            return $sformatf("quantizer 0x%03h", address);
          return $sformatf("0x%03h", address);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------

    static function automatic int unsigned random_word();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    static function automatic int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random_word() % limit);
    endfunction

    static function automatic real random_real(real low, real high);
      return low + (high - low) * (real'(random_word() % 10000) / 10000.0);
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Move a pin change at least 30 ps away from both clocks' rising edges
    static task automatic avoid_clock_edges();
      real core_phase;
      real fabric_phase;
      repeat (4) begin
        core_phase = $realtime - core_offset;
        core_phase = core_phase - core_period * $floor(core_phase / core_period);
        fabric_phase = $realtime - fabric_offset;
        fabric_phase = fabric_phase - FABRIC_PERIOD * $floor(fabric_phase / FABRIC_PERIOD);
        if (core_phase > 0.03 && core_phase < core_period - 0.03 &&
            fabric_phase > 0.03 && fabric_phase < FABRIC_PERIOD - 0.03)
          return;
        #0.05;
      end
    endtask

    static function automatic void set_core_reset(logic level);
      core_rst_n = level;
      -> pins_changed;
    endfunction

    static function automatic void set_test_mode(logic level);
      test_mode = level;
      -> pins_changed;
    endfunction

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    static function automatic bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    // Apply the framing rules of the specification to the input beats
    static function automatic void parse_framing();
      int state;
      int count;
      logic first;
      logic last;
      plane_start.delete();
      drop_beat.delete();
      state = FRAME_DISCARD;
      count = 0;
      for (int beat = 0; beat < input_count; beat++) begin
        first = input_beat[beat][64];
        last = input_beat[beat][67];
        if (first) begin
          if (state == FRAME_INSIDE)
            drop_beat.push_back(beat);
          state = FRAME_INSIDE;
          count = 1;
          if (last) begin
            drop_beat.push_back(beat);
            state = FRAME_DISCARD;
          end
        end else if (state == FRAME_BOUNDARY) begin
          drop_beat.push_back(beat);
          state = FRAME_DISCARD;
        end else if (state == FRAME_INSIDE) begin
          count++;
          if (last && count == PLANE_BEATS) begin
            plane_start.push_back(beat - PLANE_BEATS + 1);
            state = FRAME_BOUNDARY;
          end else if (last || count == PLANE_BEATS) begin
            drop_beat.push_back(beat);
            state = FRAME_DISCARD;
          end
        end
      end
    endfunction

    // Prefix table entries as setting A writes them
    static function automatic void build_table();
      int index;
      index = 0;
      foreach (table_a[symbol])
        table_a[symbol] = 32'h0;
      for (int write = 0; write < writes_a; write++) begin
        if (write_a[write][43:32] == REG_TABLE_INDEX)
          index = write_a[write][5:0];
        if (write_a[write][43:32] == REG_TABLE_DATA) begin
          table_a[index] = write_a[write][31:0];
          index = (index + 1) % 64;
        end
      end
    endfunction

    static task automatic load_case(string name);
      string folder;
      string files [6];
      folder = {"tests/cases/", name, "/"};
      files = '{"plan.hex", "input.hex", "regs_a.hex", "regs_b.hex", "expect_a.hex", "expect_b.hex"};
      foreach (files[index]) begin
        if (!file_exists({folder, files[index]})) begin
          fail_check({"case file missing: ", folder, files[index]});
          finish_bench();
        end
      end

      // Read every file
      foreach (plan[index]) plan[index] = 32'hFFFF_FFFF;
      $readmemh({folder, "plan.hex"}, plan);
      $readmemh({folder, "input.hex"}, input_beat);
      $readmemh({folder, "regs_a.hex"}, write_a);
      $readmemh({folder, "regs_b.hex"}, write_b);
      $readmemh({folder, "expect_a.hex"}, expect_a);
      $readmemh({folder, "expect_b.hex"}, expect_b);

      // Check the plan against the limits
      input_count = plan[0];
      writes_a = plan[1];
      writes_b = plan[2];
      plane_count = plan[5];
      attempted_count = plan[6];
      if (plan[0] == 32'hFFFF_FFFF || input_count > MAX_BEATS || writes_a > MAX_WRITES || writes_b > MAX_WRITES ||
          plan[3] > MAX_WORDS || plan[4] > MAX_WORDS || plane_count < 1 || 7 + 5 * plane_count > MAX_PLAN) begin
        fail_check({"case plan out of range: ", folder, "plan.hex"});
        finish_bench();
      end

      // Check the framing rules against the model's plane list
      parse_framing();
      if (plane_start.size() != plane_count) begin
        fail_check($sformatf("framing rules find %0d well-formed planes, the case plan has %0d",
                             plane_start.size(), plane_count));
        finish_bench();
      end
      for (int p = 0; p < plane_count; p++) begin
        if (plane_start[p] != plan[7 + 4 * plane_count + p])
          fail_check($sformatf("plane %0d starts at beat %0d by the framing rules, at %0d in the case plan",
                               p, plane_start[p], plan[7 + 4 * plane_count + p]));
      end
      tag_a = setting_a_value(REG_TAG);
      build_table();
      note($sformatf("case %s: %0d input beats, %0d planes, %0d dropped by the framing rules, %0d+%0d register writes",
                     name, input_count, plane_count, drop_beat.size(), writes_a, writes_b));
    endtask

    // ------------------------------------------------------------------
    // Expected packets
    // ------------------------------------------------------------------

    static function automatic int expected_length(bit setting_b, int plane);
      return plan[7 + 4 * plane + (setting_b ? 3 : 1)];
    endfunction

    static function automatic logic [79:0] expected_word(bit setting_b, int plane, int beat);
      int base;
      base = plan[7 + 4 * plane + (setting_b ? 2 : 0)];
      return setting_b ? expect_b[base + beat] : expect_a[base + beat];
    endfunction

    static function automatic expect_t plain_packet(int plane, bit setting_b);
      expect_t entry;
      entry.plane = plane;
      entry.alternatives = 1;
      entry.setting0 = setting_b;
      entry.setting1 = setting_b;
      entry.own_tag0 = 0;
      entry.own_tag1 = 0;
      entry.tag0 = 0;
      entry.tag1 = 0;
      entry.header_only = 0;
      return entry;
    endfunction

    static function automatic expect_t tagged_packet(int plane, bit setting_b, logic [31:0] tag);
      expect_t entry;
      entry = plain_packet(plane, setting_b);
      entry.own_tag0 = 1;
      entry.own_tag1 = 1;
      entry.tag0 = tag;
      entry.tag1 = tag;
      return entry;
    endfunction

    // Allow a second outcome for a plane that races a register write
    static function automatic expect_t either_packet(expect_t first, expect_t second);
      expect_t entry;
      entry = first;
      entry.alternatives = 2;
      entry.setting1 = second.setting0;
      entry.own_tag1 = second.own_tag0;
      entry.tag1 = second.tag0;
      return entry;
    endfunction

    static function automatic void keep_alternative(int index, int alternative);
      if (alternative == 1) begin
        exp_list[index].setting0 = exp_list[index].setting1;
        exp_list[index].own_tag0 = exp_list[index].own_tag1;
        exp_list[index].tag0 = exp_list[index].tag1;
      end
      exp_list[index].alternatives = 1;
    endfunction

    static function automatic bit keep_valid(logic [7:0] keep);
      return keep == 8'h01 || keep == 8'h03 || keep == 8'h07 || keep == 8'h0F ||
             keep == 8'h1F || keep == 8'h3F || keep == 8'h7F || keep == 8'hFF;
    endfunction

    static function automatic logic [79:0] patched_word(expect_t entry, int alternative, int beat);
      bit setting_b;
      bit own_tag;
      logic [79:0] word;
      setting_b = alternative ? entry.setting1 : entry.setting0;
      own_tag = alternative ? entry.own_tag1 : entry.own_tag0;
      word = expected_word(setting_b, entry.plane, beat);
      if (beat == 0) begin
        word[16] = rx_header_restart;
        word[31:24] = rx_header_seq[7:0];
        if (own_tag)
          word[63:32] = alternative ? entry.tag1 : entry.tag0;
      end
      return word;
    endfunction

    static function automatic bit beat_matches(expect_t entry, int alternative, int beat,
                                        logic [63:0] data, logic [7:0] keep, logic last, logic user);
      logic [79:0] word;
      logic [63:0] byte_mask;
      bit setting_b;
      setting_b = alternative ? entry.setting1 : entry.setting0;
      if (entry.header_only && beat > 0)
        return !user && (last ? keep_valid(keep) : keep == 8'hFF);
      if (beat >= expected_length(setting_b, entry.plane))
        return 0;
      word = patched_word(entry, alternative, beat);
      for (int index = 0; index < 8; index++)
        byte_mask[8 * index +: 8] = {8{word[64 + index]}};
      if (entry.header_only)
        return user == word[73] && ((data ^ word[63:0]) & byte_mask) == 0;
      return keep == word[71:64] && last == word[72] && user == word[73] && ((data ^ word[63:0]) & byte_mask) == 0;
    endfunction

    static function automatic string describe_alternative(expect_t entry, int alternative);
      bit setting_b;
      setting_b = alternative ? entry.setting1 : entry.setting0;
      if ((alternative ? entry.own_tag1 : entry.own_tag0))
        return $sformatf("setting %s with tag %08h", setting_b ? "B" : "A", alternative ? entry.tag1 : entry.tag0);
      return $sformatf("setting %s", setting_b ? "B" : "A");
    endfunction

    static function automatic void report_mismatch(logic [63:0] data, logic [7:0] keep, logic last, logic user);
      expect_t entry;
      logic [79:0] word;
      bit setting_b;
      entry = exp_list[rx_entry];
      fail_check($sformatf("packet %0d (plane %0d) beat %0d: got user %0b last %0b keep %02h data %016h",
                           rx_entry, entry.plane, rx_beat, user, last, keep, data));
      for (int alternative = 0; alternative < entry.alternatives; alternative++) begin
        setting_b = alternative ? entry.setting1 : entry.setting0;
        if (entry.header_only && rx_beat > 0) begin
          $display("    expected with %s: no bs_tuser, bs_tkeep all ones or contiguous on the last beat",
                   describe_alternative(entry, alternative));
        end else if (rx_beat >= expected_length(setting_b, entry.plane)) begin
          $display("    expected with %s: the packet ends after %0d beats", describe_alternative(entry, alternative),
                   expected_length(setting_b, entry.plane));
        end else begin
          word = patched_word(entry, alternative, rx_beat);
          $display("    expected with %s: user %0b last %0b keep %02h data %016h",
                   describe_alternative(entry, alternative),
                   word[73], word[72], word[71:64], word[63:0]);
        end
      end
    endfunction

    static function automatic void open_packet();
      rx_open = 1;
      rx_entry = exp_read;
      exp_read++;
      rx_beat = 0;
      rx_alive0 = 1;
      rx_alive1 = exp_list[rx_entry].alternatives > 1;
      rx_reported = 0;
      rx_header_seq = rx_seq;
      rx_header_restart = rx_restart;
      rx_seq = (rx_seq + 1) % 256;
      rx_restart = 0;
    endfunction

    static function automatic void close_packet();
      if (rx_alive0 && rx_alive1)
        exp_result[rx_entry] = RESULT_BOTH;
      else if (rx_alive0)
        exp_result[rx_entry] = 0;
      else if (rx_alive1)
        exp_result[rx_entry] = 1;
      else
        exp_result[rx_entry] = RESULT_MISMATCH;
      exp_done_cycle[rx_entry] = core_cycle;
      packets_done++;
      packets_since_reset++;
      rx_open = 0;
    endfunction

    static function automatic void bitstream_beat(logic [63:0] data, logic [7:0] keep, logic last, logic user);
      bit hit0;
      bit hit1;

      // Find the packet that the beat belongs to
      if (rx_open && user) begin
        fail_check($sformatf("packet %0d: bs_tuser high on beat %0d", rx_entry, rx_beat));
        rx_alive0 = 0;
        rx_alive1 = 0;
        close_packet();
      end
      if (!rx_open) begin
        if (!user) begin
          if (!rx_skipping)
            fail_check("bitstream beat outside a packet without bs_tuser");
          rx_skipping = 1;
          return;
        end
        rx_skipping = 0;
        if (exp_read >= exp_list.size()) begin
          fail_check("packet header with no plane sent that could give it");
          rx_skipping = 1;
          return;
        end
        open_packet();
      end

      // Compare against every outcome still possible
      hit0 = rx_alive0 && beat_matches(exp_list[rx_entry], 0, rx_beat, data, keep, last, user);
      hit1 = rx_alive1 && beat_matches(exp_list[rx_entry], 1, rx_beat, data, keep, last, user);
      if (!hit0 && !hit1 && !rx_reported) begin
        report_mismatch(data, keep, last, user);
        rx_reported = 1;
      end
      rx_alive0 = hit0;
      rx_alive1 = hit1;
      rx_beat++;
      bs_beats_received++;
      if (last)
        close_packet();
    endfunction

    // Everything in flight is lost when the core reset takes effect
    static function automatic void core_reset_effect();
      if (rx_open) begin
        exp_result[rx_entry] = RESULT_CUT;
        packets_cut++;
        rx_open = 0;
        note($sformatf("packet %0d cut short after %0d beats by the core reset", rx_entry, rx_beat));
      end
      for (int index = exp_read; index < exp_list.size(); index++)
        exp_result[index] = RESULT_LOST;
      exp_read = exp_list.size();
      rx_skipping = 0;
      rx_seq = 0;
      rx_restart = 1;
      packets_since_reset = 0;
      pix_block = 1;
      bs_quiet = 1;
      core_resets_effective++;
    endfunction

    // ------------------------------------------------------------------
    // Core-clock side
    // ------------------------------------------------------------------

    static function automatic void pixel_beat_accepted();
      segment_t segment;
      int index;
      if (pix_queue.size() == 0) begin
        fail_check("pixel transfer with no beat presented");
        return;
      end
      if (pix_block)
        fail_check("pixel beat accepted while input must be stopped");
      segment = pix_queue[0];
      if (pix_position == 0) begin
        segment_first_time[segment.id] = $realtime;
        segment_first_cycle[segment.id] = core_cycle;
        if (segment.has_packet) begin
          exp_list.push_back(segment.packet);
          exp_result.push_back(RESULT_PENDING);
          exp_done_cycle.push_back(0);
          index = exp_list.size() - 1;
          segment_expect[segment.id] = index;
          bs_quiet = 0;
        end
      end
      pix_position++;
      pix_beats_accepted++;
      pix_presenting = 0;
      if (pix_position == segment.count) begin
        segment_last_cycle[segment.id] = core_cycle;
        void'(pix_queue.pop_front());
        pix_position = 0;
      end
    endfunction

    static function automatic void core_edge();
      bit pix_transfer;
      bit bs_transfer;

      // Count core_clk edges since the reset pin fell
      if (!core_rst_n) begin
        core_low_edges++;
        if (core_low_edges == 4)
          core_reset_effect();
      end else begin
        core_low_edges = 0;
      end

      // Check the outputs after the reset has taken effect
      if (core_low_edges >= 4) begin
        if (smp_pix_tready)
          fail_check("pix_tready high after the core reset took effect");
        if (smp_bs_tvalid)
          fail_check("bs_tvalid high after the core reset took effect");
      end
      if (checks_on && pix_block && smp_pix_tready)
        fail_check("pix_tready high while input must be stopped");
      if (checks_on && bs_quiet && smp_bs_tvalid && core_low_edges < 4)
        fail_check("bs_tvalid high before any plane was sent after the core reset");

      // Check the bitstream stream rules
      if (checks_on && core_low_edges == 0 && prev_bs_stalled) begin
        if (!smp_bs_tvalid)
          fail_check("bs_tvalid fell without a transfer");
        else if (smp_bs_tdata != prev_bs_tdata || smp_bs_tkeep != prev_bs_tkeep ||
                 smp_bs_tlast != prev_bs_tlast || smp_bs_tuser != prev_bs_tuser)
          fail_check("bs_ payload changed while bs_tready was low");
      end
      prev_bs_stalled = smp_bs_tvalid && !smp_bs_tready;
      prev_bs_tdata = smp_bs_tdata;
      prev_bs_tkeep = smp_bs_tkeep;
      prev_bs_tlast = smp_bs_tlast;
      prev_bs_tuser = smp_bs_tuser;

      // Take the transfers of this edge
      pix_transfer = smp_pix_tvalid && smp_pix_tready;
      bs_transfer = smp_bs_tvalid && smp_bs_tready;
      if (pix_transfer)
        pixel_beat_accepted();
      if (bs_transfer && checks_on) begin
        bitstream_beat(smp_bs_tdata, smp_bs_tkeep, smp_bs_tlast, smp_bs_tuser);
        if (bs_hold_after_header && smp_bs_tuser) begin
          bs_hold = 1;
          bs_hold_after_header = 0;
        end
      end
    endfunction

    static function automatic void core_drive();
      logic [71:0] beat;

      // Present the next beat unless one is waiting
      if (!pix_presenting) begin
        if (pix_queue.size() > 0 && !(pix_position == 0 && pix_hold) && random_below(100) >= pix_gap_percent) begin
          beat = input_beat[pix_queue[0].first + pix_position];
          pix_tdata = beat[63:0];
          pix_tuser = beat[66:64];
          pix_tlast = beat[67];
          pix_tvalid = 1'b1;
          pix_presenting = 1;
        end else begin
          pix_tdata = {random_word(), random_word()};
          pix_tuser = random_word();
          pix_tlast = random_word();
          pix_tvalid = 1'b0;
        end
      end

      // Set the writer's readiness
      bs_tready = !bs_hold && random_below(100) < bs_ready_percent;
    endfunction

    static function automatic void core_sample();
      smp_pix_tvalid = pix_tvalid;
      smp_pix_tready = pix_tready;
      smp_bs_tvalid = bs_tvalid;
      smp_bs_tready = bs_tready;
      smp_bs_tdata = bs_tdata;
      smp_bs_tkeep = bs_tkeep;
      smp_bs_tlast = bs_tlast;
      smp_bs_tuser = bs_tuser;
    endfunction

    // ------------------------------------------------------------------
    // Fabric-clock side
    // ------------------------------------------------------------------

    // ------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------

    static function automatic void ahb_bus_idle();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = random_word();
      ahb_hwrite = random_word();
    endfunction

    // Serve one single transfer at a time
    static task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int status,
                              output int waits);
      int ticket;
      if (ahb_request_count != ahb_served_count)
        fail_check("bench error: overlapping AHB accesses");
      ahb_request_write = write;
      ahb_request_address = address;
      ahb_request_wdata = wdata;
      ahb_request_size = size;
      ticket = ahb_request_count + 1;
      ahb_request_count = ticket;
      wait (ahb_served_count == ticket);
      rdata = ahb_result_rdata;
      status = ahb_result_status;
      waits = ahb_result_waits;
    endtask

    static function automatic string access_kind(bit write);
      if (write)
        return "write";
      return "read";
    endfunction

    static function automatic string outcome_name(int outcome);
      case (outcome)
        0:       return "old";
        1:       return "new";
        default: return "mismatch";
      endcase
    endfunction

    static function automatic string setting_name(int outcome);
      case (outcome)
        0:       return "A";
        1:       return "B";
        default: return "neither";
      endcase
    endfunction

    static function automatic string status_name(int status);
      case (status)
        AHB_OKAY:      return "OKAY";
        AHB_ERROR:     return "ERROR";
        AHB_ABANDONED: return "abandoned";
        default:       return "timeout";
      endcase
    endfunction

    // Check the wait states that the interface promises for an OKAY response
    static function automatic void check_okay_waits(logic [11:0] address, int waits);
      if (address == REG_STATUS && waits != 1)
        fail_check($sformatf("STATUS answered with %0d wait states, expected one", waits));
      if (address != REG_STATUS && address <= REG_DROP_COUNT && waits < 1)
        fail_check($sformatf("%s answered without wait states", reg_name(address)));
    endfunction

    static task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int status);
      int waits;
      ahb_access(write, address, wdata, 3'd2, rdata, status, waits);
      if (status == AHB_OKAY) begin
        check_okay_waits(address, waits);
        if (address != REG_STATUS)
          core_access_count++;
      end
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      int status;
      reg_access(1, address, data, unused, status);
      if (status != AHB_OKAY)
        fail_check($sformatf("write of %08h to %s returned %s", data, reg_name(address), status_name(status)));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      int status;
      reg_access(0, address, 32'h0, data, status);
      if (status != AHB_OKAY)
        fail_check($sformatf("read of %s returned %s", reg_name(address), status_name(status)));
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string context_text);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail_check($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", context_text, reg_name(address),
                             data, value, mask));
    endtask

    static task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, input string context_text);
      logic [31:0] data;
      int status;
      int waits;
      ahb_access(write, address, wdata, size, data, status, waits);
      if (status != AHB_ERROR)
        fail_check($sformatf("%s: %s of %s returned %s, expected ERROR", context_text, access_kind(write),
                             reg_name(address), status_name(status)));
    endtask

    // Drive a cycle that is not a transfer to this slave, then check for a zero-wait OKAY
    static task automatic ahb_non_transfer(input bit select, input logic [1:0] trans, input bit hready_low,
                                    input string what);
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      ahb_hsel = select;
      ahb_htrans = trans;
      ahb_haddr = REG_TAG;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      hready_force = hready_low;
      if (hready_low)
        ahb_hready = 1'b0;
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      ahb_hwdata = 32'hDEAD_BEEF;
      ahb_bus_idle();
      hready_force = 0;
      ahb_hready = ahb_hreadyout;
      @(posedge fabric_clk);
      if (!smp_hreadyout || smp_hresp)
        fail_check($sformatf("%s: hreadyout %0b hresp %0b in the next cycle, expected a zero-wait OKAY",
                             what, smp_hreadyout, smp_hresp));
    endtask

    static task automatic load_settings(bit setting_b, bit with_table);
      logic [63:0] entry;
      int count;
      count = setting_b ? writes_b : writes_a;
      for (int index = 0; index < count; index++) begin
        entry = setting_b ? write_b[index] : write_a[index];
        if (!with_table && (entry[43:32] == REG_TABLE_INDEX || entry[43:32] == REG_TABLE_DATA))
          continue;
        reg_write(entry[43:32], entry[31:0]);
      end
    endtask

    static function automatic logic [31:0] table_entry(int symbol);
      return table_a[symbol];
    endfunction

    // Value that setting A writes to a register, else its reset value
    static function automatic logic [31:0] setting_a_value(logic [11:0] address);
      logic [31:0] value;
      value = 32'h0;
      if (address >= REG_QUANT && address[3:0] == 4'h0)
        value = 32'h1;
      if (address >= REG_QUANT && address[3:0] == 4'h4)
        value = 32'h0001_0000;
      for (int index = 0; index < writes_a; index++)
        if (write_a[index][43:32] == address && write_a[index][63:44] == 0)
          value = write_a[index][31:0];
      return value;
    endfunction

    static function automatic logic [31:0] quant_pattern(int index);
      logic [31:0] value;
      value = 32'h0001_0000 * index + 32'h0300 + index * 7;
      return value & ((index % 4 == 1) ? 32'h0001_FFFF : 32'h0000_FFFF);
    endfunction

    static function automatic logic [31:0] stored_entry(logic [31:0] written);
      logic [31:0] value;
      value = written & 32'h001F_FFFF;
      if (value[20:16] > 16)
        value[20:16] = 16;
      return value;
    endfunction

    // ------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------

    static task automatic wait_core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic wait_fabric_cycles(int count);
      repeat (count) @(posedge fabric_clk);
    endtask

    // Count cycles without a transfer on either stream
    static function automatic void stall_step(inout int cycles, inout longint mark);
      if (pix_beats_accepted + bs_beats_received != mark) begin
        mark = pix_beats_accepted + bs_beats_received;
        cycles = 0;
      end else begin
        cycles++;
      end
    endfunction

    static task automatic give_up(string what);
      fail_check({"timed out waiting for ", what});
      finish_bench();
    endtask

    static task automatic wait_segment_first(int id);
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      while (segment_first_cycle[id] < 0) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up($sformatf("the first beat of plane segment %0d", id));
      end
    endtask

    static task automatic wait_segment_beats(int id, int beats);
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      wait_segment_first(id);
      while (segment_last_cycle[id] < 0 && pix_queue.size() > 0 && pix_queue[0].id == id && pix_position < beats) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up($sformatf("beat %0d of plane segment %0d", beats, id));
      end
    endtask

    static task automatic wait_segment_last(int id);
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      while (segment_last_cycle[id] < 0) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up($sformatf("the last beat of plane segment %0d", id));
      end
    endtask

    static task automatic wait_source_idle();
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      while (pix_queue.size() > 0 || pix_presenting) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up("the pixel source to drain");
      end
    endtask

    static task automatic wait_pix_ready();
      int cycles;
      longint mark;
      int ready;
      cycles = 0;
      mark = -1;
      ready = 0;
      while (ready < 3) begin
        @(posedge core_clk);
        ready = smp_pix_tready ? ready + 1 : 0;
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up("pix_tready");
      end
    endtask

    static task automatic wait_packet(int index);
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      while (exp_result[index] == RESULT_PENDING) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up($sformatf("packet %0d", index));
      end
    endtask

    static task automatic wait_all_packets();
      int cycles;
      longint mark;
      cycles = 0;
      mark = -1;
      while (pix_queue.size() > 0 || pix_presenting || exp_read < exp_list.size() || rx_open) begin
        @(posedge core_clk);
        stall_step(cycles, mark);
        if (cycles > PLANE_LIMIT)
          give_up($sformatf("packets (%0d of %0d received)", packets_done, exp_list.size()));
      end
    endtask

    static task automatic wait_irq(logic level, int cycles, string what);
      int count;
      count = 0;
      while (smp_irq !== level) begin
        @(posedge fabric_clk);
        if (++count > cycles) begin
          fail_check($sformatf("%s: irq not %0b within %0d fabric_clk cycles", what, level, cycles));
          return;
        end
      end
    endtask

    static task automatic wait_idle(string what);
      logic [31:0] status;
      for (int poll = 0; poll < 2000; poll++) begin
        reg_read(REG_STATUS, status);
        if (status[0])
          return;
      end
      give_up({"STATUS.IDLE ", what});
    endtask

    // ------------------------------------------------------------------
    // Pixel source control
    // ------------------------------------------------------------------

    static function automatic int queue_segment(int first, int count, bit has_packet, expect_t packet);
      segment_t segment;
      segment.id = segment_next_id;
      segment.first = first;
      segment.count = count;
      segment.has_packet = has_packet;
      segment.packet = packet;
      segment_first_cycle[segment.id] = -1;
      segment_last_cycle[segment.id] = -1;
      segment_expect[segment.id] = -1;
      segment_next_id++;
      pix_queue.push_back(segment);
      return segment.id;
    endfunction

    static function automatic int queue_plane(expect_t packet);
      return queue_segment(plane_start[packet.plane], PLANE_BEATS, 1, packet);
    endfunction

    static function automatic int queue_raw(int first, int count);
      return queue_segment(first, count, 0, plain_packet(0, 0));
    endfunction

    // Forget queued planes that have not started, as a source does after a reset
    static function automatic void drop_unstarted_segments();
      int keep;
      keep = (pix_position > 0 || pix_presenting) ? 1 : 0;
      while (pix_queue.size() > keep)
        void'(pix_queue.pop_back());
    endfunction

    // ------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------

    static task automatic wait_core_out_of_reset(string what);
      logic [31:0] status;
      for (int poll = 0; poll < 40; poll++) begin
        reg_read(REG_STATUS, status);
        if (!status[2])
          return;
      end
      give_up({"STATUS.CORE_IN_RESET to clear ", what});
    endtask

    static task automatic power_up();
      set_core_reset(1'b0);
      fabric_rst_n = 1'b0;
      clocks_start = 1;
      wait_fabric_cycles(12);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;
      wait_fabric_cycles(4);
      #(random_real(0.2, 2.3));
      avoid_clock_edges();
      set_core_reset(1'b1);
      wait_fabric_cycles(4);
      wait_core_out_of_reset("after power-up");
      checks_on = 1;
      core_access_count = 0;
      note("resets released");
    endtask

    static task automatic enable_with_commit();
      pix_block = 0;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    endtask

    static task automatic setup_setting_a();
      note("loading the prefix table and setting A");
      load_settings(0, 1);
      enable_with_commit();
    endtask

    // Register reset values, in an order that puts different values next to each other
    static function automatic void reset_value(int index, output logic [11:0] address, output logic [31:0] value);
      int quant;
      logic [11:0] fixed_address [9];
      logic [31:0] fixed_value [9];
      fixed_address = '{REG_ID, REG_CTRL, REG_TAG, REG_IRQ_STATUS, REG_QUANT, REG_IRQ_ENABLE, REG_KERNEL,
                        REG_TABLE_INDEX, REG_PLANE_COUNT};
      fixed_value = '{ID_VALUE, CTRL_COMMIT, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
      if (index < 9) begin
        address = fixed_address[index];
        value = fixed_value[index];
      end else if (index == 9) begin
        address = REG_DROP_COUNT;
        value = 32'h0;
      end else begin
        quant = index - 10;
        address = REG_QUANT + 12'(4 * quant);
        value = (quant % 4 == 0) ? 32'h1 : (quant % 4 == 1) ? 32'h0001_0000 : 32'h0;
      end
    endfunction

    static task automatic check_reset_values(bit skip_tag, string context_text);
      logic [11:0] address;
      logic [31:0] value;
      for (int index = 0; index < 90; index++) begin
        reset_value(index, address, value);
        if (!(skip_tag && address == REG_TAG))
          reg_expect(address, 32'hFFFF_FFFF, value, context_text);
      end
      reg_expect(REG_STATUS, STATUS_IDLE | STATUS_COMMIT_PENDING | STATUS_CORE_IN_RESET,
                 STATUS_IDLE | STATUS_COMMIT_PENDING, context_text);
    endtask

    // Final checks of every run
    static task automatic finish_run();
      wait_all_packets();
      wait_fabric_cycles(20);
      reg_expect(REG_STATUS, STATUS_IDLE | STATUS_CORE_IN_RESET, STATUS_IDLE, "end of run");
      reg_expect(REG_PLANE_COUNT, 32'hFFFF_FFFF, packets_since_reset, "end of run");
      for (int index = 0; index < exp_list.size(); index++) begin
        if (exp_result[index] == RESULT_PENDING)
          fail_check($sformatf("packet %0d never arrived", index));
      end
      if (pix_beats_accepted == 0)
        fail_check("no pixel beat was accepted");
      finish_bench();
    endtask

    // ------------------------------------------------------------------
    // Workload run
    // ------------------------------------------------------------------

    static task automatic run_workload();
      longint span;
      int tile_cycles;
      load_case("workload");
      watchdog_ns = 100000.0;
      power_up();
      setup_setting_a();
      pix_gap_percent = 0;
      bs_ready_percent = 100;
      for (int p = 0; p < plane_count; p++)
        void'(queue_plane(plain_packet(p, 0)));
      note($sformatf("%0d planes queued without gaps", plane_count));
      wait_all_packets();
      if (plane_count < 4) begin
        fail_check("the workload case needs at least four planes for the throughput figure");
      end else begin
        span = exp_done_cycle[plane_count - 1] - exp_done_cycle[2];
        tile_cycles = int'((span + (plane_count - 3) / 2) / (plane_count - 3));
        note($sformatf("last beats of planes 2 to %0d span %0d core cycles", plane_count - 1, span));
        $display("FIGURE tile_cycles %0d", tile_cycles);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Runs with setting A, then B
    // ------------------------------------------------------------------

    static task automatic code_a_then_b(int gap_percent, int ready_percent);
      int last_a;
      setup_setting_a();
      pix_gap_percent = gap_percent;
      bs_ready_percent = ready_percent;
      for (int p = 0; p < plane_count; p++)
        last_a = queue_plane(plain_packet(p, 0));
      note($sformatf("%0d planes queued with setting A", plane_count));

      // Load B while the last A plane arrives, and commit it before the first B plane
      wait_segment_first(last_a);
      pix_hold = 1;
      note("loading setting B");
      load_settings(1, 0);
      for (int p = 0; p < plane_count; p++)
        void'(queue_plane(plain_packet(p, 1)));
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      pix_hold = 0;
      note($sformatf("%0d planes queued with setting B", plane_count));
    endtask

    static task automatic run_a_then_b(string name, int gap_percent, int ready_percent);
      load_case(name);
      watchdog_ns = 120000.0;
      power_up();
      code_a_then_b(gap_percent, ready_percent);
      finish_run();
    endtask

    // Run the products case after extremes, because the sign-off allows twelve runs at most
    static task automatic run_extremes();
      load_case("extremes");
      watchdog_ns = 200000.0;
      power_up();
      code_a_then_b(0, 100);

      // Load the next table only once the core is idle, as a busy core refuses TABLE_DATA writes
      wait_all_packets();
      wait_idle("before the products case");
      load_case("products");
      code_a_then_b(0, 100);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Stall run
    // ------------------------------------------------------------------

    static task automatic run_stalls();
      int segment;
      int ready_low;
      load_case("stalls");
      watchdog_ns = 150000.0;
      power_up();
      setup_setting_a();
      pix_gap_percent = 30;
      bs_ready_percent = 60;
      for (int round = 0; round < 2; round++)
        for (int p = 0; p < plane_count; p++)
          segment = queue_plane(plain_packet(p, 0));
      note("planes queued with random gaps and random bs_tready");

      // Hold the writer off after the first header
      bs_hold_after_header = 1;
      wait (bs_hold);
      ready_low = 0;
      for (int cycle = 0; cycle < 3000; cycle++) begin
        @(posedge core_clk);
        if (!smp_pix_tready && smp_pix_tvalid)
          ready_low++;
      end
      bs_hold = 0;
      note($sformatf("bs_tready held low for 3000 cycles, pix_tready low on %0d of them with a beat waiting",
                     ready_low));

      // Clear ENABLE inside the last plane and set it again
      wait_segment_beats(segment, 300);
      reg_write(REG_CTRL, 32'h0);
      pix_block = 1;
      note("ENABLE cleared inside a plane");
      wait_core_cycles(400);
      pix_block = 0;
      reg_write(REG_CTRL, CTRL_ENABLE);
      note("ENABLE set again");
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Malformed-plane run
    // ------------------------------------------------------------------

    static task automatic run_malformed();
      int cuts [$];
      int good;
      int drops;
      int segment;
      bit is_drop;
      logic [31:0] data;
      load_case("malformed");
      watchdog_ns = 80000.0;
      note($sformatf("the framing rules drop %0d planes; the case plan counts %0d attempted and %0d well-formed",
                     drop_beat.size(), attempted_count, plane_count));
      power_up();
      setup_setting_a();
      reg_write(REG_IRQ_ENABLE, IRQ_PLANE_DROPPED);
      pix_gap_percent = 0;
      bs_ready_percent = 100;

      // Cut the input at every plane start and after every drop
      for (int beat = 0; beat < input_count; beat++) begin
        is_drop = 0;
        foreach (drop_beat[index])
          if (drop_beat[index] == beat - 1)
            is_drop = 1;
        good = 0;
        foreach (plane_start[index])
          if (plane_start[index] == beat)
            good = 1;
        if (beat == 0 || is_drop || good)
          cuts.push_back(beat);
      end
      cuts.push_back(input_count);

      // Send the pieces, checking the interrupt after each drop
      good = 0;
      drops = 0;
      for (int piece = 0; piece + 1 < cuts.size(); piece++) begin
        is_drop = 0;
        foreach (drop_beat[index])
          if (drop_beat[index] == cuts[piece + 1] - 1)
            is_drop = 1;
        if (good < plane_count && plane_start[good] == cuts[piece]) begin
          segment = queue_segment(cuts[piece], cuts[piece + 1] - cuts[piece], 1, plain_packet(good, 0));
          good++;
        end else begin
          segment = queue_raw(cuts[piece], cuts[piece + 1] - cuts[piece]);
        end
        if (is_drop) begin
          if (smp_irq)
            fail_check("irq high before the drop");
          wait_segment_last(segment);
          drops++;
          wait_irq(1'b1, IRQ_LIMIT, $sformatf("plane dropped at beat %0d", cuts[piece + 1] - 1));
          reg_expect(REG_IRQ_STATUS, IRQ_PLANE_DROPPED, IRQ_PLANE_DROPPED, "after a drop");
          reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, drops, $sformatf("after drop %0d", drops));
          reg_write(REG_IRQ_STATUS, IRQ_PLANE_DROPPED);
          reg_expect(REG_IRQ_STATUS, IRQ_PLANE_DROPPED, 32'h0, "after clearing PLANE_DROPPED");
          wait_irq(1'b0, IRQ_LIMIT, "PLANE_DROPPED cleared");
          note($sformatf("drop %0d at beat %0d: irq, PLANE_DROPPED and DROP_COUNT as expected", drops,
                         cuts[piece + 1] - 1));
        end
      end
      wait_all_packets();
      reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, drop_beat.size(), "end of run");
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PLANE_DONE, "end of run");
      if (smp_irq)
        fail_check("irq high with PLANE_DONE masked");
      reg_write(REG_IRQ_ENABLE, IRQ_PLANE_DONE | IRQ_PLANE_DROPPED);
      wait_irq(1'b1, IRQ_LIMIT, "PLANE_DONE enabled");
      reg_read(REG_PLANE_COUNT, data);
      if (data != plane_count)
        fail_check($sformatf("PLANE_COUNT %0d, expected %0d well-formed planes", data, plane_count));
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Commit run
    // ------------------------------------------------------------------

    // Start a register write and release a held plane a given number of core edges after its address phase
    static task automatic race_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                              input int segment, output int status, output real address_time,
                              output real response_time);
      logic [31:0] unused;
      int start_count;
      start_count = ahb_addr_count;
      fork
        begin
          reg_access(1, address, data, unused, status);
          response_time = ahb_resp_time;
        end
        begin
          wait (ahb_addr_count != start_count);
          address_time = ahb_addr_time;
          repeat (delay) @(posedge core_clk);
          pix_hold = 0;
        end
      join
      wait_segment_first(segment);
    endtask

    // Outcome allowed for a plane whose first beat races a write
    static function automatic int race_window(int segment, real address_time, real response_time);
      if (segment_first_time[segment] <= address_time)
        return 0;
      if (segment_first_time[segment] > response_time)
        return 1;
      return RESULT_BOTH;
    endfunction

    static function automatic int edges_after(int segment, real address_time);
      return int'($floor((segment_first_time[segment] - address_time) / core_period + 0.5));
    endfunction

    // Commit a new tag as the first beat of a plane arrives, then send one more plane
    static task automatic commit_trial(input int delay, input logic [31:0] new_tag, input int plane,
                                output int outcome, output real window);
      int race_segment;
      int race_entry;
      int allowed;
      int status;
      real address_time;
      real response_time;
      wait_source_idle();
      wait_pix_ready();
      reg_write(REG_TAG, new_tag);
      pix_hold = 1;
      race_segment = queue_plane(either_packet(tagged_packet(plane, 0, active_tag),
                                               tagged_packet(plane, 0, new_tag)));
      void'(queue_plane(tagged_packet((plane + 1) % plane_count, 0, new_tag)));
      race_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, delay, race_segment, status, address_time, response_time);
      if (status != AHB_OKAY)
        fail_check($sformatf("commit write returned %s", status_name(status)));
      window = (response_time - address_time) / core_period;
      race_entry = segment_expect[race_segment];
      allowed = race_window(race_segment, address_time, response_time);
      if (allowed != RESULT_BOTH)
        keep_alternative(race_entry, allowed);
      wait_packet(race_entry);
      outcome = exp_result[race_entry];
      trial_kind.push_back("commit");
      trial_offset.push_back(edges_after(race_segment, address_time));
      trial_outcome.push_back(outcome);
      note($sformatf("commit trial: first beat %0d core edges after the address phase (window %0.1f), %s tag",
                     edges_after(race_segment, address_time), window, outcome_name(outcome)));
      active_tag = new_tag;
    endtask

    // Write a new tag to the shadow as the first beat of a plane arrives, with a commit pending
    static task automatic shadow_trial(input int delay, input logic [31:0] old_tag, input logic [31:0] new_tag,
                                input int plane);
      int race_segment;
      int follow_segment;
      int race_entry;
      int follow_entry;
      int allowed;
      int status;
      real address_time;
      real response_time;
      expect_t both;
      wait_source_idle();
      wait_pix_ready();
      reg_write(REG_TAG, old_tag);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      pix_hold = 1;
      both = either_packet(tagged_packet(plane, 0, old_tag), tagged_packet(plane, 0, new_tag));
      race_segment = queue_plane(both);
      both.plane = (plane + 1) % plane_count;
      follow_segment = queue_plane(both);
      race_write(REG_TAG, new_tag, delay, race_segment, status, address_time, response_time);
      if (status != AHB_OKAY)
        fail_check($sformatf("shadow TAG write returned %s", status_name(status)));
      race_entry = segment_expect[race_segment];
      allowed = race_window(race_segment, address_time, response_time);
      if (allowed != RESULT_BOTH)
        keep_alternative(race_entry, allowed);
      wait_segment_first(follow_segment);
      follow_entry = segment_expect[follow_segment];
      wait_packet(follow_entry);
      if (exp_result[race_entry] >= 0 && exp_result[follow_entry] >= 0 &&
          exp_result[race_entry] != exp_result[follow_entry])
        fail_check("the plane after a shadow-write race did not keep the settings copy of the racing plane");
      trial_kind.push_back("shadow");
      trial_offset.push_back(edges_after(race_segment, address_time));
      trial_outcome.push_back(exp_result[race_entry]);
      note($sformatf("shadow trial: first beat %0d core edges after the address phase, plane took the %s tag",
                     edges_after(race_segment, address_time), outcome_name(exp_result[race_entry])));
      active_tag = exp_result[race_entry] == 1 ? new_tag : old_tag;
    endtask

    static task automatic run_commit();
      int segment [8];
      int status;
      int outcome;
      int low;
      int high;
      int middle;
      int latest_old;
      int earliest_new;
      int race_segment;
      int allowed;
      real window;
      real address_time;
      real response_time;
      real commit_time;
      logic [31:0] data;
      load_case("commit");
      watchdog_ns = 250000.0;
      power_up();
      setup_setting_a();
      pix_gap_percent = 0;
      bs_ready_percent = 100;

      // Start plane 0 with A and write B to the shadow while it loads
      segment[0] = queue_plane(plain_packet(0, 0));
      segment[1] = queue_plane(plain_packet(1 % plane_count, 0));
      wait_segment_first(segment[0]);
      note("plane 0 started with A committed; writing B to the shadow");
      load_settings(1, 0);

      // Commit B after plane 1 has started, while plane 0 is still encoded
      wait_segment_first(segment[1]);
      pix_hold = 1;
      segment[2] = queue_plane(plain_packet(2 % plane_count, 1));
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      commit_time = ahb_addr_time;
      if (segment_first_time[segment[1]] >= commit_time)
        fail_check("bench timing: plane 1 did not start before the commit");
      if (exp_result[segment_expect[segment[0]]] != RESULT_PENDING)
        note("plane 0 was already sent when B was committed");
      reg_expect(REG_CTRL, CTRL_COMMIT, CTRL_COMMIT, "commit pending before plane 2");
      pix_hold = 0;
      note("B committed after plane 1 started; plane 2 released");

      // Commit A while plane 3 is encoded and before plane 4 starts
      wait_segment_first(segment[2]);
      reg_expect(REG_CTRL, CTRL_COMMIT, 32'h0, "commit taken by plane 2");
      wait_fabric_cycles(6);
      reg_expect(REG_STATUS, STATUS_COMMIT_PENDING, 32'h0, "commit taken by plane 2");
      segment[3] = queue_plane(plain_packet(3 % plane_count, 1));
      note("writing A to the shadow while planes 2 and 3 load");
      load_settings(0, 0);
      wait_segment_first(segment[3]);
      pix_hold = 1;
      segment[4] = queue_plane(plain_packet(0, 0));
      wait_segment_last(segment[3]);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      window = (ahb_resp_time - ahb_addr_time) / core_period;
      reg_expect(REG_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, "commit of A pending");
      pix_hold = 0;
      note($sformatf("A committed while plane 3 is encoded; a register write takes %0.1f core cycles", window));
      wait_segment_first(segment[4]);
      wait_packet(segment_expect[segment[4]]);
      active_tag = tag_a;

      // Bisect the offset at which a commit lands, then repeat around it
      low = 0;
      high = int'($ceil(window)) + 2;
      for (int trial = 0; trial < 4 && high - low > 1; trial++) begin
        middle = (low + high) / 2;
        commit_trial(middle, 32'h7A60_0010 + trial, trial % plane_count, outcome, window);
        if (outcome == 1)
          high = middle;
        else
          low = middle;
      end
      commit_trial(low, 32'h7A60_0020, 1 % plane_count, outcome, window);
      commit_trial(high, 32'h7A60_0021, 2 % plane_count, outcome, window);
      latest_old = -1;
      earliest_new = 1000;
      foreach (trial_kind[index]) begin
        if (trial_outcome[index] == 0 && trial_offset[index] > latest_old)
          latest_old = trial_offset[index];
        if (trial_outcome[index] == 1 && trial_offset[index] < earliest_new)
          earliest_new = trial_offset[index];
      end
      note($sformatf("first beats up to %0d core edges after the address phase kept the old tag, from %0d the new",
                     latest_old, earliest_new));

      // Race shadow writes at the same offsets
      shadow_trial(low, 32'h7A60_0030, 32'h7A60_0031, 0);
      shadow_trial(high, 32'h7A60_0032, 32'h7A60_0033, 1 % plane_count);
      shadow_trial(low + 1, 32'h7A60_0034, 32'h7A60_0035, 2 % plane_count);

      // Race a commit of B against a first beat
      wait_source_idle();
      wait_pix_ready();
      note("writing B to the shadow for a commit race");
      load_settings(1, 0);
      pix_hold = 1;
      race_segment = queue_plane(either_packet(tagged_packet(3 % plane_count, 0, active_tag),
                                               plain_packet(3 % plane_count, 1)));
      void'(queue_plane(plain_packet(0, 1)));
      race_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, low, race_segment, status, address_time, response_time);
      allowed = race_window(race_segment, address_time, response_time);
      if (allowed != RESULT_BOTH)
        keep_alternative(segment_expect[race_segment], allowed);
      wait_packet(segment_expect[race_segment]);
      note($sformatf("setting race: first beat %0d core edges after the commit, plane took %s",
                     edges_after(race_segment, address_time),
                     setting_name(exp_result[segment_expect[race_segment]])));

      // Commit twice and write the shadow again before one first beat
      wait_source_idle();
      wait_pix_ready();
      pix_hold = 1;
      reg_write(REG_TAG, 32'h7A60_0040);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      reg_write(REG_TAG, 32'h7A60_0041);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      reg_write(REG_TAG, 32'h7A60_0042);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE | CTRL_COMMIT, "two commits pending");
      segment[5] = queue_plane(tagged_packet(1 % plane_count, 1, 32'h7A60_0042));
      segment[6] = queue_plane(tagged_packet(2 % plane_count, 1, 32'h7A60_0042));
      pix_hold = 0;
      wait_segment_first(segment[5]);
      wait_fabric_cycles(8);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "commit taken");
      reg_read(REG_TAG, data);
      if (data != 32'h7A60_0042)
        fail_check($sformatf("TAG reads %08h after the shadow writes", data));

      // List the races
      foreach (trial_kind[index])
        note($sformatf("%s race at %0d core edges: %s", trial_kind[index], trial_offset[index],
                       outcome_name(trial_outcome[index])));
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Table and register run
    // ------------------------------------------------------------------

    static task automatic run_table();
      logic [31:0] pattern;
      logic [31:0] original;
      logic [31:0] mask;
      logic [11:0] address;
      logic [11:0] unmapped [10];
      logic [31:0] long_entry [4];
      int status;
      int segment [4];
      real window;
      real address_time;
      real response_time;
      int allowed;
      load_case("kernels");
      watchdog_ns = 150000.0;
      power_up();

      // Check reset values
      note("register reset values");
      check_reset_values(0, "after power-up");

      // Drive cycles that are not transfers to this slave
      ahb_non_transfer(1'b1, 2'b00, 1'b0, "IDLE transfer");
      ahb_non_transfer(1'b1, 2'b01, 1'b0, "BUSY transfer");
      ahb_non_transfer(1'b0, 2'b10, 1'b0, "NONSEQ with hsel low");
      ahb_non_transfer(1'b1, 2'b10, 1'b1, "NONSEQ with hready low");
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h0, "after cycles that are not transfers");

      // Check ERROR for bad sizes and unaligned addresses
      note("ERROR responses for bad hsize and unaligned addresses");
      expect_error(1, REG_TAG, 32'h1111_1111, 3'd0, "byte size");
      expect_error(1, REG_TAG, 32'h2222_2222, 3'd1, "halfword size");
      expect_error(1, REG_TAG, 32'h3333_3333, 3'd3, "doubleword size");
      expect_error(0, REG_TAG, 32'h0, 3'd1, "halfword read");
      expect_error(0, REG_STATUS, 32'h0, 3'd0, "byte read of STATUS");
      expect_error(1, REG_TAG + 12'd1, 32'h4444_4444, 3'd2, "unaligned address");
      expect_error(1, REG_TAG + 12'd2, 32'h5555_5555, 3'd2, "unaligned address");
      expect_error(0, REG_TAG + 12'd3, 32'h0, 3'd2, "unaligned read");
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h0, "after ERROR responses");

      // Read and write every RW register
      note("read and write of every register");
      pix_block = 0;
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE | CTRL_PAUSE | CTRL_COMMIT, "all ones");
      reg_write(REG_CTRL, 32'h0);
      pix_block = 1;
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_COMMIT, "zero written, commit still pending");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "all ones");
      reg_write(REG_KERNEL, 32'hFFFF_FFFF);
      reg_expect(REG_KERNEL, 32'hFFFF_FFFF, 32'h3, "all ones");
      reg_write(REG_TAG, 32'hFFFF_FFFF);
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "all ones");
      reg_write(REG_TABLE_INDEX, 32'hFFFF_FFFF);
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h3F, "all ones");
      reg_write(REG_IRQ_ENABLE, 32'h5);
      reg_write(REG_KERNEL, 32'h2);
      reg_write(REG_TAG, 32'h1234_5678);
      reg_write(REG_TABLE_INDEX, 32'h2A);
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "pattern");
      reg_expect(REG_KERNEL, 32'hFFFF_FFFF, 32'h2, "pattern");
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h1234_5678, "pattern");
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h2A, "pattern");
      for (int index = 0; index < 80; index++) begin
        address = REG_QUANT + 12'(4 * index);
        reg_write(address, 32'hFFFF_FFFF);
        mask = (index % 4 == 1) ? 32'h0001_FFFF : 32'h0000_FFFF;
        reg_expect(address, 32'hFFFF_FFFF, mask, "all ones");
      end
      for (int index = 0; index < 80; index++)
        reg_write(REG_QUANT + 12'(4 * index), quant_pattern(index));
      for (int index = 0; index < 80; index++)
        reg_expect(REG_QUANT + 12'(4 * index), 32'hFFFF_FFFF, quant_pattern(index), "distinct values");

      // Check that read-only and write-1-to-clear registers ignore other writes
      reg_write(REG_ID, 32'h0);
      reg_write(REG_PLANE_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFF7);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after a write");
      reg_expect(REG_PLANE_COUNT, 32'hFFFF_FFFF, 32'h0, "after a write");
      reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after a write");
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "after a write");
      reg_expect(REG_STATUS, STATUS_IDLE | STATUS_COMMIT_PENDING | STATUS_CORE_IN_RESET,
                 STATUS_IDLE | STATUS_COMMIT_PENDING, "after a write");

      // Check addresses without a register
      note("addresses without a register");
      long_entry = '{32'h0011_1234, 32'h001F_FFFF, 32'hFFFF_FFFF, 32'h0010_A5A5};
      unmapped = '{12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h240, 12'h2F0, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        reg_write(unmapped[index], 32'hFFFF_FFFF);
        reg_expect(unmapped[index], 32'hFFFF_FFFF, 32'h0, "address without a register");
      end
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h1234_5678, "after writes to addresses without a register");
      reg_expect(REG_KERNEL, 32'hFFFF_FFFF, 32'h2, "after writes to addresses without a register");
      reg_expect(12'h23C, 32'hFFFF_FFFF, quant_pattern(79), "after writes to addresses without a register");

      // Load the prefix table, read it back, check the index and the length limit
      note("prefix table");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      load_settings(0, 1);
      window = (ahb_resp_time - ahb_addr_time) / core_period;
      reg_write(REG_TABLE_INDEX, 32'h0);
      for (int symbol = 0; symbol < 64; symbol++)
        reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(table_entry(symbol)),
                   $sformatf("table entry %0d", symbol));
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "after 64 reads");
      reg_write(REG_TABLE_INDEX, 32'd62);
      reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(table_entry(62)), "table entry 62");
      reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(table_entry(63)), "table entry 63");
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "after reads that wrap");
      reg_write(REG_TABLE_INDEX, 32'd63);
      reg_write(REG_TABLE_DATA, table_entry(63));
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "after a write that wraps");
      original = stored_entry(table_entry(16));
      foreach (long_entry[index]) begin
        pattern = long_entry[index];
        reg_write(REG_TABLE_INDEX, 32'd16);
        reg_write(REG_TABLE_DATA, pattern);
        reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'd17, "after a table write");
        reg_write(REG_TABLE_INDEX, 32'd16);
        reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(pattern), "length limit");
      end
      reg_write(REG_TABLE_INDEX, 32'd16);
      reg_write(REG_TABLE_DATA, original);

      // Send planes with A, write the table while busy, then pause
      enable_with_commit();
      pix_gap_percent = 0;
      bs_ready_percent = 100;
      segment[0] = queue_plane(plain_packet(0, 0));
      segment[1] = queue_plane(plain_packet(1 % plane_count, 0));
      segment[2] = queue_plane(plain_packet(2 % plane_count, 0));
      wait_segment_first(segment[0]);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PAUSE);
      note("PAUSE set while plane 0 loads");
      reg_expect(REG_STATUS, STATUS_IDLE, 32'h0, "plane loading");
      reg_write(REG_TABLE_INDEX, 32'd5);
      expect_error(1, REG_TABLE_DATA, table_entry(5) ^ 32'h0000_5A5A, 3'd2, "TABLE_DATA write while not idle");
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'd5, "after the refused table write");
      reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(table_entry(5)), "after the refused table write");
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'd6, "after a table read");
      wait_idle("with PAUSE set");
      if (segment_first_cycle[segment[1]] >= 0)
        fail_check($sformatf("plane 1 was accepted %0d core cycles after the last beat of plane 0 with PAUSE set",
                             segment_first_cycle[segment[1]] - segment_last_cycle[segment[0]]));
      if (exp_result[segment_expect[segment[0]]] == RESULT_PENDING)
        fail_check("STATUS.IDLE set before the packet of plane 0 was sent");
      reg_expect(REG_PLANE_COUNT, 32'hFFFF_FFFF, 32'd1, "one plane sent");

      // Check the interrupts while paused
      note("IRQ_STATUS, IRQ_ENABLE and irq");
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PLANE_DONE, "one plane sent");
      if (smp_irq)
        fail_check("irq high with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, IRQ_PLANE_DONE);
      wait_irq(1'b1, IRQ_LIMIT, "PLANE_DONE enabled");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_PLANE_DONE, "zero written to IRQ_STATUS");
      reg_write(REG_IRQ_STATUS, IRQ_PLANE_DONE);
      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "PLANE_DONE cleared");
      wait_irq(1'b0, IRQ_LIMIT, "PLANE_DONE cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // Write the table while idle, then resume
      reg_write(REG_TABLE_INDEX, 32'd16);
      reg_write(REG_TABLE_DATA, 32'h000C_0ABC);
      reg_write(REG_TABLE_INDEX, 32'd16);
      reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, 32'h000C_0ABC, "table write while paused and idle");
      pix_block = 0;
      reg_write(REG_CTRL, CTRL_ENABLE);
      note("PAUSE cleared");
      wait_all_packets();
      wait_idle("after resuming");

      // Race TABLE_DATA writes against a first beat
      note($sformatf("TABLE_DATA writes racing a first beat (a register write takes %0.1f core cycles)", window));
      for (int trial = 0; trial < 3; trial++) begin
        wait_source_idle();
        wait_pix_ready();
        reg_write(REG_TABLE_INDEX, 32'd16);
        reg_read(REG_TABLE_DATA, original);
        reg_write(REG_TABLE_INDEX, 32'd16);
        pix_hold = 1;
        segment[3] = queue_plane(plain_packet(trial % plane_count, 0));
        pattern = 32'h0008_0F00 + trial;
        race_write(REG_TABLE_DATA, pattern, int'(window * (trial + 1) / 4.0), segment[3], status, address_time,
                   response_time);
        allowed = race_window(segment[3], address_time, response_time);
        if (allowed == 0 && status != AHB_ERROR)
          fail_check("TABLE_DATA write after a first beat was not refused");
        if (allowed == 1 && status != AHB_OKAY)
          fail_check("TABLE_DATA write completed before a first beat was refused");
        wait_all_packets();
        wait_idle("after a table race");
        reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, status == AHB_OKAY ? 32'd17 : 32'd16, "after a table race");
        reg_write(REG_TABLE_INDEX, 32'd16);
        reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, status == AHB_OKAY ? pattern : original, "after a table race");
        note($sformatf("table race: first beat %0d core edges after the address phase, write %s",
                       edges_after(segment[3], address_time), status_name(status)));
      end

      // Code a plane with an empty table
      note("empty prefix table");
      reg_write(REG_TABLE_INDEX, 32'h0);
      for (int symbol = 0; symbol < 64; symbol++)
        reg_write(REG_TABLE_DATA, 32'h0);
      reg_write(REG_IRQ_ENABLE, IRQ_TABLE_MISS);
      wait_fabric_cycles(8);
      if (smp_irq)
        fail_check("irq high before the empty-table plane");
      begin
        expect_t packet;
        packet = plain_packet(3 % plane_count, 0);
        packet.header_only = 1;
        void'(queue_plane(packet));
      end
      wait_all_packets();
      wait_irq(1'b1, IRQ_LIMIT, "TABLE_MISS enabled");
      reg_expect(REG_IRQ_STATUS, IRQ_TABLE_MISS, IRQ_TABLE_MISS, "plane coded with an empty table");
      wait_idle("after the empty-table plane");
      reg_write(REG_TABLE_INDEX, 32'h0);
      for (int symbol = 0; symbol < 64; symbol++)
        reg_write(REG_TABLE_DATA, table_entry(symbol));
      reg_write(REG_IRQ_STATUS, IRQ_TABLE_MISS);
      wait_irq(1'b0, IRQ_LIMIT, "TABLE_MISS cleared");
      void'(queue_plane(plain_packet(0, 0)));
      wait_all_packets();
      reg_expect(REG_IRQ_STATUS, IRQ_TABLE_MISS, 32'h0, "plane coded with the full table");
      reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "end of run");
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Core reset run
    // ------------------------------------------------------------------

    // Bring the number of completed core accesses to the wanted parity
    static task automatic set_access_parity(int parity);
      logic [31:0] data;
      if (core_access_count % 2 != parity)
        reg_read(REG_ID, data);
      note($sformatf("%0d core register accesses completed before the reset", core_access_count));
    endtask

    // Assert core_rst_n, then check the register path during and after it
    static task automatic core_reset_cycle(bit waiting_access, logic [31:0] tag_base);
      logic [31:0] data;
      int status;
      int errors;
      real fall_time;
      real hold;

      // Assert the reset between clock edges, optionally with an access waiting for the core
      if (waiting_access) begin
        int start_count;
        start_count = ahb_drive_count;
        fork
          begin
            reg_access(0, REG_TAG, 32'h0, data, status);
            if (status != AHB_ERROR)
              fail_check($sformatf("access waiting when the core reset hit returned %s, expected ERROR",
                                   status_name(status)));
          end
          begin
            wait (ahb_drive_count != start_count);
            #(random_real(0.1, 1.1));
            avoid_clock_edges();
            set_core_reset(1'b0);
            fall_time = $realtime;
          end
        join
      end else begin
        #(random_real(0.05, core_period - 0.05));
        avoid_clock_edges();
        set_core_reset(1'b0);
        fall_time = $realtime;
      end
      core_access_count = 0;
      note("core_rst_n asserted");

      // Check the register path while the core is in reset
      while ($realtime < fall_time + 20.0)
        @(posedge fabric_clk);
      reg_expect(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN,
                 STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, "during the core reset");
      expect_error(0, REG_TAG, 32'h0, 3'd2, "during the core reset");
      expect_error(1, REG_TAG, tag_base, 3'd2, "during the core reset");

      // Release at a random phase and access in the first fabric cycle after it
      hold = random_real(50.0, 60.0);
      while ($realtime < fall_time + hold)
        #0.1;
      #(random_real(0.0, FABRIC_PERIOD));
      avoid_clock_edges();
      set_core_reset(1'b1);
      errors = 0;
      for (int attempt = 1; attempt <= 16; attempt++) begin
        reg_access(1, REG_TAG, tag_base + attempt, data, status);
        if (status == AHB_OKAY) begin
          reg_expect(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN,
                     "after the first OKAY");
          reg_expect(REG_TAG, 32'hFFFF_FFFF, tag_base + attempt, "after the first OKAY");
          break;
        end
        if (status != AHB_ERROR)
          fail_check($sformatf("access after the core reset returned %s", status_name(status)));
        errors++;
      end
      if (errors == 0)
        fail_check("access in the first fabric cycle after the core reset was not refused");
      if (errors >= 16)
        give_up("accesses to complete after the core reset");
      note($sformatf("core_rst_n released; %0d accesses refused before the core left reset", errors));

      // Check reset values and clear CORE_RESET_SEEN
      check_reset_values(1, "after the core reset");
      reg_write(REG_STATUS, STATUS_CORE_RESET_SEEN);
      reg_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, 32'h0, "CORE_RESET_SEEN cleared");
    endtask

    // Pulse core_rst_n with test_mode high, where the pins drive the resets directly
    static task automatic test_mode_reset_cycle(logic [31:0] tag);
      logic [31:0] data;
      int status;
      int start_count;
      bit ready_before;

      // Set test_mode while the core runs
      wait_pix_ready();
      set_test_mode(1'b1);
      note("test_mode set");
      wait_fabric_cycles(4);
      reg_expect(REG_STATUS, STATUS_CORE_IN_RESET, 32'h0, "test_mode set, core_rst_n high");

      // Assert the pin in the fabric cycle that puts a STATUS read on the bus
      start_count = ahb_drive_count;
      fork
        reg_access(0, REG_STATUS, 32'h0, data, status);
        begin
          wait (ahb_drive_count != start_count);
          avoid_clock_edges();
          set_core_reset(1'b0);
          @(posedge core_clk);
          ready_before = smp_pix_tready;
          @(posedge core_clk);
          if (!ready_before)
            fail_check("pix_tready low before core_rst_n fell in test mode");
          else if (smp_pix_tready)
            fail_check("pix_tready high after the first core_clk edge with core_rst_n low in test mode");
        end
      join
      core_access_count = 0;
      if (status != AHB_OKAY || !data[2])
        fail_check($sformatf("STATUS read with core_rst_n falling in its address phase returned %s %08h, %s",
                             status_name(status), data, "expected CORE_IN_RESET set in test mode"));
      note("core_rst_n asserted in test mode");

      // Check the register path while the pin is low
      wait_fabric_cycles(8);
      reg_expect(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN,
                 STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, "core reset in test mode");
      expect_error(1, REG_TAG, tag ^ 32'hFFFF_FFFF, 3'd2, "core reset in test mode");

      // Release the pin in the fabric cycle that puts a write on the bus
      start_count = ahb_drive_count;
      fork
        reg_access(1, REG_TAG, tag, data, status);
        begin
          wait (ahb_drive_count != start_count);
          avoid_clock_edges();
          set_core_reset(1'b1);
        end
      join
      if (status != AHB_OKAY)
        fail_check($sformatf("write with core_rst_n rising in its address phase returned %s, %s",
                             status_name(status), "expected OKAY in test mode"));
      reg_expect(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN,
                 "core_rst_n released in test mode");
      note("core_rst_n released in test mode");

      // Return to functional mode
      set_test_mode(1'b0);
      wait_fabric_cycles(4);
      reg_expect(REG_TAG, 32'hFFFF_FFFF, tag, "test_mode cleared");
      check_reset_values(1, "after the core reset in test mode");
      reg_write(REG_STATUS, STATUS_CORE_RESET_SEEN);
      reg_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, 32'h0, "CORE_RESET_SEEN cleared");
      note("test_mode cleared");
    endtask

    static task automatic run_core_reset();
      int segment;
      int remaining;
      int cut_before;
      load_case("small");
      watchdog_ns = 150000.0;
      core_offset = random_real(0.0, 1.0);
      fabric_offset = random_real(0.0, 2.5);
      power_up();
      setup_setting_a();
      pix_gap_percent = 10;
      bs_ready_percent = 80;
      for (int index = 0; index < 4; index++)
        segment = queue_plane(plain_packet(index % plane_count, 0));

      // Reset inside an input plane, after an odd number of accesses
      wait_segment_beats(segment - 2, 200 + random_below(600));
      reg_write(REG_TAG, 32'h0D0D_0001);
      set_access_parity(1);
      note("core reset inside an input plane, with an access waiting");
      core_reset_cycle(1, 32'h5EED_1000);
      setup_setting_a();
      if (core_resets_effective != 2)
        fail_check("core reset not seen by the bench");
      for (int index = 0; index < 3; index++)
        segment = queue_plane(plain_packet(index % plane_count, 0));
      wait_segment_first(segment);
      wait_packet(segment_expect[segment]);
      reg_expect(REG_PLANE_COUNT, 32'hFFFF_FFFF, packets_since_reset, "after the first reset");

      // Reset inside an output packet, after an even number of accesses
      for (int index = 0; index < 3; index++)
        segment = queue_plane(plain_packet((index + 1) % plane_count, 0));
      set_access_parity(0);
      cut_before = packets_cut;
      bs_hold_after_header = 1;
      wait (bs_hold);
      remaining = expected_length(0, exp_list[rx_entry].plane) - rx_beat;
      note($sformatf("core reset inside an output packet, %0d beats left", remaining));
      fork
        core_reset_cycle(0, 32'h5EED_2000);
        begin
          wait (core_low_edges >= 1);
          if (remaining >= 4)
            bs_hold = 0;
          wait (core_low_edges >= 4);
          bs_hold = 0;
        end
      join
      if (packets_cut - cut_before != 1)
        fail_check($sformatf("%0d packets cut short by the reset inside an output packet, expected one", packets_cut - cut_before));

      // Send a partial plane first, then whole planes
      drop_unstarted_segments();
      void'(queue_raw(plane_start[1 % plane_count] + 300, PLANE_BEATS - 300));
      for (int index = 0; index < 3; index++)
        segment = queue_plane(plain_packet((index + 2) % plane_count, 0));
      setup_setting_a();
      wait_all_packets();

      // Reset the core in test mode, then encode again
      test_mode_reset_cycle(32'h5EED_3000);
      setup_setting_a();
      segment = queue_plane(plain_packet(0, 0));
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Fabric reset run
    // ------------------------------------------------------------------

    // Assert fabric_rst_n while an access waits, release it, and write in the first cycle after
    static task automatic fabric_reset_cycle(bit pending_write, logic [31:0] new_tag,
                                             output logic [31:0] pending_value);
      logic [31:0] data;
      int status;
      int start_count;
      logic [11:0] pending_address;
      pending_address = pending_write ? REG_QUANT + 12'h098 : REG_TAG;
      pending_value = 32'h0000_0BAD;
      start_count = ahb_addr_count;
      fork
        begin
          reg_access(pending_write, pending_address, pending_value, data, status);
          if (status != AHB_ABANDONED)
            fail_check($sformatf("access pending at the fabric reset ended with %s", status_name(status)));
        end
        begin
          wait (ahb_addr_count != start_count);
          #(DRIVE_DELAY);
          fabric_rst_n = 1'b0;
        end
      join
      core_access_count = 0;
      note($sformatf("fabric_rst_n asserted with a %s of %s waiting", access_kind(pending_write),
                     reg_name(pending_address)));
      wait_fabric_cycles(10);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;
      reg_access(1, REG_TAG, new_tag, data, status);
      if (status != AHB_OKAY)
        fail_check($sformatf("write in the first cycle after the fabric reset returned %s", status_name(status)));
      note("fabric_rst_n released, write in the first cycle after it done");
    endtask

    // Assert fabric_rst_n with the bus idle, right after a TABLE_DATA read. A read
    // that the core repeats after the reset shows as a second TABLE_INDEX increment.
    static task automatic fabric_reset_after_read(int parity, int index);
      logic [31:0] data;
      reg_write(REG_TABLE_INDEX, index);
      if ((core_access_count + 1) % 2 != parity)
        reg_read(REG_ID, data);
      reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, stored_entry(table_entry(index)), "read before the fabric reset");
      note($sformatf("%0d core register accesses completed, the last a TABLE_DATA read", core_access_count));

      // Reset the fabric between accesses
      wait_fabric_cycles(2);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b0;
      core_access_count = 0;
      wait_fabric_cycles(10);
      #(DRIVE_DELAY);
      fabric_rst_n = 1'b1;

      // Read TABLE_INDEX in the first cycle after the release
      reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, (index + 1) % 64, "fabric reset after a TABLE_DATA read");
      note("fabric_rst_n pulsed after a TABLE_DATA read");
    endtask

    static task automatic run_fabric_reset();
      int segment;
      logic [31:0] pending_value;
      logic [31:0] deadzone;
      load_case("small");
      watchdog_ns = 100000.0;
      core_offset = random_real(0.0, 1.0);
      fabric_offset = random_real(0.0, 2.5);
      power_up();

      // Reset the core while idle, so that CORE_RESET_SEEN is set
      #(random_real(0.05, 0.9));
      avoid_clock_edges();
      set_core_reset(1'b0);
      wait_fabric_cycles(12);
      #(random_real(0.05, 2.4));
      avoid_clock_edges();
      set_core_reset(1'b1);
      wait_core_out_of_reset("after the idle core reset");
      reg_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN, "after the idle core reset");

      // Send planes with A
      setup_setting_a();
      reg_write(REG_IRQ_ENABLE, IRQ_PLANE_DONE);
      pix_gap_percent = 10;
      bs_ready_percent = 80;
      for (int index = 0; index < 6; index++)
        segment = queue_plane(plain_packet(index % plane_count, 0));

      // Reset the fabric with a read waiting, after an odd number of accesses
      wait_segment_beats(segment - 4, 400);
      reg_write(REG_TAG, 32'h0F0F_0001);
      set_access_parity(1);
      fabric_reset_cycle(0, 32'h0F0F_0002, pending_value);
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h0F0F_0002, "after the fabric reset");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the fabric reset");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "after the fabric reset");
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_PLANE_DONE, "after the fabric reset");
      reg_expect(REG_STATUS, STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET, 32'h0, "after the fabric reset");
      reg_expect(REG_QUANT + 12'h098, 32'hFFFF_FFFF, setting_a_value(12'h198), "after the fabric reset");

      // Reset the fabric with a write waiting, after an even number of accesses
      wait_segment_beats(segment - 2, 300);
      set_access_parity(0);
      fabric_reset_cycle(1, 32'h0F0F_0003, pending_value);
      reg_expect(REG_TAG, 32'hFFFF_FFFF, 32'h0F0F_0003, "after the second fabric reset");
      reg_read(REG_QUANT + 12'h098, deadzone);
      if (deadzone != setting_a_value(12'h198) && deadzone != pending_value)
        fail_check($sformatf("dead zone register reads %08h after the abandoned write", deadzone));
      reg_expect(REG_KERNEL, 32'hFFFF_FFFF, setting_a_value(REG_KERNEL), "after the second fabric reset");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the second fabric reset");

      // Reset the fabric after odd, even and odd access counts. Counted from the core
      // reset instead, these give both parities too.
      fabric_reset_after_read(1, 20);
      fabric_reset_after_read(0, 41);
      fabric_reset_after_read(1, 63);
      finish_run();
    endtask

  endclass

  // ------------------------------------------------------------------
  // Processes
  // ------------------------------------------------------------------

  initial begin : core_clock
    wait (clocks_start);
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin : fabric_clock
    wait (clocks_start);
    #(fabric_offset);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  initial begin : core_side
    wait (clocks_start);
    forever begin
      @(posedge core_clk);
      core_cycle++;
      bench::core_edge();
      #(DRIVE_DELAY);
      bench::core_drive();
      drive_pix_tdata = pix_tdata;
      drive_pix_tvalid = pix_tvalid;
      drive_pix_tlast = pix_tlast;
      drive_pix_tuser = pix_tuser;
      drive_bs_tready = bs_tready;
      #(core_period - DRIVE_DELAY - SAMPLE_LEAD);
      bench::core_sample();
    end
  end

  initial begin : fabric_side
    wait (clocks_start);
    forever begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      ahb_hready = hready_force ? 1'b0 : ahb_hreadyout;
      #(FABRIC_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      smp_hready = ahb_hready;
      smp_hreadyout = ahb_hreadyout;
      smp_hresp = ahb_hresp;
      smp_hrdata = ahb_hrdata;
      smp_irq = irq;
    end
  end

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    bench::fail_check($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_ns / 1000.0));
    bench::finish_bench();
  end

  initial begin : ahb_master
    bit error_first;
    bit done;
    int address_waits;
    wait (clocks_start);
    forever begin
      wait (ahb_request_count != ahb_served_count);
      ahb_result_rdata = 32'h0;
      ahb_result_waits = 0;
      ahb_result_status = AHB_OKAY;
      done = 0;

      // Address phase
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      if (!fabric_rst_n) begin
        ahb_result_status = AHB_ABANDONED;
        done = 1;
      end else begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ahb_request_address;
        ahb_hwrite = ahb_request_write;
        ahb_hsize = ahb_request_size;
        ahb_hburst = bench::random_word();
        ahb_hprot = bench::random_word();
        ahb_hwdata = bench::random_word();
        ahb_drive_count++;
      end
      address_waits = 0;
      while (!done) begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          ahb_result_status = AHB_ABANDONED;
          done = 1;
        end else if (smp_hready) begin
          break;
        end else if (++address_waits > AHB_WAIT_LIMIT) begin
          bench::fail_check($sformatf("AHB access to %s: address phase never accepted",
                                      bench::reg_name(ahb_request_address)));
          ahb_result_status = AHB_TIMEOUT;
          done = 1;
        end
      end
      if (!done) begin
        ahb_addr_time = $realtime;
        ahb_addr_count++;
        #(DRIVE_DELAY);
        bench::ahb_bus_idle();
        if (ahb_request_write)
          ahb_hwdata = ahb_request_wdata;
      end

      // Data phase
      error_first = 0;
      while (!done) begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          ahb_result_status = AHB_ABANDONED;
          done = 1;
        end else if (error_first) begin
          if (!(smp_hreadyout && smp_hresp))
            bench::fail_check($sformatf("AHB access to %s: ERROR response not completed in its second cycle",
                                        bench::reg_name(ahb_request_address)));
          ahb_result_status = AHB_ERROR;
          done = 1;
        end else if (smp_hreadyout) begin
          if (smp_hresp)
            bench::fail_check($sformatf("AHB access to %s: ERROR response without its first cycle",
                                        bench::reg_name(ahb_request_address)));
          ahb_result_status = smp_hresp ? AHB_ERROR : AHB_OKAY;
          ahb_result_rdata = smp_hrdata;
          done = 1;
        end else begin
          error_first = smp_hresp;
          ahb_result_waits++;
          if (ahb_result_waits > AHB_WAIT_LIMIT) begin
            bench::fail_check($sformatf("AHB access to %s: no response after %0d wait states",
                                        bench::reg_name(ahb_request_address), ahb_result_waits));
            ahb_result_status = AHB_TIMEOUT;
            done = 1;
          end
        end
      end
      ahb_resp_time = $realtime;
      ahb_served_count++;
      if (ahb_result_status == AHB_ABANDONED) begin
        #(DRIVE_DELAY);
        bench::ahb_bus_idle();
      end
    end
  end

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin : main
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < test_name.len(); index++)
      rng_state = rng_state * 33 + test_name[index];
    if (rng_state == 0)
      rng_state = 1;

    // Clock set-up
    core_high = real'($rtoi(core_period * 1000.0 + 0.5) / 2) / 1000.0;
    core_low = real'($rtoi(core_period * 1000.0 + 0.5)) / 1000.0 - core_high;
    core_period = core_high + core_low;
    core_offset = 0.3;
    fabric_offset = 0.77;
    bench::note($sformatf("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test_name, seed,
                          core_period, FABRIC_PERIOD));

    case (test_name)
      "workload":     bench::run_workload();
      "stalls":       bench::run_stalls();
      "core_reset":   bench::run_core_reset();
      "fabric_reset": bench::run_fabric_reset();
      "malformed":    bench::run_malformed();
      "commit":       bench::run_commit();
      "table":        bench::run_table();
      "extremes":     bench::run_extremes();
      "kernels":      bench::run_a_then_b("kernels", 0, 100);
      "random":       bench::run_a_then_b("random", 25, 70);
      default: begin
        bench::fail_check({"unknown test ", test_name});
        bench::finish_bench();
      end
    endcase
  end

endmodule
