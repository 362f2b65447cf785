// Memory self-test
module vsma_mbist
  import vsma_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          axi_rst_n,
  input  logic                          request,
  input  logic                          start_request,
  input  logic                          start_ack,
  input  logic                          run_busy,
  input  logic [TILES/2-1:0][127:0]     act_e1,
  input  logic [31:0]                   act_scale_e1,
  input  logic [WGT_MACROS-1:0][127:0]  wgt_e1,
  input  logic [31:0]                   wgt_scale_e1,
  output logic                          ack,
  output logic                          take,
  output logic                          busy,
  output logic                          done,
  output logic                          drive,
  output logic                          drive_write,
  output logic [7:0]                    drive_address,
  output logic [127:0]                  drive_data,
  output logic                          read_e0,
  output logic [MBIST_SRAMS-1:0]        fail,
  output logic                          fail_valid,
  output logic [3:0]                    fail_sram,
  output logic [7:0]                    fail_address,
  output logic [2:0]                    fail_element,
  output logic [2:0]                    fail_background
);

  localparam int COLUMNS = TILES / 2;
  localparam int ACT_SCALE_SRAM = COLUMNS;
  localparam int WGT_SRAM = COLUMNS + 1;
  localparam int WGT_SCALE_SRAM = WGT_SRAM + WGT_MACROS;

  logic                   pending;
  logic                   run_pending;
  logic                   launch;

  logic [2:0]             background;
  logic [2:0]             element;
  logic [7:0]             address;
  logic                   write_step;
  logic                   single;
  logic                   descending;
  logic                   operation_write;
  logic                   invert;
  logic                   word_end;
  logic                   element_end;
  logic                   last;
  logic [2:0]             next_background;
  logic                   word_load;
  logic                   word_invert;
  logic                   clk_word;

  logic                   clk_carry;
  logic                   read_request;
  logic                   read_e1;
  logic                   last_request;
  logic                   last_e0;
  logic                   last_e1;
  logic                   last_compare;
  logic                   last_kept;
  logic                   invert_request;
  logic                   invert_e0;
  logic [2:0]             background_request;
  logic [2:0]             background_e0;
  logic [2:0]             background_e1;
  logic [2:0]             background_compare;
  logic [2:0]             element_request;
  logic [2:0]             element_e0;
  logic [2:0]             element_e1;
  logic [2:0]             element_compare;
  logic [7:0]             address_request;
  logic [7:0]             address_e0;
  logic [7:0]             address_e1;
  logic [7:0]             address_compare;

  logic [127:0]           expected_e1;
  logic [MBIST_SRAMS-1:0] mismatch;
  logic [3:0]             first_sram;
  logic                   record;
  logic                   clear;
  logic                   clk_record;

  // Form the word of a background. Bit i of background k+1 is bit k of i, and
  // background 0 is all zeros.
  function automatic logic [127:0] background_word(input logic [2:0] number, input logic complement);
    logic [127:0] word;
    for (int i = 0; i < 128; i++) begin
      logic [7:0] values;
      values = {7'(i), 1'b0};
      word[i] = complement ^ values[number];
    end
    return word;
  endfunction

  // Take a pending test once no run is busy or pending, so that a run wins
  assign pending = request ^ ack;
  assign run_pending = start_request ^ start_ack;
  assign take = pending & axi_rst_n & !run_busy & !run_pending;

  // Withdraw the pending request in a reset of either domain
  always_ff @(posedge core_clk) begin
    if (!rst_n || !axi_rst_n || take) begin
      ack <= request;
    end
  end

  // Track the test. The cycle after the take drives nothing, so that a load
  // beat decoded at the take finishes its write before the first operation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      launch <= 1'b0;
      drive <= 1'b0;
    end else begin
      launch <= take;
      drive <= launch | (drive & !last);
      if (take) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (last_kept) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Decode the operation: March C- elements 0 and 5 take one operation a
  // word, elements 1 to 4 a read and then a write
  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | write_step;
  assign invert = !single & (write_step ^ !element[0]);
  assign word_end = single | write_step;
  assign element_end = word_end & (address == (descending ? 8'd0 : 8'd255));
  assign last = element_end & (element == 3'd5) & (background == 3'd7);

  assign drive_write = drive & operation_write;
  assign drive_address = address;

  // Step through the words, elements and backgrounds
  always_ff @(posedge core_clk) begin
    if (take) begin
      background <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
    end else if (drive) begin
      write_step <= !word_end;
      if (element_end) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        background <= next_background;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (word_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Hold the word that every write of the element takes, D in elements 0, 2
  // and 4 and ~D in 1 and 3. The first element's word is loaded in the idle
  // cycle and the next element's word at each element's last operation, so
  // that the word crosses the band to the write registers from a register.
  assign next_background = (element == 3'd5) ? background + 3'd1 : background;
  assign word_load = launch | (drive & element_end);
  assign word_invert = !launch & !element[0];

  vsma_clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    drive_data <= background_word(next_background, word_invert);
  end

  // Carry each read beside its operation, from the request registers to the compare
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_e0 <= 1'b0;
      read_e1 <= 1'b0;
      last_request <= 1'b0;
      last_e0 <= 1'b0;
      last_e1 <= 1'b0;
      last_compare <= 1'b0;
      last_kept <= 1'b0;
    end else begin
      read_request <= drive & !operation_write;
      read_e0 <= read_request;
      read_e1 <= read_e0;
      last_request <= drive & last;
      last_e0 <= last_request;
      last_e1 <= last_e0;
      last_compare <= last_e1;
      last_kept <= last_compare;
    end
  end

  vsma_clock_gate u_gate_carry (
    .clk         (core_clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (clk_carry)
  );

  always_ff @(posedge clk_carry) begin
    invert_request <= invert;
    background_request <= background;
    element_request <= element;
    address_request <= address;
    invert_e0 <= invert_request;
    background_e0 <= background_request;
    element_e0 <= element_request;
    address_e0 <= address_request;
    expected_e1 <= background_word(background_e0, invert_e0);
    background_e1 <= background_e0;
    element_e1 <= element_e0;
    address_e1 <= address_e0;
    background_compare <= background_e1;
    element_compare <= element_e1;
    address_compare <= address_e1;
  end

  // Compare every word read with the expected word, the 32-bit SRAMs in bits 31:0
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        mismatch[c] <= read_e1 & (act_e1[c] != expected_e1);
      end
      mismatch[ACT_SCALE_SRAM] <= read_e1 & (act_scale_e1 != expected_e1[31:0]);
      for (int m = 0; m < WGT_MACROS; m++) begin
        mismatch[WGT_SRAM + m] <= read_e1 & (wgt_e1[m] != expected_e1);
      end
      mismatch[WGT_SCALE_SRAM] <= read_e1 & (wgt_scale_e1 != expected_e1[31:0]);
    end
  end

  // Keep the sticky fail bits
  always_ff @(posedge core_clk) begin
    if (!rst_n || take) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  assign fail_valid = fail != '0;

  // Keep the first failing read, the lowest SRAM number among those that mismatch
  always_comb begin
    first_sram = 4'd0;
    for (int s = MBIST_SRAMS - 1; s >= 0; s--) begin
      if (mismatch[s]) begin
        first_sram = 4'(s);
      end
    end
  end

  assign record = !fail_valid & (mismatch != '0);
  assign clear = !rst_n | take;

  vsma_clock_gate u_gate_record (
    .clk         (core_clk),
    .enable      (record | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  always_ff @(posedge clk_record) begin
    fail_sram <= clear ? 4'd0 : first_sram;
    fail_address <= clear ? 8'd0 : address_compare;
    fail_element <= clear ? 3'd0 : element_compare;
    fail_background <= clear ? 3'd0 : background_compare;
  end

endmodule
