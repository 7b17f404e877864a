// Kit clock gate cell as a plain buffer for the reset proofs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The gated registers of the spine hold payload only. Nothing reads them in the proofs, so they
  // are removed before the solver runs.
  assign GCLK = CLK;

endmodule
