// =============================================================================
// gated.v : two-flop chain with its outputs held low in shift
// =============================================================================

module rtu_lane (core_clk,
    scan_en,
    scan_in,
    scan_out,
    start,
    iss_ready,
    res_valid);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input start;
 output iss_ready;
 output res_valid;

 wire ready_qn;
 wire ready_buffered;
 wire ready;
 wire valid_qn;
 wire valid;
 wire scan_buffered;
 wire shift_n;

 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en),
    .Y(scan_buffered));
 INVx1_ASAP7_75t_R scan_inverter (.A(scan_buffered),
    .Y(shift_n));
 SDFHx1_ASAP7_75t_R \issue.iss_ready$_SDFF_PP0_  (.CLK(core_clk),
    .D(start),
    .QN(ready_qn),
    .SE(scan_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \expansion.res_valid$_SDFF_PP0_  (.CLK(core_clk),
    .D(ready_qn),
    .QN(valid_qn),
    .SE(scan_buffered),
    .SI(ready_qn));
 BUFx2_ASAP7_75t_R _1_ (.A(ready_qn),
    .Y(ready_buffered));
 INVx2_ASAP7_75t_R _2_ (.A(ready_buffered),
    .Y(ready));
 INVx2_ASAP7_75t_SL _3_ (.A(valid_qn),
    .Y(valid));
 AND2x2_ASAP7_75t_R hold_ready (.A(ready),
    .B(shift_n),
    .Y(iss_ready));
 AND2x2_ASAP7_75t_R hold_valid (.A(valid),
    .B(shift_n),
    .Y(res_valid));
 assign scan_out[0] = valid_qn;
endmodule
