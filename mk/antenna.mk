# ANTENNAS ON THE GDS
# Sign-off's antenna check is check_antennas on the LEF views, which see no metal or gate inside an SRAM
# and no gate inside a pad. This check runs a stricter copy of the kit's antenna deck, written into the
# build folder at run time, on the block's and the chip's GDS; every marker fails it. The copy first runs
# on three small layouts, and must fail the two whose diode is missing or joined only above Metal3.
ANTENNA_WORK     ?= $(abspath $(VERIFY_DIR))/antenna
ANTENNA_DECK      = $(ANTENNA_WORK)/strict_antenna.drc
ANTENNA_THREADS  ?= 8
ANTENNA_CORE_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_CHIP_GDS ?= $(CHIP_BUILD)/blr_chip.gds
ANTENNA_SCRIPT    = cd scripts && python3 antenna_gds.py

.PHONY: check-antenna-gds antenna-self-test antenna-core antenna-chip
check-antenna-gds: antenna-self-test
	$(MAKE) --no-print-directory -k antenna-core antenna-chip

antenna-self-test:
	mkdir -p $(ANTENNA_WORK)
	$(ANTENNA_SCRIPT) deck $(ANTENNA_DECK)
	$(ANTENNA_SCRIPT) self-test --deck $(ANTENNA_DECK) --work $(ANTENNA_WORK)/self_test

antenna-core:
	$(ANTENNA_SCRIPT) check --deck $(ANTENNA_DECK) --gds $(abspath $(ANTENNA_CORE_GDS)) --top blr_core \
	  --report $(ANTENNA_WORK)/blr_core.lyrdb --threads $(ANTENNA_THREADS)

antenna-chip:
	$(ANTENNA_SCRIPT) check --deck $(ANTENNA_DECK) --gds $(abspath $(ANTENNA_CHIP_GDS)) --top blr_chip \
	  --report $(ANTENNA_WORK)/blr_chip.lyrdb --threads $(ANTENNA_THREADS)
