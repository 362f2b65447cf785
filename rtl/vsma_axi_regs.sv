// Control registers on AXI4-Lite
module vsma_axi_regs
  import vsma_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  macro_id,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        core_rst_n,
  input  logic        busy,
  input  logic        stalled,
  input  logic [2:0]  chs_fill,
  input  logic [7:0]  drops,
  input  logic [7:0]  runs,
  input  logic        start_ack,
  output logic        start_request,
  output logic [15:0] queued_last_pass,
  output logic [7:0]  queued_last_entry,
  output logic [15:0] queued_group_last,
  output logic [7:0]  queued_act_base,
  output logic [7:0]  queued_act_step,
  output logic [7:0]  queued_wgt_base,
  output logic [7:0]  queued_wgt_step,
  input  logic        mbist_ack,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [MBIST_SRAMS-1:0] mbist_fail,
  input  logic [7:0]  mbist_drops,
  input  logic        mbist_fail_valid,
  input  logic [3:0]  mbist_fail_sram,
  input  logic [7:0]  mbist_fail_address,
  input  logic [2:0]  mbist_fail_element,
  input  logic [2:0]  mbist_fail_background,
  output logic        mbist_request
);

  localparam int CONFIG_BYTES = 10;
  localparam int READ_BITS = 24;

  logic                    write_accept;
  logic                    read_accept;
  logic                    write_known;
  logic                    read_known;
  logic [15:0]             write_value;
  logic [CONFIG_BYTES-1:0] byte_write;
  logic [CONFIG_BYTES-1:0] clk_byte;

  logic [7:0]              passes_low;
  logic [7:0]              passes_high;
  logic [7:0]              entries_low;
  logic                    entries_high;
  logic [7:0]              group_low;
  logic [7:0]              group_high;
  logic [15:0]             passes;
  logic [8:0]              entries;
  logic [15:0]             group_size;
  logic [7:0]              act_base;
  logic [7:0]              act_step;
  logic [7:0]              wgt_base;
  logic [7:0]              wgt_step;

  logic                    queued;
  logic                    start_write;
  logic                    config_valid;
  logic                    start_error;
  logic                    start_accept;
  logic                    write_error;
  logic                    clk_snapshot;

  logic                    mbist_queued;
  logic                    mbist_start_write;
  logic                    mbist_start_error;
  logic                    mbist_start_accept;
  logic                    mbist_refused;

  logic [READ_BITS-1:0]    status;
  logic [READ_BITS-1:0]    mbist_status;
  logic [READ_BITS-1:0]    mbist_failure;
  logic [READ_BITS-1:0]    info;
  logic [3:0]              revision;
  logic [READ_BITS-1:0]    read_value;
  logic [READ_BITS-1:0]    read_data;
  logic                    write_slverr;
  logic                    read_slverr;
  logic                    clk_write_response;
  logic                    clk_read_response;

  // Accept a write with both channels present and no response waiting
  assign write_accept = rst_n & s_axi_awvalid & s_axi_wvalid & !s_axi_bvalid;
  assign read_accept = rst_n & s_axi_arvalid & !s_axi_rvalid;
  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;

  // Decode the write
  always_comb begin
    case (s_axi_awaddr)
      REG_CTRL, REG_STATUS, REG_PASSES, REG_ENTRIES, REG_GROUP: write_known = 1'b1;
      REG_ACT_BASE, REG_ACT_STEP, REG_WGT_BASE, REG_WGT_STEP, REG_INFO: write_known = 1'b1;
      REG_MBIST_CTRL, REG_MBIST_STATUS, REG_MBIST_FAIL: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  assign byte_write[0] = write_accept & (s_axi_awaddr == REG_PASSES) & s_axi_wstrb[0];
  assign byte_write[1] = write_accept & (s_axi_awaddr == REG_PASSES) & s_axi_wstrb[1];
  assign byte_write[2] = write_accept & (s_axi_awaddr == REG_ENTRIES) & s_axi_wstrb[0];
  assign byte_write[3] = write_accept & (s_axi_awaddr == REG_ENTRIES) & s_axi_wstrb[1];
  assign byte_write[4] = write_accept & (s_axi_awaddr == REG_GROUP) & s_axi_wstrb[0];
  assign byte_write[5] = write_accept & (s_axi_awaddr == REG_GROUP) & s_axi_wstrb[1];
  assign byte_write[6] = write_accept & (s_axi_awaddr == REG_ACT_BASE) & s_axi_wstrb[0];
  assign byte_write[7] = write_accept & (s_axi_awaddr == REG_ACT_STEP) & s_axi_wstrb[0];
  assign byte_write[8] = write_accept & (s_axi_awaddr == REG_WGT_BASE) & s_axi_wstrb[0];
  assign byte_write[9] = write_accept & (s_axi_awaddr == REG_WGT_STEP) & s_axi_wstrb[0];

  // Gate each configuration byte
  for (genvar b = 0; b < CONFIG_BYTES; b++) begin : g_byte
    vsma_clock_gate u_gate_byte (
      .clk         (axi_clk),
      .enable      (byte_write[b] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_byte[b])
    );
  end

  assign write_value = rst_n ? s_axi_wdata[15:0] : '0;

  always_ff @(posedge clk_byte[0]) begin
    passes_low <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[1]) begin
    passes_high <= write_value[15:8];
  end

  always_ff @(posedge clk_byte[2]) begin
    entries_low <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[3]) begin
    entries_high <= write_value[8];
  end

  always_ff @(posedge clk_byte[4]) begin
    group_low <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[5]) begin
    group_high <= write_value[15:8];
  end

  always_ff @(posedge clk_byte[6]) begin
    act_base <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[7]) begin
    act_step <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[8]) begin
    wgt_base <= write_value[7:0];
  end

  always_ff @(posedge clk_byte[9]) begin
    wgt_step <= write_value[7:0];
  end

  assign passes = {passes_high, passes_low};
  assign entries = {entries_high, entries_low};
  assign group_size = {group_high, group_low};

  // Check a START against the core state and the configuration. A START of
  // either kind that the core has not yet taken counts as queued for both.
  assign queued = start_request ^ start_ack;
  assign mbist_queued = mbist_request ^ mbist_ack;
  assign start_write = write_accept & (s_axi_awaddr == REG_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];
  assign config_valid = (passes != '0) & (entries != '0) & (entries <= 9'd256) & (group_size != '0);
  assign start_error = !core_rst_n | queued | mbist_busy | mbist_queued | !config_valid;
  assign start_accept = start_write & !start_error;

  assign mbist_start_write = write_accept & (s_axi_awaddr == REG_MBIST_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];
  assign mbist_start_error = !core_rst_n | busy | queued | mbist_busy | mbist_queued | scan_mode;
  assign mbist_start_accept = mbist_start_write & !mbist_start_error;

  assign write_error = !write_known | (start_write & start_error) | (mbist_start_write & mbist_start_error);

  // Snapshot the run for the core, which reads it while the request is pending
  vsma_clock_gate u_gate_snapshot (
    .clk         (axi_clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    queued_last_pass <= passes - 16'd1;
    queued_last_entry <= 8'(entries - 9'd1);
    queued_group_last <= group_size - 16'd1;
    queued_act_base <= act_base;
    queued_act_step <= act_step;
    queued_wgt_base <= wgt_base;
    queued_wgt_step <= wgt_step;
  end

  // Toggle the start request, for the core to acknowledge
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (start_accept) begin
      start_request <= !start_request;
    end
  end

  // Toggle the memory test request, and keep whether the last MBIST START was refused
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
      mbist_refused <= 1'b0;
    end else if (mbist_start_write) begin
      mbist_request <= mbist_request ^ mbist_start_accept;
      mbist_refused <= mbist_start_error;
    end
  end

  // Return the write response
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  vsma_clock_gate u_gate_write_response (
    .clk         (axi_clk),
    .enable      (write_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write_response)
  );

  always_ff @(posedge clk_write_response) begin
    write_slverr <= rst_n & write_error;
  end

  assign s_axi_bresp = {write_slverr, 1'b0};

  // Return the read data
  assign status = {runs, drops, 1'b0, chs_fill, stalled, !core_rst_n, queued, busy};
  vsma_revision u_revision (
    .revision (revision)
  );

  assign info = {4'd0, revision, 4'd0, 4'(LANES), 4'd0, macro_id};

  assign mbist_status = {mbist_drops, 3'd0, mbist_fail, mbist_refused, mbist_queued, mbist_done, mbist_busy};
  assign mbist_failure = {mbist_fail_valid, 3'd0, mbist_fail_sram, 1'b0, mbist_fail_background, 1'b0,
                          mbist_fail_element, mbist_fail_address};

  always_comb begin
    read_known = 1'b1;
    case (s_axi_araddr)
      REG_CTRL:         read_value = '0;
      REG_STATUS:       read_value = status;
      REG_PASSES:       read_value = {8'd0, passes};
      REG_ENTRIES:      read_value = {15'd0, entries};
      REG_GROUP:        read_value = {8'd0, group_size};
      REG_ACT_BASE:     read_value = {16'd0, act_base};
      REG_ACT_STEP:     read_value = {16'd0, act_step};
      REG_WGT_BASE:     read_value = {16'd0, wgt_base};
      REG_WGT_STEP:     read_value = {16'd0, wgt_step};
      REG_INFO:         read_value = info;
      REG_MBIST_CTRL:   read_value = '0;
      REG_MBIST_STATUS: read_value = mbist_status;
      REG_MBIST_FAIL:   read_value = mbist_failure;
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  vsma_clock_gate u_gate_read_response (
    .clk         (axi_clk),
    .enable      (read_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_read_response)
  );

  always_ff @(posedge clk_read_response) begin
    read_data <= rst_n ? read_value : '0;
    read_slverr <= rst_n & !read_known;
  end

  assign s_axi_rdata = {8'd0, read_data};
  assign s_axi_rresp = {read_slverr, 1'b0};

endmodule
