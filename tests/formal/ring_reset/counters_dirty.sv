// The state of the parity error counters' Gray registers as the two crossing proofs share it. After a
// core reset has begun, the Gray registers hold counts that the core held except while a clearing pass
// is under way or was cut off: from the first edge with the counters being cleared and not settled
// until an edge at which they are settled. Before the first core reset, and from it until a pass has
// settled, they hold the power-up values.
module counters_dirty (
  input  logic clk,
  input  logic core_reset,
  input  logic counters_clear,
  input  logic counters_settled,
  output logic core_seen,  // a core reset has begun
  output logic dirty       // the Gray registers may hold a value that no count took
);

  logic core_seen_q = 1'b0;
  logic dirty_q = 1'b1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_seen_q <= 1'b1;
    end
    if (core_reset && !core_seen_q) begin
      dirty_q <= 1'b1;
    end else if (counters_settled) begin
      dirty_q <= 1'b0;
    end else if (counters_clear) begin
      dirty_q <= 1'b1;
    end
  end

  assign core_seen = core_seen_q;
  assign dirty = dirty_q;

endmodule
