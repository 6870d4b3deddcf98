# Release 1.4.1 on release 1.4's spare cells
#
# use SPARE PIN NET ...  a spare cell with each of its changed pins and the net it takes
# move CELL PIN NET      a pin of a cell of the base moved onto another net
#
# Names are those of release 1.4's final layout without escapes. Nets that start with eco_ are new. A flop's Q stays
# on its scan net, which now also carries its new loads. The logic was mapped by hand from the fan-in cones of the
# changed registers in the synthesis of the doubly patched copy, onto the spares nearest to the cells that it joins.

# Border of the search grid at the minimum's valid cycle, in the cluster beside send_q
# _3187_ and _3189_ are border_q's next values, which at that cycle are high when the minimum's column or row is 0
# or 4. They are taken there rather than from the decoded column and row, whose nets lie on the subpixel unit's
# slowest paths.
use spare_18_nor2_1_0 A u_tracker.u_subpix._3187_ B u_tracker.u_subpix._3189_ Y eco_off_border

# Load send_q only with results off the border
# _3507_ is send_q's next value at the valid cycle, min_valid and the minimum's send flag.
use spare_18_nand2_1_0 A u_tracker.u_subpix._3507_ B eco_off_border Y eco_send_next_n
use spare_18_inv_1_1 A eco_send_next_n Y eco_send_next
move u_tracker.u_subpix._7018_ B1 eco_send_next

# Load withheld_q in the same cycle with the results held back by the border
# net9589 is min_valid inverted, so the flop holds its value between results. The second NAND gate serves as an
# inverter, since the router found no access to the output of the cluster's other inverter among the held wires.
use spare_18_nand2_1_1 A u_tracker.u_subpix._3507_ B u_tracker.u_subpix._3507_ Y eco_send_minimum_n
use spare_18_nor2_1_1 A eco_send_minimum_n B eco_off_border Y eco_withheld_set
use spare_18_mux2_1_0 A0 eco_withheld_set A1 scan_q_sg13g2_sdfrbpq_1_34691 S net9589 X eco_withheld_next
use spare_18_flop D eco_withheld_next Q scan_q_sg13g2_sdfrbpq_1_34691

# Set ERROR.BORDER at the result's last step, a new event winning over a clear
# _100_ is the core's clear edge, which the other error bits share. The flop stands beside the synchronizer, since
# the scan nets of the flops nearer the core's error bits cross on Metal5.
use spare_15_nand2_1_0 A u_tracker.u_subpix.step_q[4] B scan_q_sg13g2_sdfrbpq_1_34691 Y eco_border_event_n
use spare_15_inv_1_0 A eco_border_event_n Y eco_border_event
use spare_15_nand2_1_1 A u_ctrl._100_ B scan_q_sg13g2_sdfrbpq_1_34708 Y eco_border_kept
use spare_15_a21oi_1_0 A1 eco_border_kept A2 scan_q_sg13g2_sdfrbpq_1_34683 B1 eco_border_event Y eco_border_next_n
use spare_15_inv_1_1 A eco_border_next_n Y eco_border_next
use spare_15_flop D eco_border_next Q scan_q_sg13g2_sdfrbpq_1_34683

# Synchronize the bit into axi_clk
# Two delay cells ahead of the first stage hold it against the 0.5 ns lag of axi_clk at the fast corner. Both stand
# upright (N), since the router found no access to the output of the flipped ones (FS) among the held wires.
use spare_15_dlygate4sd3_1_1 A scan_q_sg13g2_sdfrbpq_1_34683 X eco_border_delayed
use spare_19_dlygate4sd3_1_1 A eco_border_delayed X eco_border_crossing
use spare_15_axi_flop_0 D eco_border_crossing Q scan_q_sg13g2_sdfrbpq_1_34684
use spare_15_axi_flop_1 D scan_q_sg13g2_sdfrbpq_1_34684 Q scan_q_sg13g2_sdfrbpq_1_34685

