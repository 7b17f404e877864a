// Core side of the crossing proof: the core's write control with the parity error counters and the
// core side of the write handshake, on the core clock alone. The core reset, the parity errors and the
// two synchronized signals from the ring side are free at every edge. After a core reset has begun,
// and outside a clearing pass that is under way or was cut off (counters_dirty), the checked
// partition's Gray register holds the Gray code of a count that the core held: the count as it was at
// the last edge at which the register followed it or was found settled, since the last core reset or
// before it (Feltre-SGC interface, section Core reset).
module counters_held #(
  parameter int PARTITION = 0  // the partition whose counter is checked
) (
  input logic       clk,
  input logic       core_reset,
  input logic [3:0] parity_error,
  input logic       slot_grant
);

  // DESIGN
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

  // The ring side's registers and its synchronizers into the core are cut off by the proof script.
  logic       load_header;
  logic [3:0] load_data;
  logic       commit;
  logic       drop_clear;
  logic       ring_busy;
  logic       ring_core_in_reset;
  logic       ring_drop;

  sgc_write_cdc u_write_cdc (
    .ring_clk           (clk),
    .ring_reset         (1'b0),
    .scan_en            (1'b0),
    .ring_word          (32'd0),
    .load_header        (1'b0),
    .load_data          (4'd0),
    .commit             (1'b0),
    .drop_clear         (1'b0),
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

  // COUNTS THE CORE HELD
  // The harness's own count since the last core reset, as the interface defines the parity error
  // counters, and the Gray code that the register should hold: the code of the count as it was at the
  // last edge at which the counters were not held or were found settled. The harness takes held_code
  // from its count alone, so held_code is always the code of a count that the core held, since the last
  // core reset or before it.
  logic [7:0] count;
  logic [7:0] count_code;
  logic [7:0] held_code;
  logic [7:0] gray;

  assign gray = parity_count_gray[PARTITION];
  assign count_code = count ^ (count >> 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 8'd0;
    end else if (parity_error[PARTITION] && count != 8'hff) begin
      count <= count + 8'd1;
    end
    if (!counters_hold || counters_settled) begin
      held_code <= count_code;
    end
  end

  always @* begin
    if (core_seen && !dirty) begin
      assert (gray == held_code);
    end
  end

  // From one edge to the next outside a clearing pass, the Gray register changes in one bit at most, so
  // that a ring edge whose synchronizers sample some bits before an edge and some after it takes one of
  // the two codes.
  logic [7:0] gray_last;
  logic       clean_last = 1'b0;

  always_ff @(posedge clk) begin
    gray_last <= gray;
    clean_last <= core_seen && !dirty;
  end

  always @* begin
    if (core_seen && !dirty && clean_last) begin
      assert ($countones(gray ^ gray_last) <= 1);
    end
  end

  // LEMMA
  // Proved with the statement above, to make the proof inductive: the design's count is the harness's
  // count once a core reset has begun. The proof script joins the design's count to count_design.
  logic [7:0] count_design;

  always @* begin
    if (core_seen) begin
      assert (count_design == count);
    end
  end

  // REACHED
  // A Gray register kept over a core reset with a count that is not 0, one following a count made since
  // it that is not 0, both outside a clearing pass, and a pass that settles only after more than nine
  // edges of clearing: a count moved during the first pass, which was repeated.
  logic       code_kept = 1'b0;  // held_code is from before the last core reset
  logic [3:0] clear_edges = 4'd0;  // edges of clearing without settling, saturating

  always_ff @(posedge clk) begin
    if (core_reset) begin
      code_kept <= 1'b1;
    end else if (!counters_hold || counters_settled) begin
      code_kept <= 1'b0;
    end
    if (!counters_clear || counters_settled) begin
      clear_edges <= 4'd0;
    end else if (clear_edges != 4'd15) begin
      clear_edges <= clear_edges + 4'd1;
    end
  end

  always @* begin
    cover (core_seen && !dirty && code_kept && counters_hold && gray != 8'd0);
    cover (core_seen && !dirty && !counters_hold && count != 8'd0 && gray != 8'd0);
    cover (core_seen && counters_settled && clear_edges > 4'd9 && gray != 8'd0);
  end

endmodule
