// Register file

module venc_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic [11:0]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             resp_valid,
  output logic [31:0]      resp_rdata,
  output logic             resp_error,

  output logic             cfg_enable,
  output logic             cfg_pause,
  input  logic             plane_start,
  input  logic             plane_pair,
  input  logic             plane_drop,
  input  logic             encoder_busy,
  input  logic             up_pair,
  output logic [1:0]       set_kernel,
  output logic [31:0]      set_tag,
  output logic [20*65-1:0] set_quant,

  output logic             tbl_write,
  output logic [5:0]       tbl_index,
  output logic [20:0]      tbl_wdata,
  input  logic [20:0]      tbl_rdata,
  input  logic             plane_done,
  input  logic             table_miss,
  input  logic             coder_busy,

  output logic             status_idle,
  output logic             status_commit_pending,
  output logic             irq_level
);

  localparam int QUANT_SETS = 20;
  localparam int SETTINGS_WIDTH = 2 + 32 + QUANT_SETS * 65;
  localparam int GROUP_WIDTH = 65;
  localparam int GROUPS = (SETTINGS_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_KERNEL = 10'h005;
  localparam logic [9:0] WORD_TAG = 10'h006;
  localparam logic [9:0] WORD_TABLE_INDEX = 10'h007;
  localparam logic [9:0] WORD_TABLE_DATA = 10'h008;
  localparam logic [9:0] WORD_PLANE_COUNT = 10'h009;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h00A;
  localparam logic [9:0] WORD_QUANT_FIRST = 10'h040;
  localparam logic [9:0] WORD_QUANT_END = 10'h090;

  localparam logic [31:0] ID_VALUE = 32'h5645_4E43;

  logic [9:0]  word;
  logic        write;
  logic        quant_hit;
  logic [4:0]  quant_set;
  logic        table_data_hit;
  logic        table_busy_error;
  logic        table_access;
  logic [31:0] shadow_data;

  logic        commit_pending;
  logic        plane_started;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [5:0]  table_index;
  logic [31:0] plane_count;
  logic [31:0] drop_count;

  logic [1:0]  shadow_kernel;
  logic [31:0] shadow_tag;
  wire  [15:0] shadow_step [QUANT_SETS];
  wire  [16:0] shadow_recip [QUANT_SETS];
  wire  [15:0] shadow_deadzone [QUANT_SETS];
  wire  [15:0] shadow_offset [QUANT_SETS];

  logic [SETTINGS_WIDTH-1:0] shadow_settings;
  wire  [SETTINGS_WIDTH-1:0] saved [2];
  logic [1:0]  slot_load;
  logic [1:0]  pair_slot;
  logic        last_slot;
  logic        free_slot;
  logic        up_pair_q;
  logic        shown_slot;
  logic        select_slot;
  logic        slot_loaded;

  logic [31:0] read_data;

  // decode the access
  assign word = req_addr[11:2];
  assign write = req_valid && req_write;
  assign quant_hit = word >= WORD_QUANT_FIRST && word < WORD_QUANT_END;
  assign quant_set = 5'(word[7:2] - 6'd16);
  assign table_data_hit = word == WORD_TABLE_DATA;

  // refuse table writes while a plane is in flight
  assign table_busy_error = write && table_data_hit && !status_idle;
  assign table_access = req_valid && table_data_hit && !table_busy_error;

  // The shadow words and IRQ_ENABLE take their reset values through this
  // bus, because their clock gates are forced open while rst is high.
  assign shadow_data = rst ? 32'd0 : req_wdata;

  // control and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_pause <= 1'b0;
    end else if (write && word == WORD_CTRL) begin
      cfg_enable <= req_wdata[0];
      cfg_pause <= req_wdata[1];
    end
  end

  // Act on a first beat one cycle after it is accepted. The beat comes late
  // from the pixel port, and it would otherwise reach the clock gates of the
  // saved copies, which the tree clocks well ahead of their flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_started <= 1'b0;
    end else begin
      plane_started <= plane_start;
    end
  end

  // A commit written in the cycle after a first beat stays pending for the
  // next plane, since that plane has already taken the older state.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b1;
    end else begin
      commit_pending <= (write && word == WORD_CTRL && req_wdata[8]) || (commit_pending && !plane_started);
    end
  end

  // interrupt status, the event wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
    end else if (write && word == WORD_IRQ_STATUS) begin
      irq_status <= {table_miss, plane_drop, plane_done} | (irq_status & ~req_wdata[2:0]);
    end else begin
      irq_status <= {table_miss, plane_drop, plane_done} | irq_status;
    end
  end

  // interrupt enable
  logic irq_enable_clk;

  venc_clock_gate u_irq_enable_gate (
    .clk      (clk),
    .enable   (rst || (write && word == WORD_IRQ_ENABLE)),
    .scan_en  (scan_en),
    .gated_clk(irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    irq_enable <= shadow_data[2:0];
  end

  // status for the fabric side
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
      status_idle <= 1'b1;
    end else begin
      irq_level <= |(irq_status & irq_enable);
      status_idle <= !(encoder_busy || coder_busy);
    end
  end

  assign status_commit_pending = commit_pending;

  // packet and drop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      plane_count <= plane_count + 32'(plane_done);
      drop_count <= drop_count + 32'(plane_drop);
    end
  end

  // prefix table port
  always_ff @(posedge clk) begin
    if (rst) begin
      table_index <= 6'd0;
    end else if (write && word == WORD_TABLE_INDEX) begin
      table_index <= req_wdata[5:0];
    end else if (table_access) begin
      table_index <= table_index + 6'd1;
    end
  end

  assign tbl_write = table_access && req_write;
  assign tbl_index = table_index;
  assign tbl_wdata = {req_wdata[20:16] > 5'd16 ? 5'd16 : req_wdata[20:16], req_wdata[15:0]};

  // shadow kernel and tag
  logic kernel_clk;
  logic tag_clk;

  venc_clock_gate u_kernel_gate (
    .clk      (clk),
    .enable   (rst || (write && word == WORD_KERNEL)),
    .scan_en  (scan_en),
    .gated_clk(kernel_clk)
  );

  venc_clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (rst || (write && word == WORD_TAG)),
    .scan_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge kernel_clk) begin
    shadow_kernel <= shadow_data[1:0];
  end

  always_ff @(posedge tag_clk) begin
    shadow_tag <= shadow_data;
  end

  // shadow quantizer sets, one clock gate per word
  for (genvar set = 0; set < QUANT_SETS; set++) begin : g_quant
    logic        set_write;
    logic [3:0]  field_write;
    logic        step_clk;
    logic        recip_clk;
    logic        deadzone_clk;
    logic        offset_clk;
    logic [15:0] step;
    logic [16:0] recip;
    logic [15:0] deadzone;
    logic [15:0] offset;

    assign set_write = write && quant_hit && quant_set == 5'(set);

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign field_write[field] = rst || (set_write && word[1:0] == 2'(field));
    end

    venc_clock_gate u_step_gate (
      .clk      (clk),
      .enable   (field_write[0]),
      .scan_en  (scan_en),
      .gated_clk(step_clk)
    );

    venc_clock_gate u_recip_gate (
      .clk      (clk),
      .enable   (field_write[1]),
      .scan_en  (scan_en),
      .gated_clk(recip_clk)
    );

    venc_clock_gate u_deadzone_gate (
      .clk      (clk),
      .enable   (field_write[2]),
      .scan_en  (scan_en),
      .gated_clk(deadzone_clk)
    );

    venc_clock_gate u_offset_gate (
      .clk      (clk),
      .enable   (field_write[3]),
      .scan_en  (scan_en),
      .gated_clk(offset_clk)
    );

    // reset to the identity quantizer (S = 1, R = 65536)
    always_ff @(posedge step_clk) begin
      step <= {shadow_data[15:1], shadow_data[0] || rst};
    end

    always_ff @(posedge recip_clk) begin
      recip <= {shadow_data[16] || rst, shadow_data[15:0]};
    end

    always_ff @(posedge deadzone_clk) begin
      deadzone <= shadow_data[15:0];
    end

    always_ff @(posedge offset_clk) begin
      offset <= shadow_data[15:0];
    end

    assign shadow_step[set] = step;
    assign shadow_recip[set] = recip;
    assign shadow_deadzone[set] = deadzone;
    assign shadow_offset[set] = offset;
    assign shadow_settings[65*set +: 65] = {offset, deadzone, recip, step};
  end

  assign shadow_settings[SETTINGS_WIDTH-1 -: 34] = {shadow_kernel, shadow_tag};

  // Each tile buffer pair points at one of two saved copies. A commit loads
  // the copy that the other pair does not use, and a plane without a commit
  // shares the copy of the previous plane, so a copy is only ever loaded
  // from the shadow registers.
  assign free_slot = !pair_slot[!plane_pair];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_slot <= 2'b00;
      last_slot <= 1'b0;
    end else if (plane_started && commit_pending) begin
      pair_slot[plane_pair] <= free_slot;
      last_slot <= free_slot;
    end else if (plane_started) begin
      pair_slot[plane_pair] <= last_slot;
    end
  end

  // Saved copies, no reset of their own, with a clock gate for each group of
  // one quantizer set
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_enable;

    assign slot_load[slot] = plane_started && commit_pending && free_slot == 1'(slot);
    assign slot_enable = rst || slot_load[slot];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = group * GROUP_WIDTH;
      localparam int WIDTH = SETTINGS_WIDTH - LOW < GROUP_WIDTH ? SETTINGS_WIDTH - LOW : GROUP_WIDTH;

      logic             group_clk;
      logic [WIDTH-1:0] copy;

      venc_clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_enable),
        .scan_en  (scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        copy <= shadow_settings[LOW +: WIDTH];
      end

      assign saved[slot][LOW +: WIDTH] = copy;
    end
  end

  // settings of up_pair, two cycles behind it, gated in the same groups
  logic                      settings_enable;
  logic [SETTINGS_WIDTH-1:0] settings;

  assign select_slot = pair_slot[up_pair_q];

  always_ff @(posedge clk) begin
    up_pair_q <= up_pair;
    shown_slot <= select_slot;
    slot_loaded <= |slot_load;
  end

  assign settings_enable = rst || slot_loaded || select_slot != shown_slot;

  for (genvar group = 0; group < GROUPS; group++) begin : g_settings
    localparam int LOW = group * GROUP_WIDTH;
    localparam int WIDTH = SETTINGS_WIDTH - LOW < GROUP_WIDTH ? SETTINGS_WIDTH - LOW : GROUP_WIDTH;

    logic group_clk;

    venc_clock_gate u_gate (
      .clk      (clk),
      .enable   (settings_enable),
      .scan_en  (scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      settings[LOW +: WIDTH] <= saved[select_slot][LOW +: WIDTH];
    end
  end

  assign {set_kernel, set_tag, set_quant} = settings;

  // read data
  always_comb begin
    read_data = 32'd0;
    if (quant_hit) begin
      case (word[1:0])
        2'd0: read_data[15:0] = shadow_step[quant_set];
        2'd1: read_data[16:0] = shadow_recip[quant_set];
        2'd2: read_data[15:0] = shadow_deadzone[quant_set];
        default: read_data[15:0] = shadow_offset[quant_set];
      endcase
    end else begin
      case (word)
        WORD_ID: read_data = ID_VALUE;
        WORD_CTRL: read_data = {23'd0, commit_pending, 6'd0, cfg_pause, cfg_enable};
        WORD_IRQ_STATUS: read_data[2:0] = irq_status;
        WORD_IRQ_ENABLE: read_data[2:0] = irq_enable;
        WORD_KERNEL: read_data[1:0] = shadow_kernel;
        WORD_TAG: read_data = shadow_tag;
        WORD_TABLE_INDEX: read_data[5:0] = table_index;
        WORD_TABLE_DATA: read_data[20:0] = tbl_rdata;
        WORD_PLANE_COUNT: read_data = plane_count;
        WORD_DROP_COUNT: read_data = drop_count;
        default: read_data = 32'd0;
      endcase
    end
  end

  // Hold the response until the next request, because the fabric side
  // samples it without a synchronizer once the acknowledge has crossed. It
  // has a plain enable, since a clock gate forced open in reset would let a
  // core reset overwrite a response that is still crossing.
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      resp_rdata <= read_data;
      resp_error <= table_busy_error;
    end
  end

endmodule
