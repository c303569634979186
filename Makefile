FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/flow
CONFIG ?= flow/config.mk
# Detailed routing and repair give different databases at different thread
# counts, so every release run uses this count.
NUM_CORES ?= 8
ODB ?=

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, which has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(abspath $(WORK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

RESULTS = $(abspath $(WORK))/results/asap7/pws/base

.PHONY: synth floorplan place cts route final eco flow ci-place check-floorplan check-floorplan-bad \
	clock-report clock-report-bad

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place place_repair_timing

cts:
	$(ORFS) cts

# Global route, then repair at one corner a session, then detailed route.
route:
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair_fast CORNERS=fast PWS_GRT_PASS=fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair_slow CORNERS=slow PWS_GRT_PASS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair_margin CORNERS=fast PWS_GRT_PASS=margin
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_report_slow CORNERS=slow PWS_GRT_PASS=report
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) finish

# The ECO repairs setup and slew at the slow corner first, then hold at the
# slow and the fast corner, each in a session of one corner. Hold comes last
# because the setup pass of run rel-s9, which ran after the hold passes,
# met the slew margin by resizing HB4xp67 hold cells to BUFx2, and hold at FF
# then missed by 20 ps on two scan paths. Its
# result is the fill stage of its own variant, from which the stock final
# report and GDS follow. A pass without violations copies its input unchanged.
ECO_RESULTS = $(abspath $(WORK))/results/asap7/pws/eco
ECO = $(ORFS) run FLOW_VARIANT=eco
ECO_INPUT ?= $(RESULTS)/6_final.odb

# A pass edits in one session and writes its output at once when it changes
# nothing. Otherwise it writes an edited database, which is routed in rounds
# of one session each, since the router cannot route again within a session
# the wires that were taken off there.
# arguments: corner, repair, log name, input database, output name
define eco_pass
	rm -f $(ECO_RESULTS)/$(5) $(ECO_RESULTS)/$(basename $(5))_edited.odb
	$(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS=$(1) PWS_ECO_REPAIR=$(2) \
		RUN_LOG_NAME_STEM=$(3) PWS_ECO_ODB=$(4) PWS_ECO_OUTPUT=$(5)
	for round in 1 2 3 4; do \
		test -f $(ECO_RESULTS)/$(5) && break; \
		$(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_detail_route.tcl CORNERS=$(1) PWS_ECO_REPAIR=$(2) \
			RUN_LOG_NAME_STEM=$(3)_route_$$round PWS_ECO_OUTPUT=$(5) || exit 1; \
	done
	test -f $(ECO_RESULTS)/$(5) || { echo "pws: routing of the ECO pass $(3) left violations after four rounds"; exit 1; }
endef

eco:
	$(call eco_pass,slow,setup,7_1_eco_setup,$(ECO_INPUT),7_1_eco_setup.odb)
	$(call eco_pass,slow,hold,7_2_eco_hold_slow,$(ECO_RESULTS)/7_1_eco_setup.odb,7_2_eco_hold_slow.odb)
	$(call eco_pass,fast,hold,7_3_eco_hold_fast,$(ECO_RESULTS)/7_2_eco_hold_slow.odb,6_1_fill.odb)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

flow: synth
	$(ORFS) floorplan place cts
	$(MAKE) --no-print-directory route
	$(ORFS) finish
	$(MAKE) --no-print-directory eco

# synthesis to global placement, then the floorplan check
ci-place: synth
	$(ORFS) floorplan $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PWS_ODB=$(abspath $(ODB))

# The floorplan check must fail on a placed design with two south pins
# swapped, on one with a die stretched out of its outline and on settings
# that open M8 to signals.
check-floorplan-bad:
	mkdir -p $(WORK)/tests
	PWS_ODB=$(if $(ODB),$(abspath $(ODB)),$(RESULTS)/3_place.odb) \
	PWS_ODB_OUT=$(abspath $(WORK))/tests/shuffled.odb \
	$(OPENROAD) tests/cases/shuffle_pins.tcl
	! $(MAKE) --no-print-directory check-floorplan ODB=$(WORK)/tests/shuffled.odb \
		> $(WORK)/tests/shuffled.log 2>&1
	grep "FAIL: south pin" $(WORK)/tests/shuffled.log
	PWS_ODB=$(if $(ODB),$(abspath $(ODB)),$(RESULTS)/3_place.odb) \
	PWS_ODB_OUT=$(abspath $(WORK))/tests/wide_die.odb \
	$(OPENROAD) tests/cases/wide_die.tcl
	! $(MAKE) --no-print-directory check-floorplan ODB=$(WORK)/tests/wide_die.odb \
		> $(WORK)/tests/wide_die.log 2>&1
	grep "FAIL: die aspect" $(WORK)/tests/wide_die.log
	! $(MAKE) --no-print-directory check-floorplan CONFIG=tests/cases/wrong_layer.mk ODB=$(ODB) \
		> $(WORK)/tests/wrong_layer.log 2>&1
	grep "FAIL: MAX_ROUTING_LAYER" $(WORK)/tests/wrong_layer.log

# clock tree figures at one corner, from placement estimates, global routes
# (CLOCK_GRT=1) or a SPEF
CLOCK_CORNER ?= slow
CLOCK_SPEF ?=
CLOCK_GRT ?= 0
clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_CORNER) \
		CORNERS=$(CLOCK_CORNER) CLOCK_ODB=$(abspath $(ODB)) CLOCK_SDC=$(CURDIR)/flow/modes/func.sdc \
		CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) CLOCK_GRT=$(CLOCK_GRT)

clock-report-bad:
	mkdir -p $(WORK)/tests
	! $(MAKE) --no-print-directory clock-report ODB=$(WORK)/tests/missing.odb > $(WORK)/tests/clock_missing.log 2>&1
	grep "^CLOCK FAIL: .*missing.odb not found" $(WORK)/tests/clock_missing.log

# project checks, models and sign-off
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/picture.mk

SIGNOFF_OUT ?= build/signoff
PLACED_GP = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci model signoff final-checks

# the README's test command
ci:
	signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-floorplan-bad ODB=$(PLACED_GP)
	signoff run signoff/pws.toml --early $(PLACED_GP) --out $(SIGNOFF_OUT)/early
	$(MAKE) --no-print-directory check-latency check-latency-bad check-gating-bad check-xstate check-xstate-bad
	$(MAKE) --no-print-directory bench-slots
	$(MAKE) --no-print-directory clock-report-bad picture-bad
	$(MAKE) --no-print-directory check-vt check-vt-bad VT_ODB=$(PLACED_GP)

model:
	MODEL_BUILD=$(abspath build/model) model/run_models.sh

# every stage from a clean checkout, then the own checks on the final
# database, the views and the whole sign-off
FINAL = $(abspath $(WORK))/results/asap7/pws/eco

signoff:
	$(MAKE) --no-print-directory flow NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory final-checks
	signoff run signoff/pws.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/pws

final-checks:
	$(MAKE) --no-print-directory checks CHECK_RESULTS=$(FINAL) VT_ODB=$(FINAL)/6_final.odb \
		SCAN_ODB= SCAN_NETLIST=$(FINAL)/6_final.v SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
		BUS_ODB=$(FINAL)/6_final.odb BUS_SPEF=$(FINAL)/6_final.spef
	$(MAKE) --no-print-directory clock-report ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef CLOCK_CORNER=slow
	$(MAKE) --no-print-directory clock-report ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef CLOCK_CORNER=fast
	$(MAKE) --no-print-directory clock-report ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef CLOCK_CORNER=typ
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(FINAL)
	$(MAKE) --no-print-directory check-pins
