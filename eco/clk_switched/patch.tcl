# Metal revision 1: FLAGS and IRQ_ENABLE bit 11, clk_switched, from the spare clusters next to the register
# block (spare_5_4 and spare_4_4 for the flops and the gates in front of rdata_q[11] and irq_q, spare_5_3
# and spare_6_4 for the rest). Inputs that a gate does not need stay on their ties; an OAI21 or AOI21 with
# one input tied high serves as a NOR2.

# Edge detect of the synchronized half-rate levels
# The synchronizer's last stage gives the complement only, so the previous levels are loaded through
# inverters to keep the RTL's polarity.
connect_pin {^spare_4_4_inv1$} A {u_regs/_0716_}
output_net {^spare_4_4_inv1$} clk_switched_core_level
connect_pin {^spare_4_4_inv4$} A {u_regs/_0717_}
output_net {^spare_4_4_inv4$} clk_switched_dp_level
connect_pin {^spare_4_4_flop$} D clk_switched_core_level
output_net {^spare_4_4_flop$} clk_switched_core_prev_n
connect_pin {^spare_4_4_scan_flop$} D clk_switched_dp_level
output_net {^spare_4_4_scan_flop$} clk_switched_dp_prev_n

connect_pin {^spare_4_4_xnor2$} A {u_regs/_0716_}
connect_pin {^spare_4_4_xnor2$} B clk_switched_core_prev_n
output_net {^spare_4_4_xnor2$} clk_switched_core_same
connect_pin {^spare_4_4_xor2$} A clk_switched_dp_level
connect_pin {^spare_4_4_xor2$} B clk_switched_dp_prev_n
output_net {^spare_4_4_xor2$} clk_switched_dp_same
connect_pin {^spare_4_4_nand2$} A clk_switched_core_same
connect_pin {^spare_4_4_nand2$} B clk_switched_dp_same
output_net {^spare_4_4_nand2$} clk_switched_set

# Flag: set wins over the clear (FLAGS write strobe and write data bit 11), the reset over both
output_net {^spare_5_4_flop$} clk_switched_flag_n
connect_pin {^spare_5_4_aoi21$} A1 {u_regs/_1356_}
connect_pin {^spare_5_4_aoi21$} A2 net2858
connect_pin {^spare_5_4_aoi21$} B clk_switched_flag_n
output_net {^spare_5_4_aoi21$} clk_switched_flag_kept
connect_pin {^spare_5_4_nor2$} A clk_switched_set
connect_pin {^spare_5_4_nor2$} B clk_switched_flag_kept
output_net {^spare_5_4_nor2$} clk_switched_flag_next_n
connect_pin {^spare_4_4_nor2$} A net1794
connect_pin {^spare_4_4_nor2$} B clk_switched_flag_next_n
output_net {^spare_4_4_nor2$} clk_switched_flag_next
connect_pin {^spare_5_4_flop$} D clk_switched_flag_next

# Enable: the configuration bank's load and hold terms of IRQ_ENABLE, which hold the reset too
output_net {^spare_5_4_scan_flop$} clk_switched_enable_n
connect_pin {^spare_5_3_nor2$} A {u_regs/_1441_}
connect_pin {^spare_5_3_nor2$} B clk_switched_enable_n
output_net {^spare_5_3_nor2$} clk_switched_enable_held
connect_pin {^spare_5_3_inv1$} A clk_switched_enable_held
output_net {^spare_5_3_inv1$} clk_switched_enable_held_n
connect_pin {^spare_5_4_oai21$} A1 {u_regs/_1442_}
connect_pin {^spare_5_4_oai21$} A2 {u_regs/_1527_}
connect_pin {^spare_5_4_oai21$} B clk_switched_enable_held_n
output_net {^spare_5_4_oai21$} clk_switched_enable_next
connect_pin {^spare_5_4_scan_flop$} D clk_switched_enable_next

# Interrupt: flag and enable, under the reset term, joined to the existing term in front of irq_q
connect_pin {^spare_6_4_nor2$} A clk_switched_flag_n
connect_pin {^spare_6_4_nor2$} B clk_switched_enable_n
output_net {^spare_6_4_nor2$} clk_switched_irq
connect_pin {^spare_4_4_aoi21$} A1 {u_regs/_2862_}
connect_pin {^spare_4_4_aoi21$} A2 clk_switched_irq
output_net {^spare_4_4_aoi21$} clk_switched_irq_next_n
connect_pin {^spare_5_4_inv4$} A clk_switched_irq_next_n
output_net {^spare_5_4_inv4$} clk_switched_irq_next
insert_after {u_regs/irq_q\$_SDFF_PP0_$} D {^spare_4_4_aoi21$} B clk_switched_irq_next

# Read data: flag and enable at their addresses, under the read qualification, joined to the existing
# read data of bit 11 in front of rdata_q[11]
connect_pin {^spare_5_3_oai21$} A1 {u_regs/_1349_}
connect_pin {^spare_5_3_oai21$} A2 clk_switched_flag_n
tie_pin {^spare_5_3_oai21$} B 1
output_net {^spare_5_3_oai21$} clk_switched_flag_read
connect_pin {^spare_5_3_aoi21$} A1 {u_regs/_1343_}
tie_pin {^spare_5_3_aoi21$} A2 1
connect_pin {^spare_5_3_aoi21$} B clk_switched_enable_n
output_net {^spare_5_3_aoi21$} clk_switched_enable_read
connect_pin {^spare_4_4_oai21$} A1 clk_switched_flag_read
connect_pin {^spare_4_4_oai21$} A2 clk_switched_enable_read
connect_pin {^spare_4_4_oai21$} B {u_regs/_2202_}
output_net {^spare_4_4_oai21$} clk_switched_read_n
output_net {^spare_5_4_inv1$} clk_switched_rdata_n
connect_pin {^spare_5_4_nand2$} A clk_switched_rdata_n
connect_pin {^spare_5_4_nand2$} B clk_switched_read_n
output_net {^spare_5_4_nand2$} clk_switched_rdata_next
insert_after {u_regs/rdata_q\[11\]\$_SDFF_PP0_$} D {^spare_5_4_inv1$} A clk_switched_rdata_next

# Clocks of the four flops, each from the nearest ungated cfg_clk leaf
foreach flop {spare_4_4_flop spare_4_4_scan_flop spare_5_4_flop spare_5_4_scan_flop} {
    hang_clock ^$flop$ cfg_clk
}

# REVISION 0x1201
set_revision_bit 0 1
route_on_layers M1 M3
