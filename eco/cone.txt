# Registers whose next state revision 2 adds or alters
# The patch adds the first four. Read data bits 0 and 1 carry the new ID,
# read data bit 5 and the interrupt the new bit.
u_egress_core.fence_error_hold*
u_egress_core.evt_fence_error*
u_regs.err_status_q[5]*
u_regs.irq_enable_q[5]*
u_regs.cfg_rdata[0]*
u_regs.cfg_rdata[1]*
u_regs.cfg_rdata[5]*
u_regs.cfg_irq*
