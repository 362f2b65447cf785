// Level with a buffer whose name gives no known origin
module repair_buffers_unknown (clk,
    data_in,
    scan_en,
    scan_in,
    data_out);
 input clk;
 input data_in;
 input scan_en;
 input scan_in;
 output data_out;

 wire buffered;
 wire held;
 wire relayed;
 wire state;

 BUFx2_ASAP7_75t_L input1 (.A(data_in),
    .Y(buffered));
 HB2xp67_ASAP7_75t_L hold2 (.A(buffered),
    .Y(held));
 BUFx2_ASAP7_75t_L relay3 (.A(held),
    .Y(relayed));
 SDFHx1_ASAP7_75t_L \state$_DFF_P_  (.CLK(clk),
    .D(relayed),
    .QN(state),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_L output4 (.A(state),
    .Y(data_out));
endmodule
