# Release 2.2 on the spare cells of the routed 2.1 top
#
# gate GROUP ROLE NAME PIN=NET...   a spare of ROLE in the cluster of GROUP
# sink INSTANCE PIN NET             a pin of the 2.1 layout moved to NET
#
# A net is one of the 2.1 layout, a new one (@name) or tie_high, the
# cluster's tie-high. Inputs that are not named stay on the cluster's
# tie-low. Each group takes the nearest cluster with its cells free.

# STALLS: count a head only once its beat has landed
# The ready terms of cores 0 and 3 are driven from the south end of the
# scheduler, so their NOR takes a cluster of its own there, and the grant
# path's nets get short branches only. The combined event joins the head of
# the buffer chain that carries the old event north to its register.
gate stall_south nor2 ready_03_low A=net6230 B=_10228_ Y=@ready_03_low
gate stall nor2 ready_12_low A=_10143_ B=_10181_ Y=@ready_12_low
gate stall nand2 ready_any A=@ready_12_low B=@ready_03_low Y=@ready_any
gate stall ao22 stall_event A1=_18227_ A2=@ready_any Y=@stall_event
sink rebuffer6508 A @stall_event

# REVISION: read 0x2101 at register 5
# Each one bit of the value adds the read select of register 5 to its
# flip-flop's data input, whose old value is zero for that register.
gate revision nor2 read5_bits31_low A=net5185 B=net12055 Y=@read5_bits31_low
gate revision nand2 read5_bits20_low A=net12056 B=net5180 Y=@read5_bits20_low
gate revision nor2 read5_hit A=net3587 B=@read5_bits20_low Y=@read5_hit
gate revision ao22 revision_bit0 A1=_16117_ A2=tie_high B1=@read5_bits31_low B2=@read5_hit Y=@revision_bit0
gate revision aoi21 revision_bit8_low A1=@read5_bits31_low A2=@read5_hit B=_16147_ Y=@revision_bit8_low
gate revision inv revision_bit8 A=@revision_bit8_low Y=@revision_bit8
gate revision nand2 read5_low A=@read5_bits31_low B=@read5_hit Y=@read5_low
gate revision inv revision_bit13_data_low A=_16162_ Y=@revision_bit13_data_low
gate revision oai21 revision_bit13 A1=@revision_bit13_data_low A2=@revision_bit13_data_low B=@read5_low Y=@revision_bit13
sink u_ring.u_node.ring_out_data[0]$_DFF_P_ D @revision_bit0
sink u_ring.u_node.ring_out_data[8]$_DFF_P_ D @revision_bit8
sink u_ring.u_node.ring_out_data[13]$_DFF_P_ D @revision_bit13
