// Partition reset from any power-up state, with the pin low for the first ten cycles.
module powerup (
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

  // POWER-UP RESET
  always @(posedge clk) begin
    if (cycle < 5'd10) begin
      assume (!rst_n);
    end
  end

  // PROPERTIES
  always @(posedge clk) begin
    if (cycle >= 5'd6 && cycle <= 5'd13) begin
      assert (partition_reset);
    end

    if (cycle >= 5'd6 && !partition_reset && run_length != '0) begin
      assert (run_length >= 5'd8);
    end
  end

endmodule
