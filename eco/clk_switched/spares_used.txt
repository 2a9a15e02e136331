# Spare cells that metal revision 1 (eco/clk_switched/patch.tcl) puts to use
spare_4_4_aoi21
spare_4_4_flop
spare_4_4_inv1
spare_4_4_inv4
spare_4_4_nand2
spare_4_4_nor2
spare_4_4_oai21
spare_4_4_scan_flop
spare_4_4_xnor2
spare_4_4_xor2
spare_5_3_aoi21
spare_5_3_inv1
spare_5_3_nor2
spare_5_3_oai21
spare_5_4_aoi21
spare_5_4_flop
spare_5_4_inv1
spare_5_4_inv4
spare_5_4_nand2
spare_5_4_nor2
spare_5_4_oai21
spare_5_4_scan_flop
spare_6_4_nor2
