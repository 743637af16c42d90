axi_rdata[0]
core_response_data[0]
core_response_data[10]
core_response_data[11]
core_response_data[12]
core_response_data[13]
core_response_data[14]
core_response_data[15]
core_response_data[16]
core_response_data[17]
core_response_data[18]
core_response_data[19]
core_response_data[1]
core_response_data[20]
core_response_data[21]
core_response_data[22]
core_response_data[23]
core_response_data[24]
core_response_data[25]
core_response_data[26]
core_response_data[27]
core_response_data[28]
core_response_data[29]
core_response_data[2]
core_response_data[30]
core_response_data[31]
core_response_data[3]
core_response_data[4]
core_response_data[5]
core_response_data[6]
core_response_data[7]
core_response_data[8]
core_response_data[9]
link_err_count[0]
u_axi_slave.axi_rdata[0]
u_axi_slave.core_response_data[0]
u_axi_slave.core_response_data[10]
u_axi_slave.core_response_data[11]
u_axi_slave.core_response_data[12]
u_axi_slave.core_response_data[13]
u_axi_slave.core_response_data[14]
u_axi_slave.core_response_data[15]
u_axi_slave.core_response_data[16]
u_axi_slave.core_response_data[17]
u_axi_slave.core_response_data[18]
u_axi_slave.core_response_data[19]
u_axi_slave.core_response_data[1]
u_axi_slave.core_response_data[20]
u_axi_slave.core_response_data[21]
u_axi_slave.core_response_data[22]
u_axi_slave.core_response_data[23]
u_axi_slave.core_response_data[24]
u_axi_slave.core_response_data[25]
u_axi_slave.core_response_data[26]
u_axi_slave.core_response_data[27]
u_axi_slave.core_response_data[28]
u_axi_slave.core_response_data[29]
u_axi_slave.core_response_data[2]
u_axi_slave.core_response_data[30]
u_axi_slave.core_response_data[31]
u_axi_slave.core_response_data[3]
u_axi_slave.core_response_data[4]
u_axi_slave.core_response_data[5]
u_axi_slave.core_response_data[6]
u_axi_slave.core_response_data[7]
u_axi_slave.core_response_data[8]
u_axi_slave.core_response_data[9]
u_cfg_bridge.link_err_count[0]
u_cfg_bridge.response_data[0]
u_cfg_bridge.response_data[10]
u_cfg_bridge.response_data[11]
u_cfg_bridge.response_data[12]
u_cfg_bridge.response_data[13]
u_cfg_bridge.response_data[14]
u_cfg_bridge.response_data[15]
u_cfg_bridge.response_data[16]
u_cfg_bridge.response_data[17]
u_cfg_bridge.response_data[18]
u_cfg_bridge.response_data[19]
u_cfg_bridge.response_data[1]
u_cfg_bridge.response_data[20]
u_cfg_bridge.response_data[21]
u_cfg_bridge.response_data[22]
u_cfg_bridge.response_data[23]
u_cfg_bridge.response_data[24]
u_cfg_bridge.response_data[25]
u_cfg_bridge.response_data[26]
u_cfg_bridge.response_data[27]
u_cfg_bridge.response_data[28]
u_cfg_bridge.response_data[29]
u_cfg_bridge.response_data[2]
u_cfg_bridge.response_data[30]
u_cfg_bridge.response_data[31]
u_cfg_bridge.response_data[3]
u_cfg_bridge.response_data[4]
u_cfg_bridge.response_data[5]
u_cfg_bridge.response_data[6]
u_cfg_bridge.response_data[7]
u_cfg_bridge.response_data[8]
u_cfg_bridge.response_data[9]
u_intake.link_err_count[0]
