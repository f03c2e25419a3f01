# RELEASE 1.1: FORCED LUMINANCE IN THE ROUTED BLOCK
# The change starts from the routed base variant, after its own ECO stage and before the metal fill,
# and builds the variant eco up to its GDS. Finishing the variant fills it again. The base's final
# extraction comes along, because the change reads the start's slews from it. The stage runs on
# 4 threads whatever NUM_CORES says, so that its routing repeats exactly, and its finish takes the
# Metal5 fill of release 1.1 (config_eco.mk).
ECO_VARIANT := eco
ECO_START    = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/base
ECO_RESULTS  = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_THREADS := 4
ECO_FLOW     = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

.PHONY: flow-eco
flow-eco:
	test -s $(ECO_START)/5_route.odb && test -s $(ECO_START)/5_route.sdc && test -s $(ECO_START)/6_final.spef
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/5_route.odb $(ECO_RESULTS)/5_route_start.odb
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route_start.sdc
	cp $(ECO_START)/6_final.spef $(ECO_RESULTS)/5_route_start.spef
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_force.tcl RUN_LOG_NAME_STEM=5_4_eco_force
	test -s $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN)/config_eco.mk do-finish do-gds
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds
