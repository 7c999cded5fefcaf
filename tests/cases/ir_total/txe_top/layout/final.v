// =============================================================================
// final.v : top case with two tiles and two SRAMs
// =============================================================================

module txe_top (clk);
 input clk;

 txe_tile u_tile0 (.clk(clk));
 txe_tile u_tile1 (.clk(clk));
 fakeram_256x128 \u_bank0.sram[0].u_sram.u_ram  (.clk(clk));
 fakeram_256x128 \u_bank1.sram[0].u_sram.u_ram  (.clk(clk));
 BUFx2_ASAP7_75t_L _101_ (.A(clk));
endmodule
