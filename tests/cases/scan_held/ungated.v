// =============================================================================
// ungated.v : two-flop chain driving two outputs through inverters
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
 wire valid_qn;
 wire scan_buffered;

 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en),
    .Y(scan_buffered));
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
    .Y(iss_ready));
 INVx2_ASAP7_75t_SL _3_ (.A(valid_qn),
    .Y(res_valid));
 assign scan_out[0] = valid_qn;
endmodule
