// Simulation model of the 256 x 128 SRAM macro behind the low-power revision's clock gate.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // This is the revision's copy of the locked SRAM model. The gated clock gives the macro an edge
  // only in cycles with an access, so the copy differs in three ways. A clock rise without an access
  // is an error. Read data is held 1.5 periods after the latest access, and before the first access
  // and after the hold it is a word that fails every parity check, where the locked model made it
  // unknown at the next idle edge. A late capture of read data then gives a parity error in
  // two-state runs too, in which unknown data is a fixed word. With +sram_access_counts, the final
  // block prints the count of accesses.
  timeunit 1ps;
  timeprecision 1ps;

  // Bit 63 breaks the even parity of the child bitmap (bit 126 clear) and of the first rule of a
  // leaf half. Bit 127 breaks the parity of bits 125:64 of a node and of the second rule.
  localparam logic [127:0] EXPIRED_DATA = {1'b1, 63'd0, 1'b1, 63'd0};

  logic [127:0] mem [256];
  logic [127:0] read_data;
  logic         read_unknown = 1'b0;  // the latest rise was not a known access
  time          hold_ps;
  time          read_expiry = 0;
  int unsigned  access_count = 0;
  int unsigned  expired_count = 0;    // accesses whose read data has expired
  int unsigned  idle_rises = 0;       // clock rises with ce_in low
  int unsigned  counted_accesses = 0; // known rises with ce_in high, after time zero
  bit           print_counts;

  // READ DATA HOLD
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    hold_ps = time'(1.5 * period_ns * 1000.0);
    print_counts = $test$plusargs("sram_access_counts");
  end

  // ACCESS
  // Read before write. An unknown clock or enable raises no error, since the enable is unknown
  // before reset in four-state runs. Nor does a rise at time zero, which comes from a two-state
  // start with the clock gate's latch open and not from the clock. Only the first rise with ce_in
  // low is reported, because an ungated clock gives one every idle cycle. The rest are counted.
  // A rise after time zero without both the clock and ce_in at a known 1 leaves read data unknown
  // until the next access, as the locked model does, and writes nothing.
  always @(posedge clk) begin
    if ($time > 0 && clk === 1'b1 && ce_in === 1'b0) begin
      if (idle_rises == 0)
        $error("fakeram_256x128 %m: clock rise at %0.3f ns with ce_in low (the clock gate passed an edge without an access)",
               $realtime / 1000.0);
      idle_rises++;
    end
    if ($time > 0 && clk === 1'b1 && ce_in === 1'b1)
      counted_accesses++;
    if (clk === 1'b1 && ce_in === 1'b1) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      read_data <= mem[addr_in];
      read_unknown <= 1'b0;
      read_expiry <= $time + hold_ps;
      access_count <= access_count + 1;
    end else if ($time > 0) begin
      read_data <= 'x;
      read_unknown <= 1'b1;
    end
  end

  // EXPIRY
  // A newer access moves the expiry on. The expiry is set before the count changes, so this
  // process always waits for the latest one.
  always begin
    wait (access_count != expired_count);
    while ($time < read_expiry)
      #(read_expiry - $time);
    expired_count = access_count;
  end

  assign rd_out = read_unknown ? 'x : (access_count == expired_count) ? EXPIRED_DATA : read_data;

  final begin
    if (idle_rises > 0)
      $display("fakeram_256x128 %m: clock rises with ce_in low in this run: %0d", idle_rises);
    if (print_counts)
      $display("SRAM_ACCESSES %m %0d", counted_accesses);
  end

endmodule
