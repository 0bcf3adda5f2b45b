# Metal-only ECO of WAY_DISABLE bit 31 (LOCK) on the spare-cell layout
#
# One line a spare cell: the cell, then each pin it takes and what drives or
# loads it. The ECO script reads each field as a plain string.
#   new:NAME     a net that the ECO creates, driven by the cell's output
#   net:NAME     a net of the layout, or a buffered copy of it
#   inv:NAME     the complement of a net of the layout, through its inverters
#   q:REG        a register's true output, qn:REG its QN, or a buffered copy
#   d:REG        at an input, the net now on REG's D pin; at the output, REG's D pin,
#                which the cell then drives
# Nets named here are the synthesized netlist's: _23153_ is the WAY_DISABLE
# write select (a write to address 0, or the clk domain's reset), _12808_ the
# clk domain's reset, _12916_ address 0, _12908_ a write, _23187_ a read
# request in P4.
#
# Each spare comes from the island nearest the register that it serves. The
# WAY_DISABLE register sits beside the scrub walker's island, the read data
# register of the configuration response in the link's strip, and the P5
# victim picks beside the pipeline island.

# LOCK register and its next state: set by a WAY_DISABLE write with bit 31, cleared by reset
spare_scrub_sdfhx1_0 D=new:eco_lock_next
spare_scrub_invx1_0 A=qn:spare_scrub_sdfhx1_0 Y=new:eco_lock

# Drive the lock to the link's strip and the pipeline from inverters of their own
# One inverter that drove both wires, about 150 um, left 347 ps of slew at SS
# against the 320 ps limit.
spare_scrub_invx1_1 A=qn:spare_scrub_sdfhx1_0 Y=new:eco_lock_pipeline
spare_scrub_invx1_2 A=qn:spare_scrub_sdfhx1_0 Y=new:eco_lock_link
spare_scrub_nor2x1_0 A=inv:_23153_ B=qn:u_link.rx_data[103]$_DFF_P_ Y=new:eco_lock_write
spare_scrub_oa21x2_0 A1=new:eco_lock A2=new:eco_lock_write B=inv:_12808_ Y=new:eco_lock_next

# Locked writes keep every disable bit that is set
spare_scrub_nor2x1_1 A=qn:spare_scrub_sdfhx1_0 B=net:_12808_ Y=new:eco_lock_held
spare_scrub_ao21x1_0 A1=new:eco_lock_held A2=q:u_config.way_disable[0]$_DFFE_PP_ B=d:u_config.way_disable[0]$_DFFE_PP_ Y=d:u_config.way_disable[0]$_DFFE_PP_
spare_scrub_ao21x1_1 A1=new:eco_lock_held A2=q:u_config.way_disable[1]$_DFFE_PP_ B=d:u_config.way_disable[1]$_DFFE_PP_ Y=d:u_config.way_disable[1]$_DFFE_PP_
spare_scrub_ao21x1_2 A1=new:eco_lock_held A2=q:u_config.way_disable[2]$_DFFE_PP_ B=d:u_config.way_disable[2]$_DFFE_PP_ Y=d:u_config.way_disable[2]$_DFFE_PP_
spare_scrub_ao21x1_3 A1=new:eco_lock_held A2=q:u_config.way_disable[3]$_DFFE_PP_ B=d:u_config.way_disable[3]$_DFFE_PP_ Y=d:u_config.way_disable[3]$_DFFE_PP_
spare_scrub_ao21x1_4 A1=new:eco_lock_held A2=q:u_config.way_disable[4]$_DFFE_PP_ B=d:u_config.way_disable[4]$_DFFE_PP_ Y=d:u_config.way_disable[4]$_DFFE_PP_
spare_scrub_ao21x1_5 A1=new:eco_lock_held A2=q:u_config.way_disable[5]$_DFFE_PP_ B=d:u_config.way_disable[5]$_DFFE_PP_ Y=d:u_config.way_disable[5]$_DFFE_PP_
spare_scrub_ao21x1_6 A1=new:eco_lock_held A2=q:u_config.way_disable[6]$_DFFE_PP_ B=d:u_config.way_disable[6]$_DFFE_PP_ Y=d:u_config.way_disable[6]$_DFFE_PP_
spare_scrub_ao21x1_7 A1=new:eco_lock_held A2=q:u_config.way_disable[7]$_DFFE_PP_ B=d:u_config.way_disable[7]$_DFFE_PP_ Y=d:u_config.way_disable[7]$_DFFE_PP_
spare_scrub_ao21x1_8 A1=new:eco_lock_held A2=q:u_config.way_disable[8]$_DFFE_PP_ B=d:u_config.way_disable[8]$_DFFE_PP_ Y=d:u_config.way_disable[8]$_DFFE_PP_
spare_scrub_ao21x1_9 A1=new:eco_lock_held A2=q:u_config.way_disable[9]$_DFFE_PP_ B=d:u_config.way_disable[9]$_DFFE_PP_ Y=d:u_config.way_disable[9]$_DFFE_PP_
spare_scrub_ao21x1_10 A1=new:eco_lock_held A2=q:u_config.way_disable[10]$_DFFE_PP_ B=d:u_config.way_disable[10]$_DFFE_PP_ Y=d:u_config.way_disable[10]$_DFFE_PP_
spare_scrub_ao21x1_11 A1=new:eco_lock_held A2=q:u_config.way_disable[11]$_DFFE_PP_ B=d:u_config.way_disable[11]$_DFFE_PP_ Y=d:u_config.way_disable[11]$_DFFE_PP_
spare_scrub_ao21x1_12 A1=new:eco_lock_held A2=q:u_config.way_disable[12]$_DFFE_PP_ B=d:u_config.way_disable[12]$_DFFE_PP_ Y=d:u_config.way_disable[12]$_DFFE_PP_
spare_scrub_ao21x1_13 A1=new:eco_lock_held A2=q:u_config.way_disable[13]$_DFFE_PP_ B=d:u_config.way_disable[13]$_DFFE_PP_ Y=d:u_config.way_disable[13]$_DFFE_PP_
spare_scrub_ao21x1_14 A1=new:eco_lock_held A2=q:u_config.way_disable[14]$_DFFE_PP_ B=d:u_config.way_disable[14]$_DFFE_PP_ Y=d:u_config.way_disable[14]$_DFFE_PP_
spare_scrub_ao21x1_15 A1=new:eco_lock_held A2=q:u_config.way_disable[15]$_DFFE_PP_ B=d:u_config.way_disable[15]$_DFFE_PP_ Y=d:u_config.way_disable[15]$_DFFE_PP_

