# registers whose next state the change alters; the ECO rebuilds their fan-in cones with those of the added registers
u_axil_slave.axil_rdata[0]$*
u_axil_slave.axil_rdata[1]$*
u_axil_slave.axil_rdata[2]$*
u_axil_slave.axil_rdata[3]$*
u_axil_slave.axil_rdata[4]$*
u_axil_slave.axil_rdata[5]$*
u_axil_slave.axil_rdata[6]$*
u_axil_slave.axil_rdata[7]$*
u_axil_slave.axil_rdata[8]$*
u_axil_slave.axil_rdata[9]$*
u_axil_slave.axil_rdata[10]$*
u_axil_slave.axil_rresp[1]$*
u_axil_slave.axil_bresp[1]$*
