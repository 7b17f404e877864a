// Reset path from the core reset pin to one partition's reset register.
module partition_reset_path (
  input  logic clk,
  input  logic rst_n,
  output logic partition_reset
);

  // CORE RESET
  logic core_reset;

  sgc_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  // SPINE
  logic partition_rst_n;

  sgc_spine u_spine (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (1'b0),
    .dispatch_req_valid     (1'b0),
    .dispatch_wr_valid      (1'b0),
    .dispatch_payload       ('0),
    .dispatch_wr_target     ('0),
    .dispatch_wr_addr       ('0),
    .partition_rst_n        (partition_rst_n),
    .partition_req_valid    (),
    .partition_req_key      (),
    .partition_req_proto    (),
    .partition_req_sport    (),
    .partition_req_dport    (),
    .partition_req_dir      (),
    .partition_req_id       (),
    .partition_wr_valid     (),
    .partition_wr_target    (),
    .partition_wr_addr      (),
    .partition_rsp_valid    (1'b0),
    .partition_rsp_action   ('0),
    .partition_rsp_rule     ('0),
    .partition_rsp_id       ('0),
    .partition_parity_error (1'b0),
    .merge_rsp_valid        (),
    .merge_rsp_action       (),
    .merge_rsp_rule         (),
    .merge_rsp_id           (),
    .merge_parity_error     ()
  );

  // PARTITION RESET REGISTER
  // Copied from sgc_partition rather than instantiated, which would bring in its SRAMs and trie
  // levels. A change to that register must be made here too.
  always_ff @(posedge clk) begin
    partition_reset <= ~partition_rst_n;
  end

endmodule
