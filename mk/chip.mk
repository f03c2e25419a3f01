# CHIP LEVEL: PAD RING, CORE RING, SEAL RING AND FILL AROUND BLR_CORE
CHIP_FLOW     := $(CURDIR)/flow/blr_chip
CHIP_BUILD    := $(abspath $(BUILD_DIR))/blr_chip
CHIP_SCRATCH  := $(abspath $(BUILD_DIR))/chip
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# BLOCK VIEWS
# The block's own LEF, Liberty and GDS are taken once they exist. Until then the chip
# uses an abstract written from the block's floorplan, which has the final outline
# and pins.
CORE_VARIANT   ?= base
CORE_RESULTS   := $(abspath $(BUILD_DIR))/blr_core/results/ihp-sg13g2/blr_core/$(CORE_VARIANT)
CORE_VIEWS     ?= $(abspath $(BUILD_DIR))/blr_core/views
CORE_FLOORPLAN ?= $(CORE_RESULTS)/2_floorplan.odb
CHIP_CORE_LEF  ?= $(firstword $(wildcard $(CORE_VIEWS)/blr_core.lef) $(CHIP_BUILD)/abstract/blr_core.lef)
CHIP_CORE_GDS  ?= $(firstword $(wildcard $(CORE_VIEWS)/blr_core.gds $(CORE_RESULTS)/6_final.gds))

