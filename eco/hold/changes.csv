# Change list of release 2.1: the coefficient hold built from release 2.0's spare cells
# One row for each pin that moves. The pin leaves its tie or its old net and
# joins the named net, which is made when it does not exist. The load counts
# are those of the named net before and after the whole change, and the
# stage fails when the routed database disagrees.
rtl,group,cell,pin,net,loads_before,loads_after
xpic_apb_regs.v:107 reg_hold,63,spare_63_flop0,Q_N,hold_reg_hold_n,0,2
xpic_apb_regs.v:115 reg_hold <= 1'b0,63,spare_63_nor,A,hold_reg_hold_n,0,2
xpic_apb_regs.v:115 reg_hold <= 1'b0,63,spare_63_nor,B,_00212_,1,2
xpic_apb_regs.v:115 reg_hold <= 1'b0,63,spare_63_nor,Y,hold_reg_hold_kept,0,1
xpic_apb_regs.v:123 reg_hold <= apb_pwdata[1],63,spare_63_mux,A0,hold_reg_hold_kept,0,1
xpic_apb_regs.v:123 reg_hold <= apb_pwdata[1],63,spare_63_mux,A1,net7480,4,5
xpic_apb_regs.v:123 reg_hold <= apb_pwdata[1],63,spare_63_mux,S,_34523_,2,3
xpic_apb_regs.v:123 reg_hold <= apb_pwdata[1],63,spare_63_mux,X,hold_reg_hold_next,0,1
xpic_apb_regs.v:123 reg_hold <= apb_pwdata[1],63,spare_63_flop0,D,hold_reg_hold_next,0,1
xpic_apb_regs.v:187 config_hold[43] <= reg_hold,61,spare_61_mux,A0,spare_61_flop0_scan_q,1,3
xpic_apb_regs.v:187 config_hold[43] <= reg_hold,61,spare_61_mux,A1,spare_63_flop0_scan_q,1,2
xpic_apb_regs.v:187 config_hold[43] <= reg_hold,61,spare_61_mux,S,_17628_,4,5
xpic_apb_regs.v:187 config_hold[43] <= reg_hold,61,spare_61_mux,X,hold_config_next,0,1
xpic_apb_regs.v:187 config_hold[43] <= reg_hold,61,spare_61_flop0,D,hold_config_next,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",64,spare_64_nor,A,net7459,5,6
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",64,spare_64_nor,B,net7460,4,5
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",64,spare_64_nor,Y,hold_read_low_words,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_nand,A,_19729_,3,4
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_nand,B,hold_read_low_words,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_nand,Y,hold_read_ctrl_n,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",51,spare_51_nor,A,hold_read_ctrl_n,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",51,spare_51_nor,B,hold_reg_hold_n,0,2
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",51,spare_51_nor,Y,hold_read_ctrl_bit,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_aoi,A1,hold_read_ctrl_bit,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_aoi,A2,_19735_,6,7
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_aoi,B1,_19763_,1,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_aoi,Y,hold_read_data_n,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_inverter,A,hold_read_data_n,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",63,spare_63_inverter,Y,hold_read_data,0,1
"xpic_apb_regs.v:137 local_rdata = {30'd0, reg_hold, reg_enable}",,u_apb_regs/apb_prdata[1]$_SDFF_PP0_,D,hold_read_data,0,1
xpic_apb_regs.v:312 cfg_hold <= config_hold[43],50,spare_50_mux,A0,spare_50_flop0_scan_q,1,3
xpic_apb_regs.v:312 cfg_hold <= config_hold[43],50,spare_50_mux,A1,spare_61_flop0_scan_q,1,3
xpic_apb_regs.v:312 cfg_hold <= config_hold[43],50,spare_50_mux,S,_18302_,4,5
xpic_apb_regs.v:312 cfg_hold <= config_hold[43],50,spare_50_mux,X,hold_cfg_hold_taken,0,1
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_inverter,A,hold_cfg_hold_taken,0,1
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_inverter,Y,hold_cfg_hold_taken_n,0,1
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_nor,A,net1977,4,5
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_nor,B,hold_cfg_hold_taken_n,0,1
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_nor,Y,hold_cfg_hold_next,0,1
xpic_apb_regs.v:305 cfg_hold <= 1'b0,50,spare_50_flop0,D,hold_cfg_hold_next,0,1
xpic_despreader.v:66 copy_hold <= cfg_hold,49,spare_49_flop1,D,spare_50_flop0_scan_q,1,3
xpic_despreader.v:93 frame_hold <= copy_hold,49,spare_49_mux,A0,spare_49_flop0_scan_q,1,3
xpic_despreader.v:93 frame_hold <= copy_hold,49,spare_49_mux,A1,spare_49_flop1_scan_q,1,2
xpic_despreader.v:93 frame_hold <= copy_hold,49,spare_49_mux,S,net3340,5,6
xpic_despreader.v:93 frame_hold <= copy_hold,49,spare_49_mux,X,hold_frame_hold_taken,0,1
xpic_despreader.v:89 frame_hold <= 1'b0,48,spare_48_mux,A0,hold_frame_hold_taken,0,1
xpic_despreader.v:89 frame_hold <= 1'b0,48,spare_48_mux,S,net1989,6,7
xpic_despreader.v:89 frame_hold <= 1'b0,48,spare_48_mux,X,hold_frame_hold_next,0,1
xpic_despreader.v:89 frame_hold <= 1'b0,49,spare_49_flop0,D,hold_frame_hold_next,0,1
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_inverter,A,u_estimator/pending,4,3
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_inverter,Y,hold_pending_n,0,1
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_aoi,A1,hold_pending_n,0,1
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_aoi,A2,spare_49_high_0,2,3
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_aoi,B1,spare_49_flop0_scan_q,1,3
xpic_estimator.v:222 take_ready = pending && !sym_sof_hold,49,spare_49_aoi,Y,hold_take_ready,0,2
xpic_estimator.v:231 sym_sof_load && take_ready && !cancel,,_36129_,B,hold_take_ready,0,2
xpic_estimator.v:231 sym_sof_load && take_ready && !cancel,,_36141_,B,hold_take_ready,0,2
