// Ring side of the crossing proof: status reads across a ring reset and a core reset, with both clocks
// free in phase: the ring side of the write handshake and the ring node, the core's write control, and
// both reset synchronizers, wired as in the top. The parity error counters are cut off (any count, any
// Gray register value at every step). Every status read that the ring node takes samples the Gray
// registers at steps where a core reset has begun and no clearing pass is under way or cut off
// (counters_dirty); counters_held proves that they then hold counts that the core held (Feltre-SGC
// interface, sections Core reset and Ring reset).
module ring_reset_reads #(
  parameter int RING_MIN_STEPS = 10,     // proof steps between ring rising edges, at least (a step is
                                         // half a core cycle: 10 steps is a ring clock five times slower)
  parameter int POWERUP_RING_EDGES = 10  // both reset pins low for this many ring edges at power-up
) (
  input logic        ring_step,      // the ring clock may change at this step
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic        ring_in_start,
  input logic [31:0] ring_in_data,
  input logic [3:0]  parity_error,
  input logic        slot_grant
);

  // CLOCKS
  // Only the clocks and the harness's own records start known. Every register of the design starts at
  // any value.
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_clk_last = 1'b0;
  logic [4:0] ring_steps = 5'd31;  // steps since the last ring rising edge, saturating

  always @($global_clock) begin
    clk <= !clk;
    ring_clk_last <= ring_clk;
    if (!ring_clk && ring_step && ring_steps >= 5'(RING_MIN_STEPS - 1)) begin
      ring_clk <= 1'b1;
      ring_steps <= 5'd0;
    end else begin
      if (ring_clk && ring_steps >= 5'd1) begin
        ring_clk <= 1'b0;
      end
      if (ring_steps != 5'd31) begin
        ring_steps <= ring_steps + 5'd1;
      end
    end
  end

  logic ring_edge;  // the ring registers take their next values at this step
  assign ring_edge = ring_clk && !ring_clk_last;

  // POWER-UP
  logic [3:0] powerup_edges = 4'd0;

  always @($global_clock) begin
    if (ring_edge && powerup_edges != 4'd15) begin
      powerup_edges <= powerup_edges + 4'd1;
    end
  end

  always @* begin
    if (powerup_edges < 4'(POWERUP_RING_EDGES)) begin
      assume (!rst_n && !ring_rst_n);
    end
  end

  // DESIGN
  logic core_reset;
  logic ring_rst_n_sync;
  logic ring_reset;

  sgc_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  sgc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_reset_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (ring_rst_n),
    .q     (ring_rst_n_sync)
  );

  assign ring_reset = ~ring_rst_n_sync;

  logic            write_take;
  logic            write_done;
  logic [3:0]      hold_target;
  logic [1:0]      hold_partition;
  logic [7:0]      hold_address;
  logic [127:0]    hold_data;
  logic [3:0][7:0] parity_count_gray;
  logic            counters_hold;
  logic            counters_clear;
  logic            counters_settled;
  logic            slot_request;
  logic [3:0]      write_target;
  logic [7:0]      write_address;
  logic [127:0]    write_data;
  logic            write_range;
  logic            write_default;
  logic [3:0]      write_partition;

  sgc_write_ctrl u_write_ctrl (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .write_take        (write_take),
    .hold_target       (hold_target),
    .hold_partition    (hold_partition),
    .hold_address      (hold_address),
    .hold_data         (hold_data),
    .write_done        (write_done),
    .slot_request      (slot_request),
    .slot_grant        (slot_grant),
    .write_target      (write_target),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_range       (write_range),
    .write_default     (write_default),
    .write_partition   (write_partition),
    .parity_error      (parity_error),
    .counters_hold     (counters_hold),
    .counters_clear    (counters_clear),
    .counters_settled  (counters_settled),
    .parity_count_gray (parity_count_gray)
  );

  logic       load_header;
  logic [3:0] load_data;
  logic       commit;
  logic       drop_clear;
  logic       ring_busy;
  logic       ring_core_in_reset;
  logic       ring_drop;

  sgc_write_cdc u_write_cdc (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (1'b0),
    .ring_word          (ring_in_data),
    .load_header        (load_header),
    .load_data          (load_data),
    .commit             (commit),
    .drop_clear         (drop_clear),
    .ring_busy          (ring_busy),
    .ring_core_in_reset (ring_core_in_reset),
    .ring_drop          (ring_drop),
    .clk                (clk),
    .core_reset         (core_reset),
    .write_done         (write_done),
    .counters_settled   (counters_settled),
    .write_take         (write_take),
    .counters_hold      (counters_hold),
    .counters_clear     (counters_clear),
    .hold_target        (hold_target),
    .hold_partition     (hold_partition),
    .hold_address       (hold_address),
    .hold_data          (hold_data)
  );

  logic        ring_out_valid;
  logic        ring_out_start;
  logic [31:0] ring_out_data;

  sgc_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_start     (ring_in_start),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_start    (ring_out_start),
    .ring_out_data     (ring_out_data),
    .write_busy        (ring_busy),
    .core_in_reset     (ring_core_in_reset),
    .write_dropped     (ring_drop),
    .load_header       (load_header),
    .load_data         (load_data),
    .commit            (commit),
    .drop_clear        (drop_clear),
    .parity_count_gray (parity_count_gray)
  );

  // COUNTERS
  logic core_seen;
  logic dirty;

  counters_dirty u_dirty (
    .clk              (clk),
    .core_reset       (core_reset),
    .counters_clear   (counters_clear),
    .counters_settled (counters_settled),
    .core_seen        (core_seen),
    .dirty            (dirty)
  );

  // The state one and two steps back: a ring edge's first synchronizer stage takes the Gray registers'
  // value of the step before the edge, or, resolving late, of the step before that.
  logic clean_1 = 1'b0;
  logic clean_2 = 1'b0;

  always @($global_clock) begin
    clean_1 <= core_seen && !dirty;
    clean_2 <= clean_1;
  end

  // READS THAT THE RING NODE TAKES
  // Ring registers take at a ring edge the values of the step before. The status word that a read
  // returns holds the Gray registers as the synchronizers' first stages took them at the edge that took
  // the read's header: they reach the second stages at the next edge and the output register at the
  // edge after, with the frame's second data word. Every taken read header is checked, whether or not
  // its data words follow, and frames may come at any edge, also while a reset pin is low.
  // Reads are checked from the first reset of the ring node by the power-up reset: the interface
  // promises counts the core held for reads taken after a ring reset. At the first two ring edges the
  // ring reset synchronizer still holds its power-up value, so the node may be reset or not then; from
  // the fourth edge on it is reset while the pin is held low.
  logic sampled_read_header = 1'b0;  // the node would take a read with hop count 0
  logic sampled_ring_reset = 1'b0;
  logic ring_seen = 1'b0;            // the ring node has been reset by the power-up reset

  always @($global_clock) begin
    sampled_ring_reset <= ring_reset;
    if (ring_edge && sampled_ring_reset && powerup_edges >= 4'd3) begin
      ring_seen <= 1'b1;
    end
    sampled_read_header <= ring_in_valid && ring_in_start && ring_in_data[7:0] == 8'd0 &&
                           ring_in_data[8] && !ring_core_in_reset && !ring_reset;
  end

  logic read_sample;
  assign read_sample = ring_seen && ring_edge && sampled_read_header;

  always @* begin
    if (read_sample) begin
      assert (clean_1 && clean_2);
    end
  end

  // REACHED
  // A read taken while the core, in reset or reporting it, holds its counters and the ring side does
  // not see it yet; one taken after a clearing pass; one taken after a ring reset that came while the
  // core, out of reset, held its counters for a report.
  logic pass_done = 1'b0;
  logic ring_reset_in_report = 1'b0;

  always @($global_clock) begin
    if (counters_settled) begin
      pass_done <= 1'b1;
    end
    if (ring_edge && sampled_ring_reset && counters_hold && !core_reset) begin
      ring_reset_in_report <= 1'b1;
    end
  end

  always @* begin
    cover (read_sample && counters_hold && pass_done);
    cover (read_sample && !counters_hold && pass_done);
    cover (read_sample && ring_reset_in_report);
  end

endmodule
