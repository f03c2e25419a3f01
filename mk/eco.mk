# RELEASE 1.1: FORCED LUMINANCE AS A FUNCTIONAL ECO ON THE RELEASE 1.0 BLOCK
# rtl/, tb/ and tests/ stay at release 1.0. The patches in eco/ are applied to a copy under
# build/eco/source, whose design files name the copy. Only files whose content changed are
# written, so that a stage reading them is redone only after a real change.
ECO_SOURCE      := build/eco/source
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb tests designs

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE).new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|tests)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE).new/designs/*.json
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as release 1.0, on the copy. Its netlist is what the ECO netlist is proved equal to.
ECO_RTL = $$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | grep -v /blr_chip.sv | tr '\n' ' ')

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory flow-synth FLOW_VARIANT=eco_synth FLOW_ARGS="VERILOG_FILES=\"$(ECO_RTL)\""

# RELEASE 1.1 BUILD
# The block after the ECO is the flow variant eco, with views of its own, and the chip around
# it has a build folder of its own. ECO_RELEASE_ARGS point the chip, check and hand-off targets
# at them.
ECO_RESULTS    := $(abspath $(BUILD_DIR))/blr_core/results/$(PLATFORM)/blr_core/eco
ECO_VIEWS      := $(abspath $(BUILD_DIR))/blr_core/views_eco
ECO_CHIP_BUILD := $(abspath $(BUILD_DIR))/blr_chip_eco
ECO_RELEASE_ARGS = CORE_VARIANT=eco CORE_VIEWS=$(ECO_VIEWS) CHIP_BUILD=$(ECO_CHIP_BUILD) \
  CHIP_SCRATCH=$(abspath $(BUILD_DIR))/chip_eco VERIFY_DIR=build/verify_eco

.PHONY: release-eco eco-views eco-chip signoff-eco-core signoff-eco-chip signoff-scripts-eco
eco-views:
	$(MAKE) --no-print-directory flow-abstract FLOW_VARIANT=eco VIEW_DIR=$(ECO_VIEWS)

eco-chip:
	$(MAKE) --no-print-directory chip-gds $(ECO_RELEASE_ARGS)

release-eco: release-core
	$(MAKE) --no-print-directory -j 1 eco-synth
	$(MAKE) --no-print-directory -j 1 flow-eco
	$(MAKE) --no-print-directory -j 1 eco-views

signoff-eco-core: release-eco
	signoff run signoff/blr_core_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || echo blr_core_eco >> $(SIGNOFF_FAILED)

# The chip's frozen start is the release 1.0 chip, so it is built first.
signoff-eco-chip: release-chip release-eco signoff-eco-core
	$(MAKE) --no-print-directory -j 1 eco-chip
	signoff run signoff/blr_chip_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || echo blr_chip_eco >> $(SIGNOFF_FAILED)

# PROJECT CHECKS OF RELEASE 1.1
# Utilization is a target of the floorplan at RTL freeze, so it is read on the placed release 1.0
# block, which the ECO does not place again.
signoff-scripts-eco: signoff-eco-chip
	$(MAKE) --no-print-directory -j 1 -k check-scan check-xreset check-insertion check-insertion-chip \
	  check-utilization check-tm2 sso flat-timing check-board-timing check-chip-routing $(ECO_RELEASE_ARGS) \
	  SCAN_ODB=$(ECO_RESULTS)/6_final.odb INSERTION_ODB=$(ECO_RESULTS)/6_final.odb \
	  INSERTION_SPEF=$(ECO_RESULTS)/6_final.spef \
	  XRESET_NETLIST=$(abspath $(BUILD_DIR))/blr_core/results/$(PLATFORM)/blr_core/eco_synth/1_2_yosys.v \
	  FLAT_CHIP_OUT=$(SIGNOFF_OUT)/blr_chip_eco FLAT_CORE_OUT=$(SIGNOFF_OUT)/blr_core_eco \
	  || echo release_1_1_checks >> $(SIGNOFF_FAILED)

# FUNCTION CHECKS OF THE PATCHED COPY, IN CI
.PHONY: function-eco
function-eco: eco-source
	signoff run signoff/blr_core_eco.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/function_blr_core_eco

# CHIP ROUTING OF RELEASE 1.1
# The chip's routed database and DEF must equal those of release 1.0 byte for byte, since
# only the inside of the block changed. The check first runs on a copy of the DEF with one
# instance moved, where it must fail.
RELEASE_CHIP_BUILD := $(abspath $(BUILD_DIR))/blr_chip

.PHONY: check-chip-routing
check-chip-routing:
	mkdir -p $(abspath $(BUILD_DIR))/chip_eco
	sed -E '0,/ FIXED \( [0-9]+ /s// FIXED ( 1 /' $(RELEASE_CHIP_BUILD)/blr_chip_route.def \
	  > $(abspath $(BUILD_DIR))/chip_eco/moved.def
	! cmp $(abspath $(BUILD_DIR))/chip_eco/moved.def $(ECO_CHIP_BUILD)/blr_chip_route.def
	cmp $(RELEASE_CHIP_BUILD)/blr_chip_route.def $(ECO_CHIP_BUILD)/blr_chip_route.def
	cmp $(RELEASE_CHIP_BUILD)/blr_chip_route.odb $(ECO_CHIP_BUILD)/blr_chip_route.odb
	@echo "chip_routing: 2 passed, 0 failed"
