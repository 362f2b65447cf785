// Macro whose block is mostly SLVT
module slvt_heavy_block (a,
    y);
 input a;
 output y;

 wire first;
 wire second;
 wire third;

 INVx1_ASAP7_75t_SL inverter_0 (.A(a),
    .Y(first));
 INVx1_ASAP7_75t_SL inverter_1 (.A(first),
    .Y(second));
 INVx1_ASAP7_75t_SL inverter_2 (.A(second),
    .Y(third));
 INVx1_ASAP7_75t_L inverter_3 (.A(third),
    .Y(y));
endmodule

module slvt_heavy_top (a,
    y);
 input a;
 output y;

 wire buffered;

 BUFx2_ASAP7_75t_L input_buffer (.A(a),
    .Y(buffered));
 slvt_heavy_block u_block_0 (.a(buffered),
    .y(y));
endmodule
