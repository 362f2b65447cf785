// Weight buffer and column registers
module vsma_wgt_buffer
  import vsma_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   read,
  input  logic                                   read_first,
  input  logic                                   read_last,
  input  logic [7:0]                             read_entry,
  input  logic [1:0]                             write_pair,
  input  logic                                   write_scale,
  input  logic [7:0]                             write_entry,
  input  logic [255:0]                           write_data,
  input  logic [CHS_BITS-1:0]                    pass_chs,
  input  logic                                   mbist_drive,
  input  logic                                   mbist_write,
  input  logic [7:0]                             mbist_address,
  input  logic [127:0]                           mbist_data,
  input  logic                                   mbist_read_e0,
  output logic [TILES/2-1:0]                     column_valid,
  output logic [TILES/2-1:0]                     column_first,
  output logic [TILES/2-1:0]                     column_last,
  output logic [TILES/2-1:0][WGT_BITS-1:0]       column_wgt,
  output logic [TILES/2-1:0][WGT_SCALE_BITS-1:0] column_wgt_scale,
  output logic [TILES/2-1:0][CHS_BITS-1:0]       column_chs,
  output logic [WGT_MACROS-1:0][127:0]           wgt_e1,
  output logic [31:0]                            wgt_scale_e1
);

  localparam int COLUMNS = TILES / 2;

  logic [WGT_MACROS-1:0]              write;
  logic [WGT_MACROS-1:0]              request_enable;
  logic [WGT_MACROS-1:0]              request_write;
  logic [WGT_MACROS-1:0][7:0]         request_address;
  logic [WGT_MACROS-1:0][127:0]       request_data;
  logic [WGT_MACROS-1:0][127:0]       read_data;
  logic [WGT_MACROS-1:0][127:0]       data_e1;
  logic [128*WGT_MACROS-1:0]          weights_e1;

  logic                           request_read;
  logic                           request_first;
  logic                           request_last;
  logic                           read_e0;
  logic                           first_e0;
  logic                           last_e0;
  logic                           valid_e1;
  logic                           first_e1;
  logic                           last_e1;

  logic                           scale_request_enable;
  logic                           scale_request_write;
  logic [7:0]                     scale_request_address;
  logic [31:0]                    scale_request_data;
  logic [31:0]                    scale_read_data;
  logic [31:0]                    scale_e1;

  logic                           clk_scale_write;
  logic                           clk_scale_read;

  // Carry the flags from E-1 to E1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      read_e0 <= 1'b0;
      first_e0 <= 1'b0;
      last_e0 <= 1'b0;
      valid_e1 <= 1'b0;
      first_e1 <= 1'b0;
      last_e1 <= 1'b0;
    end else begin
      request_read <= read;
      request_first <= read & read_first;
      request_last <= read & read_last;
      read_e0 <= request_read;
      first_e0 <= request_first;
      last_e0 <= request_last;
      valid_e1 <= read_e0;
      first_e1 <= first_e0;
      last_e1 <= last_e0;
    end
  end

  // Read and write each weight macro, macro m holding lanes 2m and 2m+1
  for (genvar m = 0; m < WGT_MACROS; m++) begin : g_macro
    logic         clk_write;
    logic         clk_read;
    logic [127:0] write_register;
    logic [127:0] read_register;

    // Write macros 0 and 1 from target 2, macro 2 from target 3
    assign write[m] = write_pair[m / 2];

    // Register the request at E-1, from the memory test while it drives
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        request_enable[m] <= 1'b0;
        request_write[m] <= 1'b0;
      end else begin
        request_enable[m] <= mbist_drive | read | write[m];
        request_write[m] <= mbist_drive ? mbist_write : write[m];
      end
    end

    always_ff @(posedge core_clk) begin
      if (mbist_drive) begin
        request_address[m] <= mbist_address;
      end else begin
        request_address[m] <= write[m] ? write_entry : read_entry;
      end
    end

    vsma_clock_gate u_gate_write (
      .clk         (core_clk),
      .enable      (write[m] | mbist_write),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write) begin
      write_register <= mbist_drive ? mbist_data : write_data[128*(m%2) +: 128];
    end

    assign request_data[m] = write_register;

    // Register the read data at E1, for a run or the memory test
    vsma_clock_gate u_gate_read (
      .clk         (core_clk),
      .enable      (read_e0 | mbist_read_e0),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
      read_register <= read_data[m];
    end

    assign data_e1[m] = read_register;

    assign weights_e1[128*m +: 128] = data_e1[m];
  end

  vsma_sram_256x128 u_wgt_mem_0 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[0]),
    .write      (request_write[0]),
    .address    (request_address[0]),
    .write_data (request_data[0]),
    .read_data  (read_data[0])
  );

  vsma_sram_256x128 u_wgt_mem_1 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[1]),
    .write      (request_write[1]),
    .address    (request_address[1]),
    .write_data (request_data[1]),
    .read_data  (read_data[1])
  );

  vsma_sram_256x128 u_wgt_mem_2 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[2]),
    .write      (request_write[2]),
    .address    (request_address[2]),
    .write_data (request_data[2]),
    .read_data  (read_data[2])
  );

  // Register the scale macro request
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scale_request_enable <= 1'b0;
      scale_request_write <= 1'b0;
    end else begin
      scale_request_enable <= mbist_drive | read | write_scale;
      scale_request_write <= mbist_drive ? mbist_write : write_scale;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mbist_drive) begin
      scale_request_address <= mbist_address;
    end else begin
      scale_request_address <= write_scale ? write_entry : read_entry;
    end
  end

  vsma_clock_gate u_gate_scale_write (
    .clk         (core_clk),
    .enable      (write_scale | mbist_write),
    .test_enable (scan_en),
    .gated_clk   (clk_scale_write)
  );

  always_ff @(posedge clk_scale_write) begin
    scale_request_data <= mbist_drive ? mbist_data[31:0] : write_data[31:0];
  end

  vsma_sram_256x32 u_wgt_scale_mem (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (scale_request_enable),
    .write      (scale_request_write),
    .address    (scale_request_address),
    .write_data (scale_request_data),
    .read_data  (scale_read_data)
  );

  // Register the whole scale word, although the columns take only the lane
  // scales, so that the memory test compares every bit of the macro
  vsma_clock_gate u_gate_scale_read (
    .clk         (core_clk),
    .enable      (read_e0 | mbist_read_e0),
    .test_enable (scan_en),
    .gated_clk   (clk_scale_read)
  );

  always_ff @(posedge clk_scale_read) begin
    scale_e1 <= scale_read_data;
  end

  // Give the memory test every E1 word
  assign wgt_e1 = data_e1;
  assign wgt_scale_e1 = scale_e1;

  // Load the column registers at E2, each feeding one tile above and one below the band
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                      clk_column;
    logic                      clk_chs;
    logic [WGT_BITS-1:0]       wgt_register;
    logic [WGT_SCALE_BITS-1:0] wgt_scale_register;
    logic [CHS_BITS-1:0]       chs_register;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_first[c] <= 1'b0;
        column_last[c] <= 1'b0;
      end else begin
        column_valid[c] <= valid_e1;
        column_first[c] <= first_e1;
        column_last[c] <= last_e1;
      end
    end

    vsma_clock_gate u_gate_column (
      .clk         (core_clk),
      .enable      (valid_e1),
      .test_enable (scan_en),
      .gated_clk   (clk_column)
    );

    always_ff @(posedge clk_column) begin
      wgt_register <= weights_e1[WGT_BITS-1:0];
      wgt_scale_register <= scale_e1[WGT_SCALE_BITS-1:0];
    end

    assign column_wgt[c] = wgt_register;
    assign column_wgt_scale[c] = wgt_scale_register;

    // Load the pass's set with its last entry. The set register holds it from the issue until here,
    // since last entries issue at least LANES cycles apart.
    vsma_clock_gate u_gate_chs (
      .clk         (core_clk),
      .enable      (last_e1),
      .test_enable (scan_en),
      .gated_clk   (clk_chs)
    );

    always_ff @(posedge clk_chs) begin
      chs_register <= pass_chs;
    end

    assign column_chs[c] = chs_register;
  end

endmodule
