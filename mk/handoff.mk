# HAND-OFF VIEWS OF BOTH LEVELS
HANDOFF_DIR     ?= $(abspath $(BUILD_DIR))/handoff
HANDOFF_WORK    ?= $(abspath $(BUILD_DIR))/handoff_work
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON  ?= $(CHIP_PYTHON)
HANDOFF_CORE_ODB  ?= $(CORE_RESULTS)/6_final.odb
HANDOFF_CORE_GDS  ?= $(CORE_RESULTS)/6_final.gds
HANDOFF_CHIP_ODB  ?= $(CHIP_BUILD)/blr_chip_route.odb
HANDOFF_CHIP_GDS  ?= $(CHIP_BUILD)/blr_chip.gds
HANDOFF_CORE_LIBS  = $(foreach corner,slow typ fast,$(CORE_VIEWS)/blr_core_$(corner).lib)

# The kit's extraction rules hold one nominal model. Each corner scales its coupling and ground capacitance
# by the factor after the name, as the sign-off extraction does, and keeps the nominal resistance. The
# nominal corner comes first, so that its SPEF holds the extracted values without rounding.
HANDOFF_RC_CORNERS := typ_1p20V_25C:1.00 slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88

HANDOFF_ARGS = --corners $(HANDOFF_RC_CORNERS) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)
HANDOFF_VIEWS_ENV = RCX_RULES=$(CHIP_PLATFORM)/rcx_patterns.rules HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)"

.PHONY: handoff handoff-views handoff-readback

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-readback

# VIEWS
# The block's LEF and Liberty are those of make flow-abstract.
handoff-views:
	@for view in $(HANDOFF_CORE_ODB) $(HANDOFF_CORE_GDS) $(CORE_VIEWS)/blr_core.lef $(HANDOFF_CORE_LIBS) \
	  $(HANDOFF_CHIP_ODB) $(HANDOFF_CHIP_GDS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/blr_core $(HANDOFF_DIR)/blr_chip $(HANDOFF_WORK)
	cp $(HANDOFF_CORE_GDS) $(HANDOFF_DIR)/blr_core/blr_core.gds
	cp $(CORE_VIEWS)/blr_core.lef $(HANDOFF_CORE_LIBS) $(HANDOFF_DIR)/blr_core
	cp $(HANDOFF_CHIP_GDS) $(HANDOFF_DIR)/blr_chip/blr_chip.gds
	$(MAKE) --no-print-directory spare-list SPARE_ODB=$(HANDOFF_CORE_ODB) SPARE_LIST=$(HANDOFF_DIR)/blr_core/blr_core_spares.tsv
	$(call chip_step,env $(HANDOFF_VIEWS_ENV) HANDOFF_ODB=$(HANDOFF_CORE_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/blr_core \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_views.tcl,$(HANDOFF_WORK)/views_blr_core.log)
	$(call chip_step,env $(HANDOFF_VIEWS_ENV) HANDOFF_ODB=$(HANDOFF_CHIP_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/blr_chip \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_views.tcl,$(HANDOFF_WORK)/views_blr_chip.log)
	$(HANDOFF_PYTHON) scripts/handoff.py sdc $(HANDOFF_DIR) $(HANDOFF_ARGS)
	$(HANDOFF_PYTHON) scripts/handoff.py manifest $(HANDOFF_DIR) $(HANDOFF_ARGS)

# READBACK
# The check first runs on a copy with a LEF cut in half and a chip SPEF with a net that the netlist lacks,
# and must fail there on the manifest, the LEF and that SPEF.
handoff-readback:
	rm -rf $(HANDOFF_WORK)/bad
	$(HANDOFF_PYTHON) scripts/handoff.py bad $(HANDOFF_DIR) --bad $(HANDOFF_WORK)/bad $(HANDOFF_ARGS)
	! $(HANDOFF_PYTHON) scripts/handoff.py check $(HANDOFF_WORK)/bad --only manifest blr_core.lef blr_chip_typ_func \
	  $(HANDOFF_ARGS) > $(HANDOFF_WORK)/bad.log 2>&1
	grep -q '^handoff: FAIL manifest .*blr_core/blr_core.lef differs' $(HANDOFF_WORK)/bad.log
	grep -q '^handoff: FAIL blr_core.lef Unexpected end of file' $(HANDOFF_WORK)/bad.log
	grep -q '^handoff: FAIL blr_chip_typ_func .*Warning 1650: .*_handoff_bad not found' $(HANDOFF_WORK)/bad.log
	grep '^handoff: FAIL' $(HANDOFF_WORK)/bad.log
	$(HANDOFF_PYTHON) scripts/handoff.py check $(HANDOFF_DIR) $(HANDOFF_ARGS)
