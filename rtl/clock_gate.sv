// Integrated clock gate for register groups that load rarely.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clock),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clock)
  );

endmodule
