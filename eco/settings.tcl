# SPARES
# Each function of the patch takes the free group of the north band that is
# nearest to the logic it changes.
set spare_region north_band
set spare_fix eco2
set used_list $::env(FLOW_DIR)/tic_top/spares_used.csv

# Registers, by their RTL names, that anchor each function.
set register_anchor {u_regs.ctl_bypass u_regs.ctl_cap_raw}
set read_register {u_regs.core_rdata[2]}
set id_registers {u_regs.core_rdata[0] u_regs.core_rdata[1]}

# SCAN ENABLE
set scan_enable_port scan_en

# ROUTE
# The changed nets only. Neighbours may move, the base layers may not.
set fill_masters {DECAPx* FILLER*}
