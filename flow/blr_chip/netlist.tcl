yosys -import

# Pads come from the kit's I/O Liberty and the core from its port list only,
# so both stay black boxes.
read_liberty -lib $::env(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_verilog -sv -lib $::env(PROJECT_DIR)/rtl/blr_core.sv

read_verilog -sv $::env(PROJECT_DIR)/rtl/blr_chip.sv
hierarchy -check -top blr_chip

# Supply pads have no ports and survive only through their keep attribute.
opt_clean -purge
tee -o $::env(CHIP_BUILD)/netlist_stat.txt stat
write_verilog -noattr -noexpr $::env(CHIP_BUILD)/blr_chip.v
