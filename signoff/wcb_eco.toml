include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]

# Named after the frozen design, because the lock holds a configuration to
# the locked limits of its own name
name = "wcb"
design = "$build/r1/eco-design.json"

[vars]
build = "build"

# Outputs of the ECO stage of release 1.1, made by make r1-eco in the release
# tree on 1.0's rebuilt layout; synth is the netlist of the patched RTL.
[files]
synth = "$build/r1/out/eco/syn/wcb.synth.v"
def = "$build/r1/out/eco/final.def"
gds = "$build/r1/out/eco/final.gds"

# The frozen layout, less what revision 2 needs
# Every item and layer is kept. The exceptions are the cells and nets that
# the edits in eco/eco.tcl add or touch, and nothing else:
# - the added cells (eco_*) and the four added flops, which are new clock
#   sinks and new registers;
# - three gates whose inputs are rewired (read data bits 0 and 1 for the
#   new ID, and the interrupt's OR) and cfg_rdata[5], whose D input moves
#   to the new read term;
# - the three flops ahead of which the new flops enter the scan chains,
#   since their scan inputs move;
# - the fill cells, because the rows are filled again around the new cells;
# - the nets whose pins changed, and the few neighbouring nets that the
#   router moved while it routed them.
[frozen]
start = "$build/r1/out/pnr/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  "eco_*",
  "u_egress_core.fence_error_hold*", "u_egress_core.evt_fence_error*", "u_regs.err_status_q[5]*", "u_regs.irq_enable_q[5]*",
  "_053365_", "_053373_", "_081223_", "u_regs.cfg_rdata[0]*", "u_regs.cfg_rdata[1]*", "u_regs.cfg_rdata[5]*", "u_regs.cfg_irq*",
  "u_egress_core.fence_complete*", "u_egress_core.sts_fifo_blocks[1]*", "u_regs.parity_inject_q*",
  "FILLER_*",
  "_001208_", "_001231_", "_008356_", "_008398_", "_011188_", "_011191_", "_019779_", "_020228_", "_020233_", "_020237_",
  "_020238_", "_020242_", "_020246_", "_020260_", "_020273_", "_020576_", "_020585_", "_020592_", "_020593_", "_020602_",
  "_048267_", "clknet_leaf_0_clock_tap_north_net", "clknet_leaf_1_clock_tap_centre_net", "clknet_leaf_3_clk_cfg",
  "net13764", "net1456", "net2337", "net6141", "net744", "net745", "net754"]
reason = "revision 2 adds ERR_STATUS.FENCE_ERROR, IRQ_ENABLE bit 5 and the new ID as an ECO on the frozen layout, and only the cells and nets listed above may differ from it"

# Targets of the ECO
# Four flops and fourteen gates, and nothing of the frozen layout removed,
# resized or moved.
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
