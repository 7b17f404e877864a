module sgc_partition (clk,
    scan_en,
    enable);
 input clk;
 input scan_en;
 input [1:0] enable;
 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire level1_clock;
 wire leaf0_clock;

 BUFx16f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_SL clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx4_ASAP7_75t_SL \u_level1.u_table.sram_clock_buffer  (.A(clknet_leaf_0_clk),
    .Y(level1_clock));
 fakeram_256x128 \u_level1.u_table.u_ram  (.ce_in(enable[0]),
    .clk(level1_clock));
 ICGx4_ASAP7_75t_SL \u_leaf_store.g_half[0].u_sram.u_clock_gate  (.ENA(enable[1]),
    .GCLK(leaf0_clock),
    .SE(scan_en),
    .CLK(clknet_leaf_0_clk));
 fakeram_256x128 \u_leaf_store.g_half[0].u_sram.u_ram  (.ce_in(enable[1]),
    .clk(leaf0_clock));
endmodule
