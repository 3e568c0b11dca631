# Trial ECO of the top level: STATUS.UNDERRUN_SEEN on spare cells, and the
# revision 0x02
#
# Cluster numbers and generated names (_02301_, _02400_, _24897_) are those of
# the routed top of run flow-31, synthesized at 6.0 ns. They were _01291_,
# _01364_ and _24434_ on release 1.4's layout (run flow-29), _01286_, _01461_
# and _24138_ on release 1.3's (run flow-20), and _03331_, _04080_ and _26199_
# on release 1.2's (run flow-16). A new synthesis or placement renames them, so
# check each against the release's netlist before the run: the decode is
# ~a[2] & a[3] & ~a[4] of u_bridge.copy_address, and the reader is the AOI21
# ahead of u_bridge.result_read_data[5].

# The flag's flop and its hold mux come from cluster 21, the nearest to the
# sequencer's underrun gate (104 um) and to the register read logic (138 um).
# The mux feeds the flop its own output once it is set, and the underrun
# gate's enable until then. That enable is underrun | ~rst_n, and its reset
# term does no harm, since the same core reset holds the spare flop.
set flop spare_21_sdfrbpq_0
set hold spare_21_mux2_0
set underrun [pin_net {u_sequencer.u_underrun_gate.u_cell} GATE]
set seen [new_net u_sequencer.underrun_seen]
set seen_next [new_net u_sequencer.underrun_seen_next]

reconnect $hold A0 $underrun
reconnect $hold A1 $seen
reconnect $hold S $seen
reconnect $hold X $seen_next
reconnect $flop D $seen_next
reconnect $flop Q $seen

# STATUS bit 5 joins bit 5 of the register read data. The net _02301_
# decodes STATUS from copy_address[4:2], and _02400_ is bit 5 of the other
# registers, which reads 0 while STATUS is selected, so an AOI and an
# inverter of the same cluster OR the selected flag into it ahead of the
# read gate _24897_.
set select spare_21_a21oi_0
set restore spare_21_inv_0
set status_decode _02301_
set other_registers _02400_
set status_bit_n [new_net u_regs.underrun_seen_bit_n]
set status_bit [new_net u_regs.underrun_seen_bit]

reconnect $select A1 $status_decode
reconnect $select A2 $seen
reconnect $select B1 $other_registers
reconnect $select Y $status_bit_n
reconnect $restore A $status_bit_n
reconnect $restore Y $status_bit
reconnect _24897_ A2 $status_bit

# revision 0x01 to 0x02: bit 0 goes low and bit 1 high
swap_driver {u_regs.u_revision.g_bit\[0\].u_high} {u_regs.u_revision.g_bit\[0\].u_low}
swap_driver {u_regs.u_revision.g_bit\[1\].u_low} {u_regs.u_revision.g_bit\[1\].u_high}
