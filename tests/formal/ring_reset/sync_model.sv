// Two-flop synchronizer as the crossing proof sees it: the first stage takes the input's value from
// before the source's last edge, instead of its new value, where the input changed within half a core
// cycle of the sampling edge. Otherwise it is the RTL's synchronizer: same ports, parameter and reset.
module sgc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,  // synchronous, active high
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic d_last;             // d one step of the proof's clock before
  (* anyseq *) logic late;  // the sample resolves to the value before the change

  always @($global_clock) begin
    d_last <= d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= late ? d_last : d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
