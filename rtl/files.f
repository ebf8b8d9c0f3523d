rtl/wcb_pkg.sv
rtl/wcb_sync.sv
rtl/wcb_reset_sync.sv
rtl/wcb_clock_gate.sv
rtl/wcb_ram_data.sv
rtl/wcb_ram_tag.sv
rtl/wcb_ram_fifo.sv
rtl/wcb_ingress.sv
rtl/wcb_snoop.sv
rtl/wcb_directory.sv
rtl/wcb_bank_sched.sv
rtl/wcb_bank_quadrant.sv
rtl/wcb_read_mux.sv
rtl/wcb_age_scan.sv
rtl/wcb_egress_core.sv
rtl/wcb_egress_media.sv
rtl/wcb_regs.sv
rtl/wcb.sv
