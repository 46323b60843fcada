# release 1.3: the sticky decision-stall bit, STATUS bit 5, on the spare cells
# of release 1.2. Each pin gives FROM>TO, the net it leaves and the net it
# joins, so every net whose pins change is named. Nets that do not exist in
# release 1.2 are new.
#
#   stall_sticky <= rst_n & (dec_valid & ~dec_ready | stall_sticky & ~clear)
#
# dec_valid already carries rst_n, and the count's reset-or-clear net
# eco_net_013742 takes its reset from net1493, the inverter that the 1.2
# repair chose for the count, so one OAI22 forms the next state:
#   stall_next = ~((dec_ready | ~dec_valid) & (stall_sticky_n | eco_net_013742))
# The flop stores the bit and its inverting output is stall_sticky_n.
# dec_ready reaches the OAI22 through buffers alone, since its path is as
# long as the count's, which sets the port's setup arc.

# dec_valid and dec_ready cross to the register port through buffers of
# their own, whose small inputs load the port nets least
use spare_g19_buf_1 "dec_valid repeater" A=spare_g19_lo>port_net7278 Y=>stall_valid_1
use spare_g19_buf_0 "dec_ready repeater" A=spare_g19_lo>eco_tap_net13150 Y=>stall_ready_1
use spare_g08_buf_1 "dec_valid repeater" A=spare_g08_lo>stall_valid_1 Y=>stall_valid_2
use spare_g08_buf_0 "dec_ready repeater" A=spare_g08_lo>stall_ready_1 Y=>stall_ready_2

# the sticky bit, on the count's leaf clkfix_clk_3, between done_count[8]
# and done_count[15] in scan
use spare_g06_inv_0 "dec_valid inverted" A=spare_g06_lo>stall_valid_2 Y=>stall_valid_n
use spare_g06_oai22_0 "next state" A1=spare_g06_lo>stall_ready_2 A2=spare_g06_lo>stall_valid_n B1=spare_g06_lo>stall_sticky_n B2=spare_g06_lo>eco_net_013742 Y=>stall_next
use spare_g06_sdf_0 "stall_sticky register" CLK=spare_g06_lo>clkfix_clk_3 D=spare_g06_lo>stall_next SE=spare_g06_lo>net494 SI=spare_g06_lo>eco_net13161 QN=>stall_sticky_n
move eco_u_reg_port.done_count[15]$_SDFF_PP0_ SI=eco_net13161>stall_sticky_n

# read data bit 5 is the inverse of the OA211 _084747_. Its input C carries
# the rate table's path, which has no slack to spare at SS, so the bit enters
# at input B (178 ps of slack in 1.2): B becomes B & ~(STATUS decode & bit),
# where eco_tap_net13144 is the STATUS decode
use spare_g02_inv_0 "stall_sticky" A=spare_g02_lo>stall_sticky_n Y=>stall_sticky
use spare_g02_nand2_0 "STATUS read of the bit, inverted" A=spare_g02_lo>eco_tap_net13144 B=spare_g02_lo>stall_sticky Y=>stall_read_n
use spare_g02_nand2_1 "read data bit 5 term, inverted" A=spare_g02_lo>_030968_ B=spare_g02_lo>stall_read_n Y=>rdata5_term_n
use spare_g02_inv_1 "read data bit 5 term" A=spare_g02_lo>rdata5_term_n Y=>rdata5_term
move _084747_ B=_030968_>rdata5_term
