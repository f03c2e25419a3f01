# BLOCK PORT LOADS AND DRIVERS FROM THE CHIP
# The flow reads the committed table, so only a new chip sign-off run calls for this target.
PORTS_CHIP_OUT    ?= $(SIGNOFF_OUT)/blr_chip
PORTS_NETLIST     ?= $(PORTS_CHIP_OUT)/layout/final.v
PORTS_SPEF        ?= $(PORTS_CHIP_OUT)/parasitics/slow_1p08V_125C.spef $(PORTS_CHIP_OUT)/parasitics/fast_1p32V_m40C.spef
PORTS_IO_LIBS     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
PORTS_CELL_LIBS   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
PORTS_TABLE       ?= constraints/blr_core_ports.tcl

# Without the block's timing views each input pin counts as 5 fF.
PORTS_BLOCK_LIBS  ?= $(wildcard $(abspath $(BUILD_DIR))/blr_core/views/blr_core_slow.lib \
                       $(abspath $(BUILD_DIR))/blr_core/views/blr_core_fast.lib)

PORTS_ARGS = --netlist $(PORTS_NETLIST) --io-lib $(PORTS_IO_LIBS) --stdcell-lib $(PORTS_CELL_LIBS) \
  $(if $(PORTS_BLOCK_LIBS),--block-lib $(PORTS_BLOCK_LIBS))

.PHONY: port-loads port-loads-bad
port-loads:
	python3 scripts/port_loads.py $(PORTS_ARGS) --spef $(PORTS_SPEF) --out $(PORTS_TABLE) --toml

# The same run on a slow SPEF without the net of lum_data[5] must fail.
port-loads-bad:
	mkdir -p $(VERIFY_DIR)/ports_bad
	awk '/^\*[0-9]+ / && $$2 ~ /^core_lum_data\\?\[5\\?\]$$/ { net = $$1 } \
	  /^\*D_NET/ { skip = ($$2 == net || $$2 ~ /^core_lum_data\\?\[5\\?\]$$/) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(firstword $(PORTS_SPEF)) > $(VERIFY_DIR)/ports_bad/slow_1p08V_125C.spef
	! python3 scripts/port_loads.py $(PORTS_ARGS) --spef $(VERIFY_DIR)/ports_bad/slow_1p08V_125C.spef \
	  $(word 2,$(PORTS_SPEF)) --out $(VERIFY_DIR)/ports_bad/blr_core_ports.tcl
