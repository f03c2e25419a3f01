read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $::env(CHIP_BUILD)/blr_chip_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The block's current is an assumed total until its own power run exists. PSM
# feeds each net at the bond pads of its supply pads.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_inst_power -inst u_core -power $::env(CORE_POWER_W)

analyze_power_grid -net VDD -voltage_file $::env(CHIP_BUILD)/reports/ir_vdd.csv
analyze_power_grid -net VSS -voltage_file $::env(CHIP_BUILD)/reports/ir_vss.csv
