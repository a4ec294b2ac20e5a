# Spare flops of the grade's top that hold the registers that release 1.4
# adds: layout instance, RTL register
spare_regs_0_flop u_regs/single_issue
spare_regs_1_flop u_settings_cdc/hold_single_issue
spare_scheduler_0_flop u_settings_cdc/single_issue
