# SPARE CELLS
SPARE_ODB       ?= $(FLOW_RESULTS)/6_final.odb
SPARE_START_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
SPARE_PLAN      ?= flow/$(DESIGN)/spare_plan.txt
SPARE_WORK      ?= $(VERIFY_DIR)/spares
SPARE_LIST      ?= $(SPARE_WORK)/spare_list.tsv

SPARE_OPENROAD = openroad -threads 2 -no_init -no_splash -exit
SPARE_CHECK = SPARE_PLAN=$(abspath $(SPARE_PLAN)) SPARE_START_ODB=$(abspath $(SPARE_START_ODB)) \
  $(SPARE_OPENROAD) scripts/check_spares.tcl

.PHONY: check-spares spare-list

# The check first runs on a copy without the first flop of the last group, where it must fail
# and name that cell, then on the database itself.
check-spares:
	mkdir -p $(SPARE_WORK)
	SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_BAD_ODB=$(abspath $(SPARE_WORK))/spare_bad.odb \
	  $(SPARE_OPENROAD) scripts/spare_bad.tcl > $(SPARE_WORK)/spare_bad.log 2>&1 || { cat $(SPARE_WORK)/spare_bad.log; exit 1; }
	! SPARE_ODB=$(abspath $(SPARE_WORK))/spare_bad.odb $(SPARE_CHECK) > $(SPARE_WORK)/check_spares_bad.log 2>&1
	@name=$$(sed -n 's/^spare_bad: removed //p' $(SPARE_WORK)/spare_bad.log); test -n "$$name" && \
	  grep -E '^check_spares: [0-9]+ passed, [1-9][0-9]* failed$$' $(SPARE_WORK)/check_spares_bad.log && \
	  grep -E "^check_spares: FAIL .*$$name([^0-9]|$$)" $(SPARE_WORK)/check_spares_bad.log
	SPARE_ODB=$(abspath $(SPARE_ODB)) $(SPARE_CHECK) > $(SPARE_WORK)/check_spares.log 2>&1; \
	  status=$$?; cat $(SPARE_WORK)/check_spares.log; test $$status -eq 0
	@grep -E '^check_spares: [0-9]+ passed, 0 failed$$' $(SPARE_WORK)/check_spares.log

# The list is written even when the check fails, and the target then fails.
spare-list:
	mkdir -p $(dir $(SPARE_LIST))
	SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_LIST=$(abspath $(SPARE_LIST)) $(SPARE_CHECK)
	test -s $(SPARE_LIST)
