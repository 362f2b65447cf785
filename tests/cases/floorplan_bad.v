module vsma_tile (core_clk, scan_en, out_valid);
  input core_clk;
  input scan_en;
  output out_valid;
  wire held_low;
  DFFHQNx1_ASAP7_75t_L flop_plain (.CLK(core_clk), .D(held_low), .QN());
  DFFHQNx1_ASAP7_75t_L flop_scan (.CLK(core_clk), .D(held_low), .QN(out_valid));
  BUFx2_ASAP7_75t_SL enable_buffer (.A(scan_en), .Y());
  INVx1_ASAP7_75t_SL inverter (.A(core_clk), .Y(held_low));
endmodule
