// The LVT clock gate, which the top's third ECO stage puts in where a gate's enable is
// short; same function and pins as ICGx1_ASAP7_75t_R, whose model it uses.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
