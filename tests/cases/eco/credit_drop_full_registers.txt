axi_rdata[0]
link_err_count[0]
u_axi_slave.axi_rdata[0]
u_cfg_bridge.link_err_count[0]
u_intake.credit_drop_q
u_intake.link_err_count[0]
