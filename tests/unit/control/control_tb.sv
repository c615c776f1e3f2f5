// Register path unit testbench

`timescale 1ns / 1ps

module control_tb;

  localparam int QUANT_SETS = 20;
  localparam int SETTINGS_WIDTH = 2 + 32 + QUANT_SETS * 65;
  localparam int ACCESS_TIMEOUT = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_KERNEL = 12'h014;
  localparam logic [11:0] ADDR_TAG = 12'h018;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h020;
  localparam logic [11:0] ADDR_PLANE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h028;
  localparam logic [11:0] ADDR_QUANT = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5645_4E43;

  // clocks: core 943 ps, fabric 2.5 ns
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  always begin
    #1.25 fabric_clk = 1'b1;
    #1.25 fabric_clk = 1'b0;
  end

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // AHB master side
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  // encoder and coder side
  logic             plane_start = 1'b0;
  logic             plane_pair = 1'b0;
  logic             plane_drop = 1'b0;
  logic             encoder_busy = 1'b0;
  logic             up_pair = 1'b0;
  logic             plane_done = 1'b0;
  logic             table_miss = 1'b0;
  logic             coder_busy = 1'b0;
  logic             cfg_enable;
  logic             cfg_pause;
  logic [1:0]       set_kernel;
  logic [31:0]      set_tag;
  logic [20*65-1:0] set_quant;
  logic             tbl_write;
  logic [5:0]       tbl_index;
  logic [20:0]      tbl_wdata;
  logic [20:0]      tbl_rdata;

  // register path as wired in venc
  logic        core_rst;
  logic        core_in_reset;
  logic        fabric_rst;
  logic        fabric_rst_core;
  logic        ahb_req_start;
  logic [11:2] ahb_req_addr;
  logic        ahb_req_write;
  logic [31:0] ahb_req_wdata;
  logic        ahb_req_busy;
  logic        req_valid;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        status_idle;
  logic        status_commit_pending;
  logic        irq_level;

  venc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst      (core_rst)
  );

  venc_reset_sync u_core_reset_fabric_sync (
    .clk      (fabric_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst      (core_in_reset)
  );

  venc_reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .test_mode(1'b0),
    .rst      (fabric_rst)
  );

  venc_reset_sync u_fabric_reset_core_sync (
    .clk      (core_clk),
    .rst_n_in (fabric_rst_n),
    .test_mode(1'b0),
    .rst      (fabric_rst_core)
  );

  venc_ahb u_ahb (
    .clk                  (fabric_clk),
    .rst                  (!fabric_rst_n),
    .path_rst             (fabric_rst),
    .core_in_reset        (core_in_reset),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .req_start            (ahb_req_start),
    .req_addr             (ahb_req_addr),
    .req_write            (ahb_req_write),
    .req_wdata            (ahb_req_wdata),
    .req_busy             (ahb_req_busy),
    .resp_rdata           (resp_rdata),
    .resp_error           (resp_error),
    .status_idle          (status_idle),
    .status_commit_pending(status_commit_pending),
    .irq_level            (irq_level),
    .irq                  (irq)
  );

  venc_reg_bridge u_bridge (
    .fabric_clk  (fabric_clk),
    .fabric_rst  (fabric_rst || core_in_reset),
    .fabric_start(ahb_req_start),
    .fabric_addr (ahb_req_addr),
    .fabric_write(ahb_req_write),
    .fabric_wdata(ahb_req_wdata),
    .fabric_busy (ahb_req_busy),
    .core_clk    (core_clk),
    .core_rst    (core_rst || fabric_rst_core),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .resp_valid  (resp_valid)
  );

  venc_regs u_regs (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (1'b0),
    .req_valid            (req_valid),
    .req_addr             (req_addr),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .resp_valid           (resp_valid),
    .resp_rdata           (resp_rdata),
    .resp_error           (resp_error),
    .cfg_enable           (cfg_enable),
    .cfg_pause            (cfg_pause),
    .plane_start          (plane_start),
    .plane_pair           (plane_pair),
    .plane_drop           (plane_drop),
    .encoder_busy         (encoder_busy),
    .up_pair              (up_pair),
    .set_kernel           (set_kernel),
    .set_tag              (set_tag),
    .set_quant            (set_quant),
    .tbl_write            (tbl_write),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_rdata            (tbl_rdata),
    .plane_done           (plane_done),
    .table_miss           (table_miss),
    .coder_busy           (coder_busy),
    .status_idle          (status_idle),
    .status_commit_pending(status_commit_pending),
    .irq_level            (irq_level)
  );

  // reset synchronizer in scan test
  logic bypass_rst_n = 1'b1;
  logic bypass_rst;

  venc_reset_sync u_bypass_sync (
    .clk      (core_clk),
    .rst_n_in (bypass_rst_n),
    .test_mode(1'b1),
    .rst      (bypass_rst)
  );

  // prefix table as the coder holds it
  logic [20:0] table_model [64];

  always_ff @(posedge core_clk) begin
    if (tbl_write) begin
      table_model[tbl_index] <= tbl_wdata;
    end
  end

  assign tbl_rdata = table_model[tbl_index];

  // checking
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %t: %s", $realtime, message);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string message);
    check(seen === expected, $sformatf("%s: read %08h, expected %08h", message, seen, expected));
  endtask

  // Inputs change a little after the clock edge, as they would through the
  // input delay, so no input races the edge that samples it.
  task automatic fabric_edge();
    @(posedge fabric_clk);
    #0.2;
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #0.05;
  endtask

  // AHB master: one transfer, started just after a fabric_clk edge. The
  // transfer is abandoned when fabric_rst_n falls, as the master is reset too.
  logic [31:0] last_rdata;
  logic        last_error;
  logic        last_abandoned;
  int          last_waits;

  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data, input logic [2:0] size);
    bit ready;
    bit response;
    bit error_started;
    int cycles;

    last_abandoned = 1'b0;
    last_error = 1'b0;
    last_waits = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    cycles = 0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      fabric_edge();
      cycles++;
    end while (!ready && cycles < ACCESS_TIMEOUT);
    check(ready, "address phase never taken");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;

    // data phase
    error_started = 1'b0;
    cycles = 0;
    forever begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        last_abandoned = 1'b1;
        break;
      end
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (error_started) begin
        check(ready && response, "ERROR response not held for its second cycle");
      end
      if (ready) begin
        last_rdata = ahb_hrdata;
        last_error = response;
        check(!response || error_started, "ERROR response without its first cycle");
        @(posedge fabric_clk);
        break;
      end
      error_started = response;
      last_waits++;
      @(posedge fabric_clk);
      cycles++;
      if (cycles >= ACCESS_TIMEOUT) begin
        check(1'b0, $sformatf("transfer to %03h never completed", address));
        break;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    fabric_edge();
    transfer(address, 1'b1, data, 3'd2);
    check(!last_error, $sformatf("write of %03h returned ERROR", address));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    fabric_edge();
    transfer(address, 1'b0, 32'd0, 3'd2);
    check(!last_error, $sformatf("read of %03h returned ERROR", address));
    data = last_rdata;
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    check_value(data, expected, $sformatf("register %03h", address));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size, input string message);
    fabric_edge();
    transfer(address, write, 32'hFFFF_FFFF, size);
    check(last_error, $sformatf("%s: no ERROR response", message));
  endtask

  // core side events
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_plane(input bit pair);
    core_edge();
    plane_start = 1'b1;
    plane_pair = pair;
    core_edge();
    plane_start = 1'b0;
  endtask

  task automatic pulse_events(input bit done, input bit drop, input bit miss);
    core_edge();
    plane_done = done;
    plane_drop = drop;
    table_miss = miss;
    core_edge();
    plane_done = 1'b0;
    plane_drop = 1'b0;
    table_miss = 1'b0;
  endtask

  // Put a first beat in the core cycle before the next register access
  task automatic start_plane_before_access(input bit pair);
    @(posedge u_bridge.new_request);
    #0.05;
    plane_start = 1'b1;
    plane_pair = pair;
    core_edge();
    plane_start = 1'b0;
  endtask

  // Put a first beat in the same core cycle as the next register access
  task automatic start_plane_with_access(input bit pair);
    @(posedge req_valid);
    #0.05;
    plane_start = 1'b1;
    plane_pair = pair;
    core_edge();
    plane_start = 1'b0;
  endtask

  task automatic pulse_done_with_access();
    @(posedge req_valid);
    #0.05;
    plane_done = 1'b1;
    core_edge();
    plane_done = 1'b0;
  endtask

  // settings model
  typedef struct {
    logic [1:0]  kernel;
    logic [31:0] tag;
    logic [15:0] step [QUANT_SETS];
    logic [16:0] recip [QUANT_SETS];
    logic [15:0] deadzone [QUANT_SETS];
    logic [15:0] offset [QUANT_SETS];
  } settings_t;

  settings_t shadow;

  function automatic settings_t identity_settings();
    settings_t value;
    value.kernel = 2'd0;
    value.tag = 32'd0;
    for (int set = 0; set < QUANT_SETS; set++) begin
      value.step[set] = 16'd1;
      value.recip[set] = 17'h10000;
      value.deadzone[set] = 16'd0;
      value.offset[set] = 16'd0;
    end
    return value;
  endfunction

  function automatic settings_t pattern_settings(input int seed);
    settings_t value;
    value.kernel = 2'(seed);
    value.tag = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    for (int set = 0; set < QUANT_SETS; set++) begin
      value.step[set] = 16'(seed * 977 + set * 131 + 1);
      value.recip[set] = 17'(seed * 40503 + set * 7919 + 3);
      value.deadzone[set] = 16'(seed * 313 + set * 17 + 5);
      value.offset[set] = 16'(seed * 59 + set * 1031 + 7);
    end
    return value;
  endfunction

  function automatic logic [SETTINGS_WIDTH-1:0] pack(input settings_t value);
    logic [SETTINGS_WIDTH-1:0] packed_value;
    packed_value[SETTINGS_WIDTH-1 -: 34] = {value.kernel, value.tag};
    for (int set = 0; set < QUANT_SETS; set++) begin
      packed_value[65*set +: 65] = {value.offset[set], value.deadzone[set], value.recip[set], value.step[set]};
    end
    return packed_value;
  endfunction

  function automatic logic [11:0] quant_address(input int set, input int field);
    return 12'(ADDR_QUANT + 16 * set + 4 * field);
  endfunction

  task automatic write_settings(input settings_t value);
    write_word(ADDR_KERNEL, {30'd0, value.kernel});
    write_word(ADDR_TAG, value.tag);
    for (int set = 0; set < QUANT_SETS; set++) begin
      write_word(quant_address(set, 0), {16'hFFFF, value.step[set]});
      write_word(quant_address(set, 1), {15'h7FFF, value.recip[set]});
      write_word(quant_address(set, 2), {16'hFFFF, value.deadzone[set]});
      write_word(quant_address(set, 3), {16'hFFFF, value.offset[set]});
    end
    shadow = value;
  endtask

  task automatic expect_shadow(input settings_t value);
    expect_word(ADDR_KERNEL, {30'd0, value.kernel});
    expect_word(ADDR_TAG, value.tag);
    for (int set = 0; set < QUANT_SETS; set++) begin
      expect_word(quant_address(set, 0), {16'd0, value.step[set]});
      expect_word(quant_address(set, 1), {15'd0, value.recip[set]});
      expect_word(quant_address(set, 2), {16'd0, value.deadzone[set]});
      expect_word(quant_address(set, 3), {16'd0, value.offset[set]});
    end
  endtask

  // check the settings of a pair at the set_ outputs
  task automatic expect_pair(input bit pair, input settings_t value, input string message);
    core_edge();
    up_pair = pair;
    core_cycles(3);
    check({set_kernel, set_tag, set_quant} === pack(value), $sformatf("pair %0d settings: %s", pair, message));
  endtask

  // read until CORE_IN_RESET clears, counting the ERROR responses
  task automatic access_after_core_reset(input logic [11:0] address, output int refused, output logic [31:0] data);
    refused = 0;
    forever begin
      fabric_edge();
      transfer(address, 1'b0, 32'd0, 3'd2);
      if (!last_error) begin
        break;
      end
      refused++;
      if (refused > 20) begin
        check(1'b0, "accesses still refused long after the core reset");
        break;
      end
    end
    data = last_rdata;
  endtask

  // edges of core_clk from a reset pin change to the synchronized reset
  task automatic measure_core_reset(input bit level, output int edges);
    edges = 0;
    while (core_rst !== level && edges < 10) begin
      @(posedge core_clk);
      #0.01;
      edges++;
    end
  endtask

  settings_t settings_a;
  settings_t settings_b;
  settings_t settings_c;
  settings_t settings_d;
  logic [31:0] data;
  int refused;
  int edges;
  int accesses;
  int refused_waiting = 0;
  int completed_abandoned = 0;
  bit answered;

  // an access that the core answered before its reset may end with OKAY
  always @(posedge core_clk) begin
    if (resp_valid && !core_rst) begin
      answered <= 1'b1;
    end
  end

  initial begin
    for (int index = 0; index < 64; index++) begin
      table_model[index] = 21'h1F_FFFF;
    end
  end

  // watchdog
  initial begin
    #2ms;
    $display("CONTROL FAIL: watchdog expired");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("control: power-on reset");
    #30;
    fabric_edge();
    fabric_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    measure_core_reset(1'b0, edges);
    check(edges == 2 || edges == 3, $sformatf("core reset released after %0d core_clk edges", edges));
    #20;

    // reset values
    $display("control: reset values");
    expect_word(ADDR_ID, ID_VALUE);
    $display("control: a register read took %0d wait states", last_waits);
    expect_word(ADDR_CTRL, 32'h0000_0100);
    expect_word(ADDR_STATUS, 32'h0000_0003);
    expect_word(ADDR_IRQ_STATUS, 32'd0);
    expect_word(ADDR_IRQ_ENABLE, 32'd0);
    expect_word(ADDR_TABLE_INDEX, 32'd0);
    expect_word(ADDR_PLANE_COUNT, 32'd0);
    expect_word(ADDR_DROP_COUNT, 32'd0);
    expect_word(12'h02C, 32'd0);
    expect_word(12'h240, 32'd0);
    expect_word(12'hFFC, 32'd0);
    expect_shadow(identity_settings());
    check(!cfg_enable && !cfg_pause && !irq, "control outputs after reset");
    check(status_commit_pending, "commit not pending after reset");

    // reads, writes and unused bits
    $display("control: register reads and writes");
    write_word(ADDR_CTRL, 32'hFFFF_FEFF);
    expect_word(ADDR_CTRL, 32'h0000_0103);
    check(cfg_enable && cfg_pause, "CTRL bits at the encoder");
    write_word(ADDR_CTRL, 32'h0000_0001);
    expect_word(ADDR_CTRL, 32'h0000_0101);
    check(cfg_enable && !cfg_pause, "CTRL.PAUSE cleared");
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFA);
    expect_word(ADDR_IRQ_ENABLE, 32'h0000_0002);
    write_word(ADDR_TABLE_INDEX, 32'hFFFF_FFE5);
    expect_word(ADDR_TABLE_INDEX, 32'h0000_0025);
    write_word(ADDR_ID, 32'd0);
    write_word(ADDR_PLANE_COUNT, 32'hFFFF_FFFF);
    write_word(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    write_word(12'h02C, 32'hFFFF_FFFF);
    write_word(12'h240, 32'hFFFF_FFFF);
    expect_word(ADDR_ID, ID_VALUE);
    expect_word(ADDR_PLANE_COUNT, 32'd0);
    expect_word(ADDR_DROP_COUNT, 32'd0);
    expect_word(12'h02C, 32'd0);
    expect_word(12'h240, 32'd0);
    settings_a = pattern_settings(1);
    write_settings(settings_a);
    expect_shadow(settings_a);

    // commit at a first beat
    $display("control: commit at the first beat");
    start_plane(1'b0);
    expect_word(ADDR_CTRL, 32'h0000_0001);
    expect_word(ADDR_STATUS, 32'h0000_0001);
    expect_pair(1'b0, settings_a, "commit pending after reset takes the shadow");
    settings_b = pattern_settings(2);
    write_settings(settings_b);
    start_plane(1'b1);
    expect_pair(1'b1, settings_a, "no commit takes the previous plane");
    expect_pair(1'b0, settings_a, "pair 0 unchanged");
    write_word(ADDR_CTRL, 32'h0000_0101);
    expect_word(ADDR_STATUS, 32'h0000_0003);
    start_plane(1'b0);
    expect_pair(1'b0, settings_b, "commit loads the shadow");
    expect_pair(1'b1, settings_a, "the other pair keeps its copy");
    settings_c = pattern_settings(3);
    write_settings(settings_c);
    write_word(ADDR_CTRL, 32'h0000_0101);
    start_plane(1'b1);
    expect_pair(1'b1, settings_c, "commit while each pair holds its own copy");
    expect_pair(1'b0, settings_b, "the other pair keeps its own copy");
    start_plane(1'b0);
    expect_pair(1'b0, settings_c, "previous plane on the other pair");
    expect_pair(1'b1, settings_c, "both pairs share a copy");
    write_settings(settings_a);
    write_word(ADDR_CTRL, 32'h0000_0101);
    start_plane(1'b0);
    expect_pair(1'b0, settings_a, "commit on the pair of the previous plane");
    expect_pair(1'b1, settings_c, "pair 1 after two planes on pair 0");
    start_plane(1'b0);
    expect_pair(1'b0, settings_a, "previous plane on the same pair");
    expect_pair(1'b1, settings_c, "pair 1 after three planes on pair 0");

    // set_ outputs follow up_pair two cycles later
    core_edge();
    up_pair = 1'b0;
    core_cycles(4);
    core_edge();
    up_pair = 1'b1;
    @(posedge core_clk);
    #0.1;
    check({set_kernel, set_tag, set_quant} === pack(settings_a), "set_ outputs moved one cycle after up_pair");
    @(posedge core_clk);
    #0.1;
    check({set_kernel, set_tag, set_quant} === pack(settings_c), "set_ outputs not moved two cycles after up_pair");

    // requests that meet a first beat
    $display("control: shadow write in the cycle after a first beat");
    write_word(ADDR_CTRL, 32'h0000_0101);
    fork
      write_word(ADDR_TAG, 32'hCAFE_0001);
      start_plane_before_access(1'b0);
    join
    expect_pair(1'b0, settings_a, "plane takes the shadow before the write");
    expect_word(ADDR_TAG, 32'hCAFE_0001);
    expect_word(ADDR_CTRL, 32'h0000_0001);
    shadow.tag = 32'hCAFE_0001;
    settings_d = shadow;

    $display("control: commit in the cycle after a first beat");
    fork
      write_word(ADDR_CTRL, 32'h0000_0101);
      start_plane_before_access(1'b1);
    join
    expect_pair(1'b1, settings_a, "plane without a pending commit takes the previous plane");
    expect_word(ADDR_CTRL, 32'h0000_0101);
    start_plane(1'b0);
    expect_pair(1'b0, settings_d, "commit stays pending for the next plane");
    expect_word(ADDR_CTRL, 32'h0000_0001);
    write_word(ADDR_TAG, 32'hCAFE_0002);
    shadow.tag = 32'hCAFE_0002;
    write_word(ADDR_CTRL, 32'h0000_0101);
    fork
      write_word(ADDR_CTRL, 32'h0000_0101);
      start_plane_before_access(1'b1);
    join
    expect_pair(1'b1, shadow, "pending commit and a new one after a first beat");
    expect_word(ADDR_CTRL, 32'h0000_0101);

    $display("control: shadow write and first beat in one cycle");
    fork
      write_word(ADDR_TAG, 32'hCAFE_0005);
      start_plane_with_access(1'b0);
    join
    shadow.tag = 32'hCAFE_0005;
    expect_pair(1'b0, shadow, "plane takes a shadow write in the cycle of its first beat");
    expect_word(ADDR_CTRL, 32'h0000_0001);

    $display("control: commit and first beat in one cycle");
    write_word(ADDR_TAG, 32'hCAFE_0006);
    shadow.tag = 32'hCAFE_0006;
    fork
      write_word(ADDR_CTRL, 32'h0000_0101);
      start_plane_with_access(1'b1);
    join
    expect_pair(1'b1, shadow, "plane takes a commit in the cycle of its first beat");
    expect_word(ADDR_CTRL, 32'h0000_0001);

    $display("control: two commits before a first beat");
    write_word(ADDR_TAG, 32'hCAFE_0003);
    shadow.tag = 32'hCAFE_0003;
    settings_d = shadow;
    write_word(ADDR_CTRL, 32'h0000_0101);
    write_word(ADDR_CTRL, 32'h0000_0101);
    start_plane(1'b0);
    expect_pair(1'b0, settings_d, "two commits take the shadow at the first beat");
    expect_word(ADDR_CTRL, 32'h0000_0001);
    write_word(ADDR_TAG, 32'hCAFE_0004);
    shadow.tag = 32'hCAFE_0004;
    start_plane(1'b1);
    expect_pair(1'b1, settings_d, "one commit for two requests");

    // prefix table
    $display("control: prefix table");
    write_word(ADDR_TABLE_INDEX, 32'd62);
    write_word(ADDR_TABLE_DATA, 32'h0003_0005);
    write_word(ADDR_TABLE_DATA, 32'hFFFF_ABCD);
    write_word(ADDR_TABLE_DATA, 32'h0010_FFFF);
    check(table_model[62] === 21'h03_0005, "table entry 62");
    check(table_model[63] === 21'h10_ABCD, "table entry 63, length clamped to 16");
    check(table_model[0] === 21'h10_FFFF, "table entry 0 after the index wrapped");
    expect_word(ADDR_TABLE_INDEX, 32'd1);
    write_word(ADDR_TABLE_INDEX, 32'd63);
    expect_word(ADDR_TABLE_DATA, 32'h0010_ABCD);
    expect_word(ADDR_TABLE_INDEX, 32'd0);

    $display("control: table write while not idle");
    core_edge();
    encoder_busy = 1'b1;
    core_cycles(2);
    write_word(ADDR_TABLE_INDEX, 32'd62);
    expect_error(ADDR_TABLE_DATA, 1'b1, 3'd2, "table write while the encoder is busy");
    check(table_model[62] === 21'h03_0005, "table changed by a refused write");
    expect_word(ADDR_TABLE_INDEX, 32'd62);
    expect_word(ADDR_TABLE_DATA, 32'h0003_0005);
    expect_word(ADDR_TABLE_INDEX, 32'd63);
    expect_word(ADDR_STATUS, 32'h0000_0000);
    core_edge();
    encoder_busy = 1'b0;
    coder_busy = 1'b1;
    core_cycles(2);
    expect_error(ADDR_TABLE_DATA, 1'b1, 3'd2, "table write while the coder is busy");
    check(table_model[63] === 21'h10_ABCD, "table changed by a refused write");
    expect_word(ADDR_TABLE_INDEX, 32'd63);
    core_edge();
    coder_busy = 1'b0;
    core_cycles(2);

    $display("control: table write and first beat in one cycle");
    write_word(ADDR_TABLE_INDEX, 32'd10);
    fork
      write_word(ADDR_TABLE_DATA, 32'h0004_0009);
      start_plane_with_access(1'b0);
    join
    check(table_model[10] === 21'h04_0009, "table write at a first beat");
    expect_word(ADDR_TABLE_INDEX, 32'd11);

    // bad size and alignment
    $display("control: size and alignment errors");
    write_word(ADDR_TAG, 32'h0BAD_0000);
    expect_error(ADDR_TAG, 1'b1, 3'd0, "byte write");
    expect_error(ADDR_TAG, 1'b1, 3'd1, "halfword write");
    expect_error(ADDR_TAG, 1'b1, 3'd3, "doubleword write");
    expect_error(ADDR_TAG + 12'd1, 1'b1, 3'd2, "unaligned write");
    expect_error(ADDR_TAG + 12'd2, 1'b0, 3'd2, "unaligned read");
    expect_error(ADDR_STATUS, 1'b0, 3'd1, "halfword STATUS read");
    expect_error(ADDR_STATUS + 12'd3, 1'b0, 3'd2, "unaligned STATUS read");
    expect_word(ADDR_TAG, 32'h0BAD_0000);

    // IDLE, BUSY and unselected transfers
    $display("control: idle and busy transfers");
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = ADDR_TAG;
    ahb_hwrite = 1'b1;
    repeat (2) begin
      @(negedge fabric_clk);
      check(ahb_hreadyout && !ahb_hresp, "IDLE transfer not answered with zero-wait OKAY");
    end
    fabric_edge();
    ahb_htrans = 2'b01;
    repeat (2) begin
      @(negedge fabric_clk);
      check(ahb_hreadyout && !ahb_hresp, "BUSY transfer not answered with zero-wait OKAY");
    end
    fabric_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'd0;
    repeat (2) begin
      @(negedge fabric_clk);
      check(ahb_hreadyout && !ahb_hresp, "unselected transfer taken");
    end
    fabric_edge();
    ahb_htrans = 2'b00;
    expect_word(ADDR_TAG, 32'h0BAD_0000);

    // STATUS answered with one wait state
    fabric_edge();
    transfer(ADDR_STATUS, 1'b0, 32'd0, 3'd2);
    check(last_waits == 1, $sformatf("STATUS took %0d wait states", last_waits));

    // pipelined transfers
    $display("control: back-to-back transfers");
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_TAG;
    ahb_hwrite = 1'b1;
    fabric_edge();
    ahb_haddr = ADDR_KERNEL;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h600D_0001;
    do begin
      @(negedge fabric_clk);
      data[0] = ahb_hreadyout;
      fabric_edge();
    end while (!data[0]);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hDEAD_DEAD;
    do begin
      @(negedge fabric_clk);
      data[0] = ahb_hreadyout;
      if (data[0]) begin
        check_value(ahb_hrdata, {30'd0, shadow.kernel}, "read behind a write");
      end
      fabric_edge();
    end while (!data[0]);
    expect_word(ADDR_TAG, 32'h600D_0001);

    // interrupts and counters
    $display("control: interrupts and counters");
    write_word(ADDR_IRQ_ENABLE, 32'd0);
    write_word(ADDR_IRQ_STATUS, 32'd7);
    pulse_events(1'b1, 1'b0, 1'b0);
    pulse_events(1'b1, 1'b1, 1'b0);
    pulse_events(1'b0, 1'b0, 1'b1);
    expect_word(ADDR_IRQ_STATUS, 32'd7);
    expect_word(ADDR_PLANE_COUNT, 32'd2);
    expect_word(ADDR_DROP_COUNT, 32'd1);
    check(!irq, "irq with every source disabled");
    write_word(ADDR_IRQ_ENABLE, 32'd4);
    repeat (4) @(posedge fabric_clk);
    check(irq, "irq missing for TABLE_MISS");
    write_word(ADDR_IRQ_STATUS, 32'd4);
    repeat (4) @(posedge fabric_clk);
    check(!irq, "irq still high after the clear");
    expect_word(ADDR_IRQ_STATUS, 32'd3);
    write_word(ADDR_IRQ_ENABLE, 32'd1);
    repeat (4) @(posedge fabric_clk);
    check(irq, "irq missing for PLANE_DONE");

    $display("control: interrupt clear and event in one cycle");
    fork
      write_word(ADDR_IRQ_STATUS, 32'd1);
      pulse_done_with_access();
    join
    expect_word(ADDR_IRQ_STATUS, 32'd3);
    check(irq, "event lost against the clear");
    expect_word(ADDR_PLANE_COUNT, 32'd3);
    write_word(ADDR_IRQ_STATUS, 32'd3);
    expect_word(ADDR_IRQ_STATUS, 32'd0);
    repeat (4) @(posedge fabric_clk);
    check(!irq, "irq after the last clear");

    // core reset alone, with an access waiting at several points
    $display("control: core reset with an access waiting");
    write_settings(settings_b);
    write_word(ADDR_CTRL, 32'h0000_0103);
    start_plane(1'b0);
    for (int offset = 0; offset < 12; offset++) begin
      accesses = offset % 2;
      repeat (accesses) write_word(ADDR_TAG, 32'h7000_0000 + offset);
      fabric_edge();
      answered = 1'b0;
      fork
        transfer(ADDR_TAG, (offset / 2) % 2 == 0, 32'h5000_0000 + offset, 3'd2);
        begin
          #(1.0 + 0.943 * offset);
          core_rst_n = 1'b0;
          measure_core_reset(1'b1, edges);
          check(edges == 2 || edges == 3, $sformatf("core reset took effect after %0d core_clk edges", edges));
        end
      join
      check(last_error || answered, $sformatf("access waiting at the core reset returned OKAY (offset %0d)", offset));
      if (last_error) begin
        refused_waiting++;
      end
      read_word(ADDR_STATUS, data);
      check_value(data & 32'hC, 32'hC, "STATUS during the core reset");
      expect_error(ADDR_ID, 1'b0, 3'd2, "read during the core reset");
      expect_error(ADDR_TAG, 1'b1, 3'd2, "write during the core reset");
      write_word(ADDR_STATUS, 32'h0000_0008);
      read_word(ADDR_STATUS, data);
      check_value(data & 32'hC, 32'h4, "CORE_RESET_SEEN clear while the core is in reset");
      #(3.1 + 0.37 * offset);
      core_rst_n = 1'b1;
      access_after_core_reset(ADDR_TAG, refused, data);
      check(refused <= 4, $sformatf("%0d accesses refused after the core reset", refused));
      check_value(data, 32'd0, "TAG after the core reset");
    end
    $display("control: %0d of 12 waiting accesses refused, the rest answered before the core reset", refused_waiting);
    expect_shadow(identity_settings());
    expect_word(ADDR_CTRL, 32'h0000_0100);
    expect_word(ADDR_PLANE_COUNT, 32'd0);
    expect_pair(1'b0, identity_settings(), "pair 0 after the core reset");
    expect_pair(1'b1, identity_settings(), "pair 1 after the core reset");
    read_word(ADDR_STATUS, data);
    check_value(data, 32'h0000_0003, "STATUS after the core reset");

    // fabric reset alone, with an access waiting at several points
    $display("control: fabric reset with an access waiting");
    settings_d = pattern_settings(4);
    write_settings(settings_d);
    write_word(ADDR_CTRL, 32'h0000_0101);
    for (int offset = 0; offset < 14; offset++) begin
      accesses = offset % 2;
      write_word(ADDR_TAG, 32'h1000_0000 + offset);
      repeat (accesses) write_word(ADDR_KERNEL, 32'd3);
      fabric_edge();
      fork
        if (offset < 8) begin
          transfer(ADDR_TAG, 1'b1, 32'h2000_0000 + offset, 3'd2);
        end else begin
          transfer(ADDR_ID, 1'b0, 32'd0, 3'd2);
        end
        begin
          #(0.9 + 0.95 * offset);
          fabric_rst_n = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = 32'hDEAD_BEEF;
        end
      join
      check(last_abandoned, "transfer not abandoned at the fabric reset");
      repeat (8) @(posedge fabric_clk);

      // release synchronously, with an access in the first cycle after it
      fork
        begin
          fabric_edge();
          fabric_rst_n = 1'b1;
        end
        begin
          fabric_edge();
          if (offset % 2 == 0) begin
            transfer(ADDR_TAG, 1'b1, 32'h4000_0000 + offset, 3'd2);
          end else begin
            transfer(ADDR_TAG, 1'b0, 32'd0, 3'd2);
          end
        end
      join
      check(!last_error, "access in the first cycle after the fabric reset returned ERROR");
      if (offset == 0) begin
        $display("control: first access after the fabric reset took %0d wait states", last_waits);
      end
      if (offset % 2 == 0) begin
        read_word(ADDR_TAG, data);
        check_value(data, 32'h4000_0000 + offset, "write in the first cycle after the fabric reset");
      end else begin
        check(last_rdata === 32'h1000_0000 + offset || (offset < 8 && last_rdata === 32'h2000_0000 + offset),
              $sformatf("TAG after the fabric reset reads %08h (offset %0d)", last_rdata, offset));
        if (last_rdata === 32'h2000_0000 + offset) begin
          completed_abandoned++;
        end
      end
      write_word(ADDR_TAG, 32'h3000_0000 + offset);
      expect_word(ADDR_TAG, 32'h3000_0000 + offset);
      expect_word(ADDR_ID, ID_VALUE);
    end
    $display("control: %0d abandoned writes were completed by the core", completed_abandoned);
    expect_word(ADDR_CTRL, 32'h0000_0101);
    expect_word(ADDR_KERNEL, 32'd3);
    expect_word(quant_address(19, 3), {16'd0, settings_d.offset[19]});
    read_word(ADDR_STATUS, data);
    check_value(data, 32'h0000_0003, "STATUS after the fabric resets");

    // STATUS alone during a long core reset
    $display("control: STATUS during a core reset");
    core_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    read_word(ADDR_STATUS, data);
    check_value(data, 32'h0000_000F, "STATUS early in the core reset");
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    read_word(ADDR_STATUS, data);
    check_value(data, 32'h0000_0007, "STATUS after clearing CORE_RESET_SEEN");
    core_rst_n = 1'b1;
    repeat (6) @(posedge fabric_clk);
    read_word(ADDR_STATUS, data);
    check_value(data, 32'h0000_0003, "STATUS after the core reset");

    $display("control: scan bypass of a reset synchronizer");
    #0.3;
    bypass_rst_n = 1'b0;
    #0.01;
    check(bypass_rst, "test_mode does not pass the reset pin straight through");
    bypass_rst_n = 1'b1;
    #0.01;
    check(!bypass_rst, "test_mode does not pass the reset release straight through");

    if (errors == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
