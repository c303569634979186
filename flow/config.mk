PWS_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PWS_ROOT := $(patsubst %/,%,$(dir $(PWS_FLOW)))

export DESIGN_NAME = pws
export DESIGN_NICKNAME = pws
export PLATFORM = asap7

# design
export VERILOG_FILES = $(sort $(wildcard $(PWS_ROOT)/rtl/*.sv))
export SDC_FILE = $(PWS_FLOW)/pws.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# The first Vt named gives the flops, clock buffers, taps and ties.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the clock report's clock pin slew only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Adders go to abc with the rest of the logic, not to the stock FAx1 and HAxp5
# map.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan
export PWS_UTILIZATION = 52
# cell area at RTL freeze (commit aab8645), every flop as its scan flop
export PWS_FREEZE_CELL_AREA = 6693.9
export PWS_ASPECT = 1.8
export PRE_FLOORPLAN_TCL = $(PWS_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(PWS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PWS_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PWS_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PWS_FLOW)/taps.tcl
export PDN_TCL = $(PWS_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PWS_FLOW)/post_global_place.tcl
export HOLD_SLACK_MARGIN = 10
# Extracted slew came out up to 13% above the global-route estimate on the
# pins near the 320 ps limit of run final-s9, so repair aims 20% below it.
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree
# Port budgets follow the built tree, so the SDC is read again after
# clock_tree_synthesis and timing is repaired from that hook instead.
export PRE_CTS_TCL = $(PWS_FLOW)/pre_cts.tcl
# The builder's own leaves of 30 flops over 50 um reached 74 ps of clock slew
# at the typical corner after global routing, where the limit is 60.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PWS_FLOW)/post_cts.tcl
export PWS_SDC = $(SDC_FILE)

# global route
# Repair at global route runs one corner a session in the route target of the
# Makefile (flow/grt_repair.tcl), because with both corners loaded the divided
# clock's latency mixes them.
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PWS_FLOW)/pre_final_report.tcl

# reports
# test_mode gates every clock ahead of the port delays' reference pins, and
# report_checks -from then never ends in the stock metrics.
export SKIP_REPORT_METRICS = 1
