export DESIGN_NAME = tfs_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tfs_top_flow.sdc

# lanes
# the lanes are hardened, so their RTL gives ports only, and the fakeram views let the SRAM
# wrappers among the RTL files elaborate
export SYNTH_BLACKBOXES = tfs_lane
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
# the lanes' views come from TOP_LANE_VIEWS, those of the placed lane until the routed lane's exist
export TOP_LANE_VIEWS ?= $(PROJECT_DIR)/build/toplane
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_LANE_VIEWS)/tfs_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_LANE_VIEWS)/tfs_lane_fast.lib

# synthesis
# the stock adder map and ABC's early pass give slow arithmetic at this size, so both are off
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export DIE_AREA = 0 0 1300 400
export CORE_AREA = 1.08 1.08 1298.92 398.92
export ADDITIONAL_LEFS = $(TOP_LANE_VIEWS)/tfs_lane.lef
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/tfs_top/floorplan.tcl
export HALO_UM = 1.08
export MACRO_ROWS_HALO_X = $(HALO_UM)
# the grid keeps its via stacks out of the lanes' halo, so the rail on the halo's edge had none and
# its row's cells were fed along M1 and M2 alone (12.7% VSS drop at place 7); that row goes too
export MACRO_ROWS_HALO_Y = 1.35
export PDN_TCL = $(PROJECT_DIR)/flow/tfs_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/lib/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45

# scan_en and test_mode bound, in core periods, by stage
# The signed-off layout was synthesised, floorplanned and placed at a bound of one period (placement
# run 9), before the clock trunk existed, and the report after placement reads it at that bound. From
# the clock tree on, the bound is two periods, since the enable's trees cross the die to every lane.
# The stages' own goals, sub-makes included, pick the value.
TOP_SCAN_BOUND_PLACE = do-yosys% do-1_% do-2_% do-3_% do-floorplan do-place %/1_2_yosys.v report_place
export TOP_SCAN_BOUND_PERIODS ?= $(if $(filter $(TOP_SCAN_BOUND_PLACE),$(MAKECMDGOALS) $(RUN_LOG_NAME_STEM)),1,2)

# buffers that the placer's timing passes keep belong to no fence and would stand outside the
# fences of their nets, so the passes stay virtual and repair_design buffers after placement
export GPL_KEEP_OVERFLOW = 0

# routability inflation tripled the control's cells, whose fence then never came under the
# overflow target and the placer diverged (GPL-0305), and the top's own logic is sparse
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tfs_top/scan.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/tfs_top/repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/placed_check.tcl

# improve_placement moved 38 cells across fence edges, which the placement check then refused
# (DPL-0033), so legalisation alone places the cells
export ENABLE_DPO = 0

# clock tree
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/tfs_top/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tfs_top/clock.tcl
export FLOW_SDC = $(SDC_FILE)
export LANE_SLOW_LIB = $(TOP_LANE_VIEWS)/tfs_lane_slow.lib
export LANE_FAST_LIB = $(TOP_LANE_VIEWS)/tfs_lane_fast.lib
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# final report and layout
# sign-off judges the drop from the bumps, where the flow's own analysis would feed the grid over
# every M9 strap and stop at M8 and M9, which the platform gives no resistance (PSM-0021)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# the lanes' layout: that of the lane's repair round (make lane-eco)
export TOP_LANE_GDS ?= $(PROJECT_DIR)/build/tfs_lane/eco/6_final.gds
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
