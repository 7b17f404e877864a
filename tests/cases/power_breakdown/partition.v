module sgc_partition (clk);
 input clk;

 wire clknet_0_clk;
 wire _05420_;
 wire clknet_1_0__05420_;

 BUFx16f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_level1.u_node_gate.u_icg  (.ENA(_00001_),
    .GCLK(_05420_),
    .SE(_00002_),
    .CLK(clknet_0_clk));
 BUFx8_ASAP7_75t_SL clkbuf_1_0__05420_ (.A(_05420_),
    .Y(clknet_1_0__05420_));
 SDFHx1_ASAP7_75t_R \u_level1.node[0]$_DFF_P_  (.CLK(clknet_1_0__05420_),
    .QN(_00003_),
    .D(_00004_),
    .SE(_00002_),
    .SI(_00005_));
 SDFHx1_ASAP7_75t_R \valid_store$_SDFF_PPN_  (.CLK(clknet_0_clk),
    .QN(_00005_),
    .D(_00006_),
    .SE(_00002_),
    .SI(_00003_));
 BUFx4_ASAP7_75t_SL sram_clock_buffer_3 (.A(clknet_0_clk),
    .Y(sram_clock_3));
 fakeram_256x128 \u_level1.u_table.u_ram  (.clk(sram_clock_3));
endmodule
