// Smolyan-VSMA macro
module vsma
  import vsma_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic [3:0]   macro_id,
  input  logic         ld_in_valid,
  input  logic [3:0]   ld_in_id,
  input  logic [11:0]  ld_in_addr,
  input  logic [255:0] ld_in_data,
  output logic         ld_out_valid,
  output logic [3:0]   ld_out_id,
  output logic [11:0]  ld_out_addr,
  output logic [255:0] ld_out_data,
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         chs_credit,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMNS = TILES / 2;

  logic                                 control_clk;
  logic                                 core_rst_sync_n;
  logic                                 core_rst_q_n;
  logic [TILES-1:0]                     tile_rst_n;
  logic                                 axi_rst_sync_n;
  logic                                 axi_rst_q_n;

  logic [1:0]                           write_act;
  logic [1:0]                           write_wgt;
  logic                                 write_act_scale;
  logic                                 write_wgt_scale;
  logic                                 write_cycle;
  logic                                 chs_push;
  logic [7:0]                           write_entry;
  logic [255:0]                         write_data;

  logic                                 start_request;
  logic                                 start_ack;
  logic [15:0]                          queued_last_pass;
  logic [7:0]                           queued_last_entry;
  logic [15:0]                          queued_group_last;
  logic [7:0]                           queued_act_base;
  logic [7:0]                           queued_act_step;
  logic [7:0]                           queued_wgt_base;
  logic [7:0]                           queued_wgt_step;

  logic                                 issue;
  logic                                 issue_first;
  logic                                 issue_last;
  logic [7:0]                           act_entry;
  logic [7:0]                           wgt_entry;
  logic                                 pass_done;
  logic                                 chs_pop;
  logic                                 chs_available;
  logic [CHS_BITS-1:0]                  pass_chs;
  logic [CHS_FILL_BITS-1:0]             chs_fill;
  logic [7:0]                           drops;
  logic                                 credit_ok;
  logic                                 results_pending;
  logic                                 busy;
  logic                                 stalled;
  logic [7:0]                           runs;

  logic [COLUMNS-1:0]                   column_valid;
  logic [COLUMNS-1:0]                   column_first;
  logic [COLUMNS-1:0]                   column_last;
  logic [COLUMNS-1:0][WGT_BITS-1:0]     column_wgt;
  logic [COLUMNS-1:0][WGT_SCALE_BITS-1:0] column_wgt_scale;
  logic [COLUMNS-1:0][CHS_BITS-1:0]     column_chs;
  logic [COLUMNS-1:0][127:0]            column_act;
  logic [COLUMNS-1:0][7:0]              column_act_scale;

  logic                                 tile_valid;
  logic [8*TILES-1:0]                   tile_data;

  logic                                 mbist_request;
  logic                                 mbist_ack;
  logic                                 mbist_take;
  logic                                 mbist_busy;
  logic                                 mbist_done;
  logic                                 mbist_drive;
  logic                                 mbist_write;
  logic [7:0]                           mbist_address;
  logic [127:0]                         mbist_data;
  logic                                 mbist_read_e0;
  logic [MBIST_SRAMS-1:0]               mbist_fail;
  logic                                 mbist_fail_valid;
  logic [3:0]                           mbist_fail_sram;
  logic [7:0]                           mbist_fail_address;
  logic [2:0]                           mbist_fail_element;
  logic [2:0]                           mbist_fail_background;
  logic [7:0]                           mbist_drops;
  logic [COLUMNS-1:0][127:0]            act_e1;
  logic [31:0]                          act_scale_e1;
  logic [WGT_MACROS-1:0][127:0]         wgt_e1;
  logic [31:0]                          wgt_scale_e1;

  // Tie scan_out low until layout stitches the chains
  assign scan_out = '0;

  // Synchronize and distribute the core reset. Each tile's register sits beside the band's
  // distribution stage, so that the tiles and the band reset on the same edge.
  vsma_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_sync_n;
    tile_rst_n <= {TILES{core_rst_sync_n}};
  end

  // Select core_clk for the control registers in test mode
  vsma_clock_mux u_control_clock_mux (
    .func_clk  (axi_clk),
    .test_clk  (core_clk),
    .test_mode (scan_mode),
    .clk_out   (control_clk)
  );

  // Synchronize and distribute the control reset. The core reads the synchronizer output itself,
  // so that net stays lightly loaded.
  vsma_reset_sync u_axi_reset_sync (
    .clk        (control_clk),
    .rst_pin_n  (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  always_ff @(posedge control_clk) begin
    axi_rst_q_n <= axi_rst_sync_n;
  end

  // Forward and decode the load bus
  vsma_load_port u_load_port (
    .core_clk        (core_clk),
    .rst_n           (core_rst_q_n),
    .macro_id        (macro_id),
    .ld_in_valid     (ld_in_valid),
    .ld_in_id        (ld_in_id),
    .ld_in_addr      (ld_in_addr),
    .ld_in_data      (ld_in_data),
    .mbist_busy      (mbist_busy),
    .mbist_take      (mbist_take),
    .ld_out_valid    (ld_out_valid),
    .ld_out_id       (ld_out_id),
    .ld_out_addr     (ld_out_addr),
    .ld_out_data     (ld_out_data),
    .write_act       (write_act),
    .write_wgt       (write_wgt),
    .write_act_scale (write_act_scale),
    .write_wgt_scale (write_wgt_scale),
    .write_cycle     (write_cycle),
    .chs_push        (chs_push),
    .write_entry     (write_entry),
    .write_data      (write_data),
    .mbist_drops     (mbist_drops)
  );

  // Hold the control registers
  vsma_axi_regs u_axi_regs (
    .axi_clk               (control_clk),
    .rst_n                 (axi_rst_q_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .macro_id              (macro_id),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .core_rst_n            (core_rst_q_n),
    .busy                  (busy),
    .stalled               (stalled),
    .chs_fill              (chs_fill),
    .drops                 (drops),
    .runs                  (runs),
    .start_ack             (start_ack),
    .start_request         (start_request),
    .queued_last_pass      (queued_last_pass),
    .queued_last_entry     (queued_last_entry),
    .queued_group_last     (queued_group_last),
    .queued_act_base       (queued_act_base),
    .queued_act_step       (queued_act_step),
    .queued_wgt_base       (queued_wgt_base),
    .queued_wgt_step       (queued_wgt_step),
    .mbist_ack             (mbist_ack),
    .mbist_busy            (mbist_busy),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .mbist_drops           (mbist_drops),
    .mbist_fail_valid      (mbist_fail_valid),
    .mbist_fail_sram       (mbist_fail_sram),
    .mbist_fail_address    (mbist_fail_address),
    .mbist_fail_element    (mbist_fail_element),
    .mbist_fail_background (mbist_fail_background),
    .mbist_request         (mbist_request)
  );

  // Sequence the passes
  vsma_sequencer u_sequencer (
    .core_clk          (core_clk),
    .rst_n             (core_rst_q_n),
    .scan_en           (scan_en),
    .axi_rst_n         (axi_rst_sync_n),
    .start_request     (start_request),
    .queued_last_pass  (queued_last_pass),
    .queued_last_entry (queued_last_entry),
    .queued_group_last (queued_group_last),
    .queued_act_base   (queued_act_base),
    .queued_act_step   (queued_act_step),
    .queued_wgt_base   (queued_wgt_base),
    .queued_wgt_step   (queued_wgt_step),
    .write_cycle       (write_cycle),
    .chs_available     (chs_available),
    .credit_ok         (credit_ok),
    .results_pending   (results_pending),
    .start_ack         (start_ack),
    .issue             (issue),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .act_entry         (act_entry),
    .wgt_entry         (wgt_entry),
    .pass_done         (pass_done),
    .chs_pop           (chs_pop),
    .busy              (busy),
    .stalled           (stalled),
    .runs              (runs)
  );

  // Queue the channel-scale sets
  vsma_channel_scales u_channel_scales (
    .core_clk  (core_clk),
    .rst_n     (core_rst_q_n),
    .scan_en   (scan_en),
    .push      (chs_push),
    .push_data (write_data[CHS_BITS-1:0]),
    .select    (pass_done),
    .pop       (chs_pop),
    .available (chs_available),
    .pass_chs  (pass_chs),
    .fill      (chs_fill),
    .drops     (drops),
    .credit    (chs_credit)
  );

  // Read the buffers into the column registers
  vsma_act_buffer u_act_buffer (
    .core_clk         (core_clk),
    .rst_n            (core_rst_q_n),
    .scan_en          (scan_en),
    .read             (issue),
    .read_entry       (act_entry),
    .write_pair       (write_act),
    .write_scale      (write_act_scale),
    .write_entry      (write_entry),
    .write_data       (write_data),
    .mbist_drive      (mbist_drive),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_data       (mbist_data),
    .mbist_read_e0    (mbist_read_e0),
    .column_act       (column_act),
    .column_act_scale (column_act_scale),
    .act_e1           (act_e1),
    .act_scale_e1     (act_scale_e1)
  );

  vsma_wgt_buffer u_wgt_buffer (
    .core_clk         (core_clk),
    .rst_n            (core_rst_q_n),
    .scan_en          (scan_en),
    .read             (issue),
    .read_first       (issue_first),
    .read_last        (issue_last),
    .read_entry       (wgt_entry),
    .write_pair       (write_wgt),
    .write_scale      (write_wgt_scale),
    .write_entry      (write_entry),
    .write_data       (write_data),
    .pass_chs         (pass_chs),
    .mbist_drive      (mbist_drive),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_data       (mbist_data),
    .mbist_read_e0    (mbist_read_e0),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_last      (column_last),
    .column_wgt       (column_wgt),
    .column_wgt_scale (column_wgt_scale),
    .column_chs       (column_chs),
    .wgt_e1           (wgt_e1),
    .wgt_scale_e1     (wgt_scale_e1)
  );

  // Test the nine SRAMs
  vsma_mbist u_mbist (
    .core_clk        (core_clk),
    .rst_n           (core_rst_q_n),
    .scan_en         (scan_en),
    .axi_rst_n       (axi_rst_sync_n),
    .request         (mbist_request),
    .start_request   (start_request),
    .start_ack       (start_ack),
    .run_busy        (busy),
    .act_e1          (act_e1),
    .act_scale_e1    (act_scale_e1),
    .wgt_e1          (wgt_e1),
    .wgt_scale_e1    (wgt_scale_e1),
    .ack             (mbist_ack),
    .take            (mbist_take),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .drive           (mbist_drive),
    .drive_write     (mbist_write),
    .drive_address   (mbist_address),
    .drive_data      (mbist_data),
    .read_e0         (mbist_read_e0),
    .fail            (mbist_fail),
    .fail_valid      (mbist_fail_valid),
    .fail_sram       (mbist_fail_sram),
    .fail_address    (mbist_fail_address),
    .fail_element    (mbist_fail_element),
    .fail_background (mbist_fail_background)
  );

  // Feed tile c above the band and tile c+4 below it from column c
  vsma_tile u_tile_0 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (),
    .in_valid     (column_valid[0]),
    .in_first     (column_first[0]),
    .in_last      (column_last[0]),
    .in_wgt       (column_wgt[0]),
    .in_wgt_scale (column_wgt_scale[0]),
    .in_act       (column_act[0][63:0]),
    .in_act_scale (column_act_scale[0][3:0]),
    .in_chs       (column_chs[0]),
    .out_valid    (tile_valid),
    .out_data     (tile_data[7:0])
  );

  vsma_tile u_tile_1 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (),
    .in_valid     (column_valid[1]),
    .in_first     (column_first[1]),
    .in_last      (column_last[1]),
    .in_wgt       (column_wgt[1]),
    .in_wgt_scale (column_wgt_scale[1]),
    .in_act       (column_act[1][63:0]),
    .in_act_scale (column_act_scale[1][3:0]),
    .in_chs       (column_chs[1]),
    .out_valid    (),
    .out_data     (tile_data[15:8])
  );

  vsma_tile u_tile_2 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (),
    .in_valid     (column_valid[2]),
    .in_first     (column_first[2]),
    .in_last      (column_last[2]),
    .in_wgt       (column_wgt[2]),
    .in_wgt_scale (column_wgt_scale[2]),
    .in_act       (column_act[2][63:0]),
    .in_act_scale (column_act_scale[2][3:0]),
    .in_chs       (column_chs[2]),
    .out_valid    (),
    .out_data     (tile_data[23:16])
  );

  vsma_tile u_tile_3 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (),
    .in_valid     (column_valid[3]),
    .in_first     (column_first[3]),
    .in_last      (column_last[3]),
    .in_wgt       (column_wgt[3]),
    .in_wgt_scale (column_wgt_scale[3]),
    .in_act       (column_act[3][63:0]),
    .in_act_scale (column_act_scale[3][3:0]),
    .in_chs       (column_chs[3]),
    .out_valid    (),
    .out_data     (tile_data[31:24])
  );

  vsma_tile u_tile_4 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (),
    .in_valid     (column_valid[0]),
    .in_first     (column_first[0]),
    .in_last      (column_last[0]),
    .in_wgt       (column_wgt[0]),
    .in_wgt_scale (column_wgt_scale[0]),
    .in_act       (column_act[0][127:64]),
    .in_act_scale (column_act_scale[0][7:4]),
    .in_chs       (column_chs[0]),
    .out_valid    (),
    .out_data     (tile_data[39:32])
  );

  vsma_tile u_tile_5 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (),
    .in_valid     (column_valid[1]),
    .in_first     (column_first[1]),
    .in_last      (column_last[1]),
    .in_wgt       (column_wgt[1]),
    .in_wgt_scale (column_wgt_scale[1]),
    .in_act       (column_act[1][127:64]),
    .in_act_scale (column_act_scale[1][7:4]),
    .in_chs       (column_chs[1]),
    .out_valid    (),
    .out_data     (tile_data[47:40])
  );

  vsma_tile u_tile_6 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (),
    .in_valid     (column_valid[2]),
    .in_first     (column_first[2]),
    .in_last      (column_last[2]),
    .in_wgt       (column_wgt[2]),
    .in_wgt_scale (column_wgt_scale[2]),
    .in_act       (column_act[2][127:64]),
    .in_act_scale (column_act_scale[2][7:4]),
    .in_chs       (column_chs[2]),
    .out_valid    (),
    .out_data     (tile_data[55:48])
  );

  vsma_tile u_tile_7 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (),
    .in_valid     (column_valid[3]),
    .in_first     (column_first[3]),
    .in_last      (column_last[3]),
    .in_wgt       (column_wgt[3]),
    .in_wgt_scale (column_wgt_scale[3]),
    .in_act       (column_act[3][127:64]),
    .in_act_scale (column_act_scale[3][7:4]),
    .in_chs       (column_chs[3]),
    .out_valid    (),
    .out_data     (tile_data[63:56])
  );

  // Collect the results
  vsma_collector u_collector (
    .core_clk   (core_clk),
    .rst_n      (core_rst_q_n),
    .scan_en    (scan_en),
    .reserve    (pass_done),
    .tile_valid (tile_valid),
    .tile_data  (tile_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .credit_ok  (credit_ok),
    .pending    (results_pending)
  );

endmodule
