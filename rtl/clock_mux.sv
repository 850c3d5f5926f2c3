// Static clock multiplexer made of kit cells so that synthesis keeps it as one AND-OR gate.
module clock_mux (
  input  logic sel,
  input  logic clock0,
  input  logic clock1,
  output logic clock_out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_select_invert (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(clock0),
    .A2(sel_n),
    .B1(clock1),
    .B2(sel),
    .Y(clock_out)
  );

endmodule
