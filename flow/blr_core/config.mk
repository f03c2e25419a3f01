export PLATFORM      = ihp-sg13g2
export DESIGN_NAME   = blr_core
export BLOCK_DIR    := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
export PROJECT_DIR  := $(abspath $(BLOCK_DIR)/../..)

# DESIGN
export VERILOG_FILES      = $(filter-out %/blr_chip.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export FUNC_SDC_FILE      = $(PROJECT_DIR)/constraints/blr_core_func.sdc
export SHIFT_SDC_FILE     = $(PROJECT_DIR)/constraints/blr_core_shift.sdc
export TIMING_SDC_FILE    = $(BLOCK_DIR)/flow.sdc
export SDC_FILE           = $(TIMING_SDC_FILE)

# SRAM MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Setup is closed at slow and hold at fast, so both are loaded in every stage.
# The typical corner serves only the timing views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Fixed thread count, so that a rerun repeats a run exactly.
export NUM_CORES = 8

# SYNTHESIS
# The default ABC script maps IHP logic slower than the area script does.
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export REMOVE_ABC_BUFFERS      = 1

# The platform looks for the period in SDC_FILE, which only sources the constraints.
export ABC_CLOCK_PERIOD_IN_PS  = 10000

# FLOORPLAN
# 374 rows of 3.78 um by 2942 sites of 0.48 um. Rows start on a multiple of the row
# height from the die origin, and the core edges lie on the track grids.
export DIE_AREA             = 0 0 1432.32 1436.40
export CORE_AREA            = 10.08 11.34 1422.24 1425.06
export MAKE_TRACKS          = $(BLOCK_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(BLOCK_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL   = $(BLOCK_DIR)/scan_replace.tcl
export IO_CONSTRAINTS       = $(BLOCK_DIR)/io_pins.tcl
export MACRO_PLACEMENT_TCL  = $(BLOCK_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/macro_halos.tcl
export POST_TAPCELL_TCL     = $(BLOCK_DIR)/spare_cells.tcl
export PDN_TCL              = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/gpl_post.tcl
export POST_RESIZE_TCL       = $(BLOCK_DIR)/post_resize.tcl
export SCAN_CHAINS           = 8

# CLOCK TREE
# Liberty limits every net to a fanout of 8, the clock nets too. The builder's
# latency balancing is off (-no_insertion_delay), because it strung 2.4 ns of
# delay buffers in front of the zone clock mux and held the SRAMs late. Its
# obstruction avoidance is off as well, because it lined the branch buffers up
# along the field buffer's halo and added 0.5 ns to the slowest registers.
# The builder's default takes the largest buffer for every leaf and branch,
# which drew half the block's power. The list holds drive strengths 2 to 8, so
# that branches take sg13g2_buf_8 and each leaf the smallest buffer whose
# capacitance limit covers its cluster. Branches of sg13g2_buf_4 saved another
# 0.3 mW but put the latest register at 2.86 ns, over the 2.8 ns budget. A leaf
# cluster may span 100 um, so that it fills up to the fanout limit, and no
# dummy loads are added, since the builder does not balance latency here.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 200
export CTS_BUFFERS       = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -no_obstruction_aware \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 100 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUFFERS)} -root_buf sg13g2_buf_4 \
  -sink_buffer_max_cap_derate 1.0 -dont_use_dummy_load
export PRE_CTS_TCL       = $(BLOCK_DIR)/cts_pre.tcl
export POST_CTS_TCL      = $(BLOCK_DIR)/cts_post.tcl

# Timing is repaired in POST_CTS_TCL, once the SDC is read again with the tree.
# The hold margin is what extraction may take back from the flow's estimates.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/grt_pre.tcl
# The flow's own antenna repair has no margin, so POST_GLOBAL_ROUTE_TCL repairs instead.
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_post.tcl
export SKIP_ANTENNA_REPAIR   = 1
export PRE_DETAIL_ROUTE_TCL  = $(BLOCK_DIR)/drt_pre.tcl
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2

# FINISHING
# Metal fill inside the block, so that the chip's 800 um windows over it reach
# the kit's 25% coverage on Metal2 to Metal5 (MnFil.h). The platform's rules
# place only 5 x 2 um shapes, which the routed block has little room for, so
# the project's rules add smaller ones. Metal5 fill keeps 0.8 um from other
# fill rather than 0.5 um, so that the chip stays two points under the kit's
# 60% global Metal5 maximum (Mn.k). At 0.7 um the first build with spare
# cells, which routes less on Metal5, gave the chip 58.39%. The platform sets
# FILL_CONFIG itself.
export USE_FILL = 1
override export FILL_CONFIG = $(BLOCK_DIR)/fill.json
