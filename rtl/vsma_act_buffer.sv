// Activation buffer
module vsma_act_buffer
  import vsma_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            read,
  input  logic [7:0]                      read_entry,
  input  logic [1:0]                      write_pair,
  input  logic                            write_scale,
  input  logic [7:0]                      write_entry,
  input  logic [255:0]                    write_data,
  input  logic                            mbist_drive,
  input  logic                            mbist_write,
  input  logic [7:0]                      mbist_address,
  input  logic [127:0]                    mbist_data,
  input  logic                            mbist_read_e0,
  output logic [TILES/2-1:0][127:0]       column_act,
  output logic [TILES/2-1:0][7:0]         column_act_scale,
  output logic [TILES/2-1:0][127:0]       act_e1,
  output logic [31:0]                     act_scale_e1
);

  localparam int COLUMNS = TILES / 2;

  logic [COLUMNS-1:0]              write;
  logic [COLUMNS-1:0]              request_enable;
  logic [COLUMNS-1:0]              request_write;
  logic [COLUMNS-1:0]              request_read;
  logic [COLUMNS-1:0][7:0]         request_address;
  logic [COLUMNS-1:0][127:0]       request_data;
  logic [COLUMNS-1:0][127:0]       read_data;
  logic [COLUMNS-1:0]              read_e0;
  logic [COLUMNS-1:0]              valid_e1;
  logic [COLUMNS-1:0][127:0]       data_e1;

  logic                            scale_request_enable;
  logic                            scale_request_write;
  logic                            scale_request_read;
  logic [7:0]                      scale_request_address;
  logic [31:0]                     scale_request_data;
  logic [31:0]                     scale_read_data;
  logic                            scale_read_e0;
  logic [31:0]                     scale_e1;

  logic                            clk_scale_write;
  logic                            clk_scale_read;

  // Read and write each activation macro, macro c feeding tile column c
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         clk_write;
    logic         clk_read;
    logic         clk_column;
    logic [127:0] write_register;
    logic [127:0] read_register;
    logic [127:0] act_register;
    logic [7:0]   scale_register;

    // Write the low half of a beat to macros 0 and 2, the high half to 1 and 3
    assign write[c] = write_pair[c / 2];

    // Register the request at E-1, from the memory test while it drives
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        request_enable[c] <= 1'b0;
        request_write[c] <= 1'b0;
        request_read[c] <= 1'b0;
      end else begin
        request_enable[c] <= mbist_drive | read | write[c];
        request_write[c] <= mbist_drive ? mbist_write : write[c];
        request_read[c] <= read;
      end
    end

    always_ff @(posedge core_clk) begin
      if (mbist_drive) begin
        request_address[c] <= mbist_address;
      end else begin
        request_address[c] <= write[c] ? write_entry : read_entry;
      end
    end

    vsma_clock_gate u_gate_write (
      .clk         (core_clk),
      .enable      (write[c] | mbist_write),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write) begin
      write_register <= mbist_drive ? mbist_data : write_data[128*(c%2) +: 128];
    end

    assign request_data[c] = write_register;

    // Flag the read at E0 and E1
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_e0[c] <= 1'b0;
        valid_e1[c] <= 1'b0;
      end else begin
        read_e0[c] <= request_read[c];
        valid_e1[c] <= read_e0[c];
      end
    end

    // Register the read data at E1, for a run or the memory test
    vsma_clock_gate u_gate_read (
      .clk         (core_clk),
      .enable      (read_e0[c] | mbist_read_e0),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
      read_register <= read_data[c];
    end

    assign data_e1[c] = read_register;

    // Load the column register at E2, tile c in the low half and tile c+4 in the high half
    vsma_clock_gate u_gate_column (
      .clk         (core_clk),
      .enable      (valid_e1[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_column)
    );

    always_ff @(posedge clk_column) begin
      act_register <= data_e1[c];
      scale_register <= {scale_e1[4*(c+COLUMNS) +: 4], scale_e1[4*c +: 4]};
    end

    assign column_act[c] = act_register;
    assign column_act_scale[c] = scale_register;
  end

  vsma_sram_256x128 u_act_mem_0 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[0]),
    .write      (request_write[0]),
    .address    (request_address[0]),
    .write_data (request_data[0]),
    .read_data  (read_data[0])
  );

  vsma_sram_256x128 u_act_mem_1 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[1]),
    .write      (request_write[1]),
    .address    (request_address[1]),
    .write_data (request_data[1]),
    .read_data  (read_data[1])
  );

  vsma_sram_256x128 u_act_mem_2 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[2]),
    .write      (request_write[2]),
    .address    (request_address[2]),
    .write_data (request_data[2]),
    .read_data  (read_data[2])
  );

  vsma_sram_256x128 u_act_mem_3 (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (request_enable[3]),
    .write      (request_write[3]),
    .address    (request_address[3]),
    .write_data (request_data[3]),
    .read_data  (read_data[3])
  );

  // Register the scale macro request
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scale_request_enable <= 1'b0;
      scale_request_write <= 1'b0;
      scale_request_read <= 1'b0;
      scale_read_e0 <= 1'b0;
    end else begin
      scale_request_enable <= mbist_drive | read | write_scale;
      scale_request_write <= mbist_drive ? mbist_write : write_scale;
      scale_request_read <= read;
      scale_read_e0 <= scale_request_read;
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

  vsma_sram_256x32 u_act_scale_mem (
    .clk        (core_clk),
    .test_enable(scan_en),
    .enable     (scale_request_enable),
    .write      (scale_request_write),
    .address    (scale_request_address),
    .write_data (scale_request_data),
    .read_data  (scale_read_data)
  );

  // Register the scale read data
  vsma_clock_gate u_gate_scale_read (
    .clk         (core_clk),
    .enable      (scale_read_e0 | mbist_read_e0),
    .test_enable (scan_en),
    .gated_clk   (clk_scale_read)
  );

  always_ff @(posedge clk_scale_read) begin
    scale_e1 <= scale_read_data;
  end

  // Give the memory test every E1 word
  assign act_e1 = data_e1;
  assign act_scale_e1 = scale_e1;

endmodule
