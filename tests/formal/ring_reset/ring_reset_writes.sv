// Writes across a ring reset and a core reset, with both clocks free in phase, on the same design and
// environment as ring_reset_reads: the ring side of the write handshake and the ring node, the core's
// write control, and both reset synchronizers, wired as in the top, with the parity error counters cut
// off. The core never takes a write request that the ring side has dropped and never takes one request
// twice; after a core reset it takes none until it has seen the ring side's acknowledge of its report
// fall after the report has ended; and a request it has taken is dropped only for a core reset that
// began after the take (Feltre-SGC interface, section Core reset: a dropped write is never carried out
// after the reset; a taken write is either performed or dropped and recorded, never both). Whether a
// taken write reaches its table, and whether every write is taken in the end, is not checked here.
module ring_reset_writes #(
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

  // THE RING SIDE'S REQUEST
  // The proof script joins the ring side's request register and its synchronized acknowledge, and the
  // core's synchronized acknowledge of its reset report, to these. They are kept when a task leaves
  // them unread, so that the script finds them.
  (* keep *) logic request_design;
  (* keep *) logic ack_sync_design;
  (* keep *) logic reset_ack_sync_design;

  // Values as the ring registers take them at a ring edge, those of the step before, and the core's write
  // take as the core registers take it at a core edge.
  logic sampled_ring_reset = 1'b0;
  logic sampled_view = 1'b0;
  logic sampled_request = 1'b0;
  logic sampled_ack_sync = 1'b0;
  logic sampled_commit = 1'b0;
  logic sampled_write_take = 1'b0;
  logic clk_last = 1'b0;

  always @($global_clock) begin
    sampled_ring_reset <= ring_reset;
    sampled_view <= ring_core_in_reset;
    sampled_request <= request_design;
    sampled_ack_sync <= ack_sync_design;
    sampled_commit <= commit;
    sampled_write_take <= write_take;
    clk_last <= clk;
  end

  logic core_edge;
  logic raised;   // the ring side raises a new request at this ring edge
  logic dropped;  // the ring side drops its request at this ring edge and records it

  assign core_edge = clk && !clk_last;
  assign raised = ring_edge && !sampled_ring_reset && !sampled_view && sampled_commit;
  assign dropped = ring_edge && !sampled_ring_reset && sampled_view && sampled_request && !sampled_ack_sync;

  // The last request that the ring side raised: dropped, or taken by the core. Only requests raised after
  // the power-up ring reset count.
  logic ring_seen = 1'b0;
  logic request_seen = 1'b0;
  logic request_dropped = 1'b0;
  logic request_taken = 1'b0;

  always @($global_clock) begin
    if (ring_edge && sampled_ring_reset && powerup_edges >= 4'd3) begin
      ring_seen <= 1'b1;
    end
    if (ring_seen && raised) begin
      request_seen <= 1'b1;
      request_dropped <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      if (dropped) begin
        request_dropped <= 1'b1;
      end
      if (core_edge && sampled_write_take) begin
        request_taken <= 1'b1;
      end
    end
  end

  // A take at a core edge: a request that the ring side has dropped, at an earlier ring edge or at this
  // one, is never taken, and no request is taken twice.
`ifndef REACH
  always @* begin
    if (request_seen && core_edge && sampled_write_take) begin
      assert (!request_dropped && !dropped);
      assert (!request_taken);
    end
  end
`endif

  // After a core reset has begun, the core takes no write until it has seen the ring side's acknowledge
  // of its report low after the report has ended (the counters no longer held): the take's edge comes
  // after the edge at which the synchronized acknowledge fell.
`ifndef REACH
  logic takes_blocked = 1'b0;

  always @($global_clock) begin
    if (core_reset) begin
      takes_blocked <= 1'b1;
    end else if (!counters_hold && !reset_ack_sync_design) begin
      takes_blocked <= 1'b0;
    end
  end

  always @* begin
    if (core_edge && sampled_write_take) begin
      assert (!takes_blocked);
    end
  end
`endif

  // A request that the core has taken is dropped only for a core reset that began after the take.
  logic reset_after_take = 1'b0;

  always @($global_clock) begin
    if (ring_seen && raised) begin
      reset_after_take <= 1'b0;
    end else if (request_taken && core_reset) begin
      reset_after_take <= 1'b1;
    end
  end

`ifndef REACH
  always @* begin
    if (request_seen && request_taken && dropped) begin
      assert (reset_after_take);
    end
  end
`endif

  // REACHED
  // Each check's condition, for a request raised after the power-up ring reset: a take (after the
  // power-up core reset), a request dropped before the core took it, and a request taken and then dropped
  // for a later core reset. They lie some 250 steps deep, past what the bounded cover search reaches in
  // reasonable time, so each has a task of its own (reach_take, reach_drop, reach_drop_taken) in which the
  // checks above are left out and the condition is asserted never to hold: the task must fail, with a
  // trace that reaches the condition.
`ifdef REACH_TAKE
  always @* begin
    assert (!(request_seen && core_edge && sampled_write_take));
  end
`endif
`ifdef REACH_DROP
  always @* begin
    assert (!(request_seen && dropped && !request_taken));
  end
`endif
`ifdef REACH_DROP_TAKEN
  always @* begin
    assert (!(request_seen && dropped && request_taken));
  end
`endif

endmodule
