module sgc_partition(clk, rst_n, rsp_valid);
  input clk;
  input rst_n;
  output rsp_valid;
  wire _00001_;
  wire _00002_;
  INVx1_ASAP7_75t_R _00003_ (
    .Y(_00001_),
    .A(rst_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_level1.valid_read$_SDFF_PPP_  (
    .CLK(clk),
    .D(_00001_),
    .QN(_00002_)
  );
  DFFHQNx1_ASAP7_75t_R \u_level9.hit_decode$_SDFF_PPP_  (
    .CLK(clk),
    .D(_00002_),
    .QN(rsp_valid)
  );
endmodule
