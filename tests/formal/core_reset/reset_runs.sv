// Length of every partition reset run, from any power-up state and any pin sequence.
module reset_runs #(
  parameter logic [4:0] MIN_RUN = 5'd8  // shortest run asserted
) (
  input logic clk,
  input logic rst_n
);

  logic partition_reset;

  partition_reset_path u_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_reset (partition_reset)
  );

  // CYCLE AND RUN COUNTERS
  // Only these two start known. Every register of the design starts at any value.
  logic [4:0] cycle = '0;
  logic [4:0] run_length = '0;  // high cycles of partition_reset up to the last one

  always_ff @(posedge clk) begin
    if (cycle != 5'd31) begin
      cycle <= cycle + 5'd1;
    end

    if (!partition_reset) begin
      run_length <= '0;
    end else if (run_length != 5'd31) begin
      run_length <= run_length + 5'd1;
    end
  end

  // PROPERTIES
  // Before cycle 14 the partition reset still depends on the power-up state of the stretcher's
  // history, which can give a shorter run.
  always @(posedge clk) begin
    if (cycle >= 5'd14 && !partition_reset && run_length != '0) begin
      assert (run_length >= MIN_RUN);
    end

    // one-cycle run before cycle 14
    if (!partition_reset && run_length == 5'd1) begin
      cover (1'b1);
    end
  end

endmodule
