// Load bus port
module vsma_load_port
  import vsma_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   macro_id,
  input  logic         ld_in_valid,
  input  logic [3:0]   ld_in_id,
  input  logic [11:0]  ld_in_addr,
  input  logic [255:0] ld_in_data,
  input  logic         mbist_busy,
  input  logic         mbist_take,
  output logic         ld_out_valid,
  output logic [3:0]   ld_out_id,
  output logic [11:0]  ld_out_addr,
  output logic [255:0] ld_out_data,
  output logic [1:0]   write_act,
  output logic [1:0]   write_wgt,
  output logic         write_act_scale,
  output logic         write_wgt_scale,
  output logic         write_cycle,
  output logic         chs_push,
  output logic [7:0]   write_entry,
  output logic [255:0] write_data,
  output logic [7:0]   mbist_drops
);

  logic         west_valid;
  logic [3:0]   west_id;
  logic [11:0]  west_addr;
  logic [255:0] west_data;

  logic         local_beat;
  logic         write_beat;
  logic [3:0]   target;

  // Forward the beat east. The stages have no reset, so that a copy in reset still passes beats on.
  always_ff @(posedge core_clk) begin
    west_valid <= ld_in_valid;
    west_id <= ld_in_id;
    west_addr <= ld_in_addr;
    west_data <= ld_in_data;
  end

  always_ff @(posedge core_clk) begin
    ld_out_valid <= west_valid;
    ld_out_id <= west_id;
    ld_out_addr <= west_addr;
    ld_out_data <= west_data;
  end

  // Decode a local beat. While the memory test is busy it writes no buffer, but a channel-scale push
  // still enters the queue, so that a loader that counts its credits loses no set.
  assign local_beat = rst_n & west_valid & ((west_id == macro_id) | (west_id == BROADCAST_ID));
  assign target = west_addr[11:8];
  assign write_beat = local_beat & !mbist_busy;

  // Register the decode beside the first stage. The write then takes its cycle while the beat is in
  // the second stage, which supplies the data, so the first stage's wires across the band carry no logic.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_act <= 2'b00;
      write_wgt <= 2'b00;
      write_act_scale <= 1'b0;
      write_wgt_scale <= 1'b0;
      write_cycle <= 1'b0;
      chs_push <= 1'b0;
    end else begin
      write_act[0] <= write_beat & (target == TARGET_ACT_LOW);
      write_act[1] <= write_beat & (target == TARGET_ACT_HIGH);
      write_wgt[0] <= write_beat & (target == TARGET_WGT_LOW);
      write_wgt[1] <= write_beat & (target == TARGET_WGT_HIGH);
      write_act_scale <= write_beat & (target == TARGET_ACT_SCALE);
      write_wgt_scale <= write_beat & (target == TARGET_WGT_SCALE);
      write_cycle <= write_beat & (target <= TARGET_WGT_SCALE);
      chs_push <= local_beat & (target == TARGET_CHANNEL_SCALE);
    end
  end

  always_ff @(posedge core_clk) begin
    write_entry <= west_addr[7:0];
  end

  assign write_data = ld_out_data;

  // Count the local beats that the memory test drops, every one but a channel-scale push, up to 255
  always_ff @(posedge core_clk) begin
    if (!rst_n || mbist_take) begin
      mbist_drops <= 8'd0;
    end else if (local_beat && mbist_busy && target != TARGET_CHANNEL_SCALE && mbist_drops != 8'd255) begin
      mbist_drops <= mbist_drops + 8'd1;
    end
  end

endmodule
