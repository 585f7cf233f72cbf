module rtu_top(core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire q0;
  wire q1;
  wire q2;
  wire g;
  wire t0;
  wire o0;
  wire o1;
  wire o2;
  DFFHQNx1_ASAP7_75t_R \compaction.word[0]$_DFF_P_  (
    .QN(q0),
    .CLK(g),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_R \expansion.res[0]$_DFF_P_  (
    .QN(q1),
    .CLK(core_clk),
    .D(n2)
  );
  DFFHQNx1_ASAP7_75t_R \sequencer.count[0]$_DFF_P_  (
    .QN(q2),
    .CLK(core_clk),
    .D(n3)
  );
  ICGx1_ASAP7_75t_R \compaction.map_gate.gate  (
    .GCLK(g),
    .CLK(core_clk),
    .ENA(n4),
    .SE(b)
  );
  AND2x2_ASAP7_75t_R _10_ (
    .Y(n0),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_R _11_ (
    .Y(n1),
    .A(n0)
  );
  INVx1_ASAP7_75t_R _12_ (
    .Y(n2),
    .A(n0)
  );
  AND2x2_ASAP7_75t_R _13_ (
    .Y(n3),
    .A(q0),
    .B(q1)
  );
  INVx1_ASAP7_75t_R _14_ (
    .Y(y),
    .A(q2)
  );
  INVx1_ASAP7_75t_R _15_ (
    .Y(n4),
    .A(b)
  );
  TIELOx1_ASAP7_75t_R _16_ (
    .L(t0)
  );
  INVx1_ASAP7_75t_R _17_ (
    .Y(n5),
    .A(o0)
  );
  rtu_lane \g_lane[0].tile  (
    .in_data({ q0, t0 }),
    .out_data(o0)
  );
  rtu_lane \g_lane[1].tile  (
    .in_data({ n5, t0 }),
    .out_data(o1)
  );
  rtu_lane \g_lane[2].tile  (
    .in_data({ q1, t0 }),
    .out_data(o2)
  );
  rtu_lane \g_lane[3].tile  (
    .in_data({ q2, t0 })
  );
endmodule
