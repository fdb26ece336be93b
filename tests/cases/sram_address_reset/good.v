// Geometry table cut down to two SRAMs and four address registers

module nokomis_fbp(clk, rst_n, test_mode, table_request, table_write, table_entry, table_wdata);
  input clk;
  input rst_n;
  input test_mode;
  input table_request;
  input table_write;
  input [3:0] table_entry;
  input [1:0] table_wdata;
  wire core_rst_n;
  wire tie_high;
  wire tie_low;
  wire reset_off;
  wire address_late;
  wire [3:0] \u_geometry_table.sram_addr ;
  wire [1:0] \u_geometry_table.sram_wdata ;
  wire \u_geometry_table.sram_enable ;
  wire \u_geometry_table.sram_write ;
  wire \u_core_reset_sync.stage1 ;
  wire \u_core_reset_sync.stage2 ;

  // Reset synchronizer with its test bypass
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage1$_DFF_PN0_  (.Q(\u_core_reset_sync.stage1 ), .CLK(clk), .D(tie_high), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage2$_DFF_PN0_  (.Q(\u_core_reset_sync.stage2 ), .CLK(clk), .D(\u_core_reset_sync.stage1 ), .RESET_B(rst_n));
  sg13g2_mux2_1 \u_core_reset_sync.u_bypass  (.A0(\u_core_reset_sync.stage2 ), .A1(rst_n), .S(test_mode), .X(core_rst_n));

  sg13g2_tiehi tie_1 (.L_HI(tie_high));
  sg13g2_tielo tie_0 (.L_LO(tie_low));
  sg13g2_inv_1 reset_off_inv (.A(tie_low), .Y(reset_off));

  // Enable and write keep their reset
  sg13g2_dfrbpq_1 \u_geometry_table.sram_enable$_DFF_PN0_  (.Q(\u_geometry_table.sram_enable ), .CLK(clk), .D(table_request), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_geometry_table.sram_write$_DFF_PN0_  (.Q(\u_geometry_table.sram_write ), .CLK(clk), .D(table_write), .RESET_B(core_rst_n));

  // Address registers without reset, one of them behind a buffer
  sg13g2_dfrbpq_1 \u_geometry_table.sram_addr[0]$_DFFE_PP_  (.Q(\u_geometry_table.sram_addr [0]), .CLK(clk), .D(table_entry[0]), .RESET_B(tie_high));
  sg13g2_dfrbpq_1 \u_geometry_table.sram_addr[1]$_DFFE_PP_  (.Q(\u_geometry_table.sram_addr [1]), .CLK(clk), .D(table_entry[1]), .RESET_B(tie_high));
  sg13g2_dfrbpq_1 \u_geometry_table.sram_addr[2]$_DFFE_PP_  (.Q(\u_geometry_table.sram_addr [2]), .CLK(clk), .D(table_entry[2]), .RESET_B(reset_off));
  sg13g2_dfrbpq_1 \u_geometry_table.sram_addr[3]$_DFFE_PP_  (.Q(address_late), .CLK(clk), .D(table_entry[3]), .RESET_B(tie_high));
  sg13g2_buf_1 address_buffer (.A(address_late), .X(\u_geometry_table.sram_addr [3]));

  // Write data without reset
  sg13g2_dfrbpq_1 \u_geometry_table.sram_wdata[0]$_DFFE_PP_  (.Q(\u_geometry_table.sram_wdata [0]), .CLK(clk), .D(table_wdata[0]), .RESET_B(tie_high));
  sg13g2_dfrbpq_1 \u_geometry_table.sram_wdata[1]$_DFFE_PP_  (.Q(\u_geometry_table.sram_wdata [1]), .CLK(clk), .D(table_wdata[1]), .RESET_B(tie_high));

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_geometry_table.g_bank[0].u_sram.u_macro  (
    .A_CLK(clk), .A_MEN(\u_geometry_table.sram_enable ), .A_WEN(\u_geometry_table.sram_write ), .A_REN(tie_low),
    .A_ADDR({ tie_low, tie_low, tie_low, tie_low, \u_geometry_table.sram_addr  }),
    .A_DIN({ 32 { \u_geometry_table.sram_wdata  } }), .A_BM({ 64 { tie_high } }), .A_DLY(tie_high),
    .A_DOUT(), .A_BIST_CLK(tie_low), .A_BIST_EN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low), .A_BIST_ADDR(8'h00), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_geometry_table.g_bank[1].u_sram.u_macro  (
    .A_CLK(clk), .A_MEN(\u_geometry_table.sram_enable ), .A_WEN(\u_geometry_table.sram_write ), .A_REN(tie_low),
    .A_ADDR({ 4'b0000, \u_geometry_table.sram_addr  }),
    .A_DIN({ 32 { \u_geometry_table.sram_wdata  } }), .A_BM({ 64 { tie_high } }), .A_DLY(tie_high),
    .A_DOUT(), .A_BIST_CLK(tie_low), .A_BIST_EN(tie_low), .A_BIST_MEN(tie_low),
    .A_BIST_WEN(tie_low), .A_BIST_REN(tie_low), .A_BIST_ADDR(8'h00), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));
endmodule
