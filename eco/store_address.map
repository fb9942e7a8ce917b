# Release 4.1 on the spare cells of the routed 4.0 top
#
# place GROUP CLUSTER                 the group takes that cluster's spares
# gate GROUP ROLE NAME PIN=NET...     a spare of ROLE in the cluster of GROUP
# state NAME REGISTER                 the spare flip-flop NAME holds REGISTER
# sink INSTANCE PIN NET               a pin of the 4.0 layout moved to NET
#
# A net is one of the 4.0 layout, by name or as pin:INSTANCE/PIN, a new one
# (@name) or tie_high, the cluster's tie-high. Inputs that are not named
# stay on the cluster's tie-low, and a flip-flop's clock stays on its tree.

# Sticky flag in the core domain, at the drain's sequencer
# The term comes from the held base address (QN of base_addr[4:0]) and the
# tag of the row issued in the cycle before (QN of tag_valid[0]), all
# registers whose nets feed no path of the grant, the merge or the credit
# count. The reset is the counters' own, the inverted core reset of
# error_flags[4:0]. The flag joins chain 21 ahead of base_addr[4], and its
# buffer carries it north to the holding bit.
place flag spare_c05
gate flag nand2 address_10 A=pin:u_drain.base_addr[0]$_DFFE_PP_/QN B=pin:u_drain.base_addr[1]$_DFFE_PP_/QN Y=@address_10
gate flag nand2 address_32 A=pin:u_drain.base_addr[2]$_DFFE_PP_/QN B=pin:u_drain.base_addr[3]$_DFFE_PP_/QN Y=@address_32
gate flag nor2 address_30_low A=@address_10 B=@address_32 Y=@address_30_low
gate flag ao22 store_address_low A1=@address_30_low A2=pin:u_drain.base_addr[4]$_DFFE_PP_/QN B1=pin:u_drain.tag_valid[0]$_DFF_P_/QN B2=tie_high Y=@store_address_low
gate flag aoi21 flag_next A1=@flag_low A2=@store_address_low B=pin:_26286_/B Y=@flag_next
gate flag flop flag D=@flag_next SE=pin:u_drain.base_addr[4]$_DFFE_PP_/SE SI=pin:u_drain.base_addr[4]$_DFFE_PP_/SI QN=@flag_low
gate flag buf flag_north A=@flag_low Y=@flag_north_low
state flag u_ring.u_counters.error_flags[5]$_DFF_P_
sink u_drain.base_addr[4]$_DFFE_PP_ SI @flag_low

# Status holding bit, core domain
# Loaded with the flag when the status transfer samples, held otherwise,
# with the select pair of status_holding[100]. It joins chain 19 ahead of
# op_b[2].
place holding spare_c10
gate holding ao22 holding_choice_low A1=pin:_26098_/A2 A2=@flag_north_low B1=pin:_26098_/B2 B2=@holding_low Y=@holding_choice_low
gate holding inv holding_next A=@holding_choice_low Y=@holding_next
gate holding flop holding D=@holding_next SE=pin:u_spine.op_b[2]$_DFF_P_/SE SI=pin:u_spine.op_b[2]$_DFF_P_/SI QN=@holding_low
state holding u_ring.u_status_send.status_holding[101]$_DFFE_PP_
sink u_spine.op_b[2]$_DFF_P_ SI @holding_low

# Ring copy of the bit, ring domain
# Takes the holding bit with the take and clear terms of status[100]:
# (holding and take and not clear) or (status and keep). It joins chain 31
# ahead of ring_out_valid, and its buffer carries it to the register read.
place ring spare_c09
gate ring inv status_clear A=pin:_25881_/A3 Y=@status_clear
gate ring nor2 holding_kept A=@holding_low B=@status_clear Y=@holding_kept
gate ring inv status_bit A=@status_low Y=@status_bit
gate ring ao22 status_next A1=@holding_kept A2=pin:_25881_/A2 B1=@status_bit B2=pin:_25881_/B2 Y=@status_next
gate ring flop status D=@status_next SE=pin:u_slots.g_core[0].g_slot[4].slot_value[8]$_DFF_P_/SE SI=pin:u_ring.u_node.ring_out_valid$_SDFF_PP0_/SI QN=@status_low
gate ring buf status_read A=@status_bit Y=@status_read
state status u_ring.u_status_receive.status[101]$_DFFE_PP_
sink u_ring.u_node.ring_out_valid$_SDFF_PP0_ SI @status_low

# Register read, ring domain
# A read of register 1 or 5 decodes the register field of the flit (bits
# 35:32) with the read-hit term of the node. ERROR bit 5 and REVISION bit 0
# are ORed into the read data at the head of the buffer chains that carry
# bits 5 and 0 north to ring_out_data. On 4.0 bit 0 read zero for register
# 5 and bit 5 zero for register 1, so an OR with the old value is exact.
place read spare_c07
gate read nor2 register_31_low A=pin:_21355_/A B=pin:_21360_/B Y=@register_31_low
gate read nand2 register_1x_low A=@register_31_low B=pin:_21360_/D Y=@register_1x_low
gate read nor2 read_1x A=@register_1x_low B=pin:_25497_/A Y=@read_1x
gate read ao22 read_data_0 A1=@read_1x A2=pin:_21360_/C B1=pin:rebuffer3354/A B2=tie_high Y=@read_data_0
gate read nand2 read_error_low A=@read_1x B=@status_read Y=@read_error_low
gate read inv read_data_5_low A=pin:load_slew12432/A Y=@read_data_5_low
gate read oai21 read_data_5 A1=pin:_21360_/C A2=@read_error_low B=@read_data_5_low Y=@read_data_5
sink rebuffer3354 A @read_data_0
sink load_slew12432 A @read_data_5