CORE_LIB_SLOW ?= $(firstword $(wildcard $(CORE_VIEWS)/*slow*.lib))
CORE_LIB_FAST ?= $(firstword $(wildcard $(CORE_VIEWS)/*fast*.lib))
CHIP_LIBS_SLOW = $(if $(CORE_LIB_SLOW),$(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CORE_LIB_SLOW))
CHIP_LIBS_FAST = $(if $(CORE_LIB_FAST),$(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHIP_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CORE_LIB_FAST))

CHIP_ENV = PLATFORM_DIR=$(CHIP_PLATFORM) PROJECT_DIR=$(CURDIR) CHIP_BUILD=$(CHIP_BUILD) \
  CORE_LEF=$(CHIP_CORE_LEF) CORE_LIBS_SLOW="$(CHIP_LIBS_SLOW)" CORE_LIBS_FAST="$(CHIP_LIBS_FAST)"
CHIP_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT)

# Runs one tool step into a log, and shows the log's end if the step fails.
chip_step = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: chip-netlist chip-abstract chip-floorplan chip-route chip-ir chip-gds chip-drc chip-image check-tm2 sso

# NETLIST
chip-netlist: $(CHIP_BUILD)/blr_chip.v

$(CHIP_BUILD)/blr_chip.v: rtl/blr_chip.sv rtl/blr_core.sv $(CHIP_FLOW)/netlist.tcl
	mkdir -p $(CHIP_BUILD)
	$(call chip_step,env $(CHIP_ENV) yosys -q -c $(CHIP_FLOW)/netlist.tcl,$(CHIP_BUILD)/netlist.log)

# PRELIMINARY BLOCK ABSTRACT
chip-abstract: $(CHIP_BUILD)/abstract/blr_core.lef

$(CHIP_BUILD)/abstract/blr_core.lef: $(CORE_FLOORPLAN) $(CHIP_FLOW)/core_abstract.tcl
	mkdir -p $(CHIP_BUILD)/abstract
	cp $(CORE_FLOORPLAN) $(CHIP_BUILD)/abstract/blr_core_floorplan.odb
	$(call chip_step,env $(CHIP_ENV) openroad -threads 4 -exit $(CHIP_FLOW)/core_abstract.tcl,$(CHIP_BUILD)/abstract/abstract.log)

# FLOORPLAN: PADS, BLOCK AND SUPPLY GRID
chip-floorplan: $(CHIP_BUILD)/blr_chip_floorplan.odb

$(CHIP_BUILD)/blr_chip_floorplan.odb: $(CHIP_BUILD)/blr_chip.v $(CHIP_CORE_LEF) $(CHIP_FLOW)/floorplan.tcl
	$(call chip_step,env $(CHIP_ENV) openroad -threads 4 -exit $(CHIP_FLOW)/floorplan.tcl,$(CHIP_BUILD)/floorplan.log)

# ROUTING AND TIMING
# The step fails on any marker left by the detailed router. Timing needs the block's
# Liberty views and is skipped without them.
chip-route: $(CHIP_BUILD)/blr_chip_route.odb

$(CHIP_BUILD)/blr_chip_route.odb: $(CHIP_BUILD)/blr_chip_floorplan.odb $(CHIP_FLOW)/route.tcl
	mkdir -p $(CHIP_BUILD)/reports
	$(call chip_step,env $(CHIP_ENV) openroad -threads 4 -exit $(CHIP_FLOW)/route.tcl,$(CHIP_BUILD)/route.log)
	@grep 'Number of violations' $(CHIP_BUILD)/route.log | tail -n 1 | grep -q '= 0\.$$' \
	  || { echo "chip-route: the detailed router left violations"; exit 1; }

# STATIC DROP ESTIMATE
# The block's power (in W) is the sign-off figure of its workload, 20.9 mW.
CORE_POWER_W ?= 0.021

chip-ir: $(CHIP_BUILD)/blr_chip_route.odb
	$(call chip_step,env $(CHIP_ENV) CORE_POWER_W=$(CORE_POWER_W) openroad -threads 4 -exit $(CHIP_FLOW)/ir.tcl,$(CHIP_BUILD)/ir.log)
	@grep -E 'Net  |Worstcase IR drop|Percentage drop' $(CHIP_BUILD)/ir.log

# GDS: STREAM, SEAL RING, FILL
# LEF paths in the layer file are absolute, so the DEF may be streamed from anywhere.
# The SRAMs' bit-cell kit cells are empty in the kit's own GDS, so they may stay empty.
CHIP_GDS_IN = $(CHIP_PLATFORM)/gds/sg13g2_stdcell.gds $(CHIP_PLATFORM)/gds/sg13g2_io.gds \
  $(CHIP_PLATFORM)/gds/bondpad_70x70.gds $(CHIP_CORE_GDS)

chip-gds: $(CHIP_BUILD)/blr_chip.gds

$(CHIP_BUILD)/blr_chip.gds: $(CHIP_BUILD)/blr_chip_route.odb $(CHIP_FLOW)/fill.py $(CHIP_CORE_GDS)
	mkdir -p $(CHIP_BUILD)/gds
	$(CHIP_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CHIP_PLATFORM)/sg13g2.lyt \
	  --output $(CHIP_BUILD)/gds/klayout.lyt --reference-dir / --map-files $(CHIP_PLATFORM)/sg13g2.map \
	  --lef-files $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef $(CHIP_CORE_LEF)
	sed -i 's#<lef-files>#<lef-files>/#g' $(CHIP_BUILD)/gds/klayout.lyt
	$(call chip_step,env GDS_ALLOW_EMPTY='$(if $(CHIP_CORE_GDS),RM_IHPSG13_1P_BITKIT_.*,^blr_core$$)' klayout -zz \
	  -rd design_name=blr_chip -rd in_def=$(CHIP_BUILD)/blr_chip_route.def -rd in_files="$(CHIP_GDS_IN)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(CHIP_BUILD)/gds/klayout.lyt \
	  -rd out_file=$(CHIP_BUILD)/gds/blr_chip_merged.gds -r $(FLOW_HOME)/util/def2stream.py,$(CHIP_BUILD)/gds/merge.log)
	$(call chip_step,env $(CHIP_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(CHIP_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=2180 -rd height=2180 -rd input=$(CHIP_BUILD)/gds/blr_chip_merged.gds \
	  -rd output=$(CHIP_BUILD)/gds/blr_chip_sealed.gds,$(CHIP_BUILD)/gds/seal.log)
	$(call chip_step,env $(CHIP_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(CHIP_FLOW)/fill.py \
	  -rd output=$(CHIP_BUILD)/blr_chip.gds -rd core_outline="`cat $(CHIP_BUILD)/blr_core_outline.txt`" \
	  $(CHIP_BUILD)/gds/blr_chip_sealed.gds,$(CHIP_BUILD)/gds/fill.log)

# LAYOUT RULES
# The kit's deck with its density and extra rules, on a copy of the GDS, takes about
# 20 minutes on 4 threads. Bond pads against their I/O cells always give Pad.fR.
chip-drc: $(CHIP_BUILD)/blr_chip.gds
	rm -rf $(CHIP_SCRATCH)/drc && mkdir -p $(CHIP_SCRATCH)/drc
	cp $< $(CHIP_SCRATCH)/drc/blr_chip.gds
	-$(CHIP_PYTHON) $(CHIP_KLAYOUT)/tech/drc/run_drc.py --path=$(CHIP_SCRATCH)/drc/blr_chip.gds \
	  --topcell=blr_chip --mp=1 --density_thr=4 --run_dir=$(CHIP_SCRATCH)/drc/run > $(CHIP_SCRATCH)/drc/drc.log 2>&1
	@grep -E 'Violated rules|Completed|Total DRC' $(CHIP_SCRATCH)/drc/drc.log

# PICTURE
chip-image: $(CHIP_BUILD)/blr_chip_route.odb
	$(call chip_step,env IMAGE_ODB=$< IMAGE_RESOLUTION=2.18 IMAGE_PNG=$(CHIP_BUILD)/blr_chip_route.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(CHIP_FLOW)/image.tcl,$(CHIP_BUILD)/image.log)
	convert $(CHIP_BUILD)/blr_chip_route.png -colors 64 runs/blr_chip_final.png

# OWN CHECKS
# Each check first runs on a bad case and must fail there. The block may hold no TopMetal2 at all.
check-tm2: $(CHIP_BUILD)/blr_chip.gds
	mkdir -p $(CHIP_SCRATCH)
	$(CHIP_PYTHON) scripts/check_tm2_spacing.py --draw $(CHIP_SCRATCH)/tm2_cases.gds
	! $(CHIP_PYTHON) scripts/check_tm2_spacing.py $(CHIP_SCRATCH)/tm2_cases.gds
	$(CHIP_PYTHON) scripts/check_tm2_spacing.py $(CHIP_BUILD)/blr_chip.gds
	! $(CHIP_PYTHON) scripts/check_tm2_spacing.py --none $(CHIP_SCRATCH)/tm2_cases.gds
	$(if $(CHIP_CORE_GDS),$(CHIP_PYTHON) scripts/check_tm2_spacing.py --none $(CHIP_CORE_GDS),@echo "check-tm2: no block GDS"; exit 1)

# The switching estimate runs first on a ring with a single IOVDD pad, where it must fail.
sso:
	mkdir -p $(CHIP_SCRATCH)
	sed -E '/u_pad_iovdd_[1-6] /s/IOVDD$$/VDD/' flow/pad_ring.txt > $(CHIP_SCRATCH)/pad_ring_one_iovdd.txt
	! python3 scripts/sso_estimate.py --ring $(CHIP_SCRATCH)/pad_ring_one_iovdd.txt
	python3 scripts/sso_estimate.py --arrangement original
	python3 scripts/sso_estimate.py --ring flow/pad_ring.txt