# Second sample, and the ERROR field's agreement with bit 5
# _0742_ is low when the samples of bits 4:0 agree, _0741_ high; the five shown bits move to the new pair.
use spare_19_axi_flop_0 D scan_q_sg13g2_sdfrbpq_1_34685 Q scan_q_sg13g2_sdfrbpq_1_34694
use spare_19_xor2_1_0 A scan_q_sg13g2_sdfrbpq_1_34685 B scan_q_sg13g2_sdfrbpq_1_34694 X eco_border_differs
use spare_19_nor2_1_0 A u_axi._0742_ B eco_border_differs Y eco_errors_agree
use spare_19_inv_1_0 A eco_errors_agree Y eco_errors_differ
move u_axi._1630_ B2 eco_errors_agree
move u_axi._1632_ B2 eco_errors_agree
move u_axi._1634_ B2 eco_errors_agree
move u_axi._1636_ B2 eco_errors_agree
move u_axi._1638_ B2 eco_errors_agree
move u_axi._1630_ A1 eco_errors_differ
move u_axi._1632_ A1 eco_errors_differ
move u_axi._1634_ A1 eco_errors_differ
move u_axi._1636_ A1 eco_errors_differ
move u_axi._1638_ A1 eco_errors_differ

# Shown value of bit 5
use spare_19_mux2_1_0 A0 scan_q_sg13g2_sdfrbpq_1_34695 A1 scan_q_sg13g2_sdfrbpq_1_34685 S eco_errors_agree X eco_border_shown_next
use spare_19_axi_flop_1 D eco_border_shown_next Q scan_q_sg13g2_sdfrbpq_1_34695

# Read data bit 5 of ERROR
# The read select of ERROR is copied from its inputs, since its own net crosses on Metal5. _0245_ is low in a read
# that is being answered at offsets 0x00 to 0x3C, and _0279_ low at the offsets 0x0C + 16 k. The other offsets give
# bit 5 through _0452_.
use spare_19_nor2_1_1 A u_axi._0245_ B u_axi._0279_ Y eco_error_read
use spare_19_nand2_1_0 A eco_error_read B scan_q_sg13g2_sdfrbpq_1_34695 Y eco_border_read_n
use spare_23_inv_1_0 A u_axi._0452_ Y eco_other_read_n
use spare_23_nand2_1_1 A eco_other_read_n B eco_border_read_n Y eco_read_data_5
move u_axi.s_axi_rdata[5]$_DFFE_PP0P_ D eco_read_data_5

# Clear mask bit 5, loaded with the others by a clearing write
# _0947_ is the clearing write.
use spare_23_mux2_1_0 A0 scan_q_sg13g2_sdfrbpq_1_34708 A1 u_axi.write_data[5] S u_axi._0947_ X eco_clear_mask_next
use spare_23_axi_flop_0 D eco_clear_mask_next Q scan_q_sg13g2_sdfrbpq_1_34708 RESET_B net4890

# Reset the clear mask with the configuration registers, not with the slave
# A clear that has reached the core reads the mask a few cycles later, so axi_rst_n must leave it. net8135, net4833
# and net4890 are branches of the core's reset that serve configuration registers nearby, and none of them drives
# more than eight pins after the move.
move u_axi.clear_mask[0]$_DFFE_PP0P_ RESET_B net8135
move u_axi.clear_mask[1]$_DFFE_PP0P_ RESET_B net8135
move u_axi.clear_mask[2]$_DFFE_PP0P_ RESET_B net8135
move u_axi.clear_mask[3]$_DFFE_PP0P_ RESET_B net4833
move u_axi.clear_mask[4]$_DFFE_PP0P_ RESET_B net4833

# A write to ERROR clears when any of bits 5:0 is set
# _0124_ is high when bits 4:0 of the write are all 0.
use spare_22_inv_1_0 A u_axi._0124_ Y eco_low_bits_set
use spare_22_nor2_1_0 A eco_low_bits_set B u_axi.write_data[5] Y eco_field_zero
move u_axi._1815_ D eco_field_zero