# LOCK reads back in bit 31 of WAY_DISABLE
spare_link_nor2x1_0 A=inv:_12916_ B=net:_12908_ Y=new:eco_lock_read
spare_link_ao21x1_0 A1=new:eco_lock_link A2=new:eco_lock_read B=d:u_config.response_data[31]$_DFF_P_ Y=d:u_config.response_data[31]$_DFF_P_

# Buffer the disable bits whose outputs have too little slack to take the wire to the pipeline
spare_scrub_bufx2_0 A=qn:u_config.way_disable[2]$_DFFE_PP_ Y=new:eco_way_disable_2_n
spare_scrub_bufx2_1 A=qn:u_config.way_disable[6]$_DFFE_PP_ Y=new:eco_way_disable_6_n
spare_ingress_bufx2_0 A=qn:u_config.way_disable[14]$_DFFE_PP_ Y=new:eco_way_disable_14_n
spare_ingress_bufx2_1 A=qn:u_config.way_disable[15]$_DFFE_PP_ Y=new:eco_way_disable_15_n

# A read in P4 drops a victim pick in a way that a locked write keeps disabled
spare_pipeline_nand2x1_0 A=new:eco_lock_pipeline B=net:_23187_ Y=new:eco_lock_read4_n
spare_pipeline_oa21x2_0 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[8]$_DFFE_PP_ B=d:u_pipe.victim_global5[0]$_DFF_P_ Y=d:u_pipe.victim_global5[0]$_DFF_P_
spare_pipeline_oa21x2_1 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[9]$_DFFE_PP_ B=d:u_pipe.victim_global5[1]$_DFF_P_ Y=d:u_pipe.victim_global5[1]$_DFF_P_
spare_pipeline_oa21x2_2 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[10]$_DFFE_PP_ B=d:u_pipe.victim_global5[2]$_DFF_P_ Y=d:u_pipe.victim_global5[2]$_DFF_P_
spare_pipeline_oa21x2_3 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[11]$_DFFE_PP_ B=d:u_pipe.victim_global5[3]$_DFF_P_ Y=d:u_pipe.victim_global5[3]$_DFF_P_
spare_pipeline_oa21x2_4 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[12]$_DFFE_PP_ B=d:u_pipe.victim_global5[4]$_DFF_P_ Y=d:u_pipe.victim_global5[4]$_DFF_P_
spare_pipeline_oa21x2_5 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[13]$_DFFE_PP_ B=d:u_pipe.victim_global5[5]$_DFF_P_ Y=d:u_pipe.victim_global5[5]$_DFF_P_
spare_pipeline_oa21x2_6 A1=new:eco_lock_read4_n A2=new:eco_way_disable_14_n B=d:u_pipe.victim_global5[6]$_DFF_P_ Y=d:u_pipe.victim_global5[6]$_DFF_P_
spare_pipeline_oa21x2_7 A1=new:eco_lock_read4_n A2=new:eco_way_disable_15_n B=d:u_pipe.victim_global5[7]$_DFF_P_ Y=d:u_pipe.victim_global5[7]$_DFF_P_
spare_pipeline_oa21x2_8 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[0]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[0]$_DFF_P_ Y=d:u_pipe.victim_cluster5[0]$_DFF_P_
spare_pipeline_oa21x2_9 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[1]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[1]$_DFF_P_ Y=d:u_pipe.victim_cluster5[1]$_DFF_P_
spare_pipeline_oa21x2_10 A1=new:eco_lock_read4_n A2=new:eco_way_disable_2_n B=d:u_pipe.victim_cluster5[2]$_DFF_P_ Y=d:u_pipe.victim_cluster5[2]$_DFF_P_
spare_pipeline_oa21x2_11 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[3]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[3]$_DFF_P_ Y=d:u_pipe.victim_cluster5[3]$_DFF_P_
spare_pipeline_oa21x2_12 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[4]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[4]$_DFF_P_ Y=d:u_pipe.victim_cluster5[4]$_DFF_P_
spare_pipeline_oa21x2_13 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[5]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[5]$_DFF_P_ Y=d:u_pipe.victim_cluster5[5]$_DFF_P_
spare_pipeline_oa21x2_14 A1=new:eco_lock_read4_n A2=new:eco_way_disable_6_n B=d:u_pipe.victim_cluster5[6]$_DFF_P_ Y=d:u_pipe.victim_cluster5[6]$_DFF_P_
spare_pipeline_oa21x2_15 A1=new:eco_lock_read4_n A2=qn:u_config.way_disable[7]$_DFFE_PP_ B=d:u_pipe.victim_cluster5[7]$_DFF_P_ Y=d:u_pipe.victim_cluster5[7]$_DFF_P_
