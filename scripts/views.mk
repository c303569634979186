FLOW_HOME ?= /opt/orfs/flow
CONFIG ?= flow/config.mk
NUM_CORES ?= 4

VIEWS_RESULTS ?= build/flow/results/asap7/pws/base
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)/work

PINS_LEF ?= $(VIEWS_DIR)/pws.lef
PINS_INTERFACE ?= doc/interface.rst
PINS_WORK ?= $(VIEWS_WORK)/pins

views_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(abspath $(VIEWS_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	run RUN_SCRIPT=$(CURDIR)/scripts/$(1) RUN_LOG_NAME_STEM=$(2)

VIEWS_MODEL_SDC = $(abspath $(VIEWS_DIR))/pws_model.sdc

.PHONY: views check-pins check-pins-bad

# views for integration
# ASAP7 has one extraction rule set, so the final SPEF serves both corners.
views:
	rm -f $(VIEWS_DIR)/pws.* $(VIEWS_DIR)/pws_*
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/pws.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/pws_slow.spef
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/pws_fast.spef
	$(call views_orfs,views_layout.tcl,views_layout) CORNERS=slow
	$(call views_orfs,views_sdc.tcl,views_func) CORNERS=slow VIEWS_MODE=func \
		VIEWS_SDC=$(abspath flow/modes/func.sdc) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)
	$(call views_orfs,views_sdc.tcl,views_shift) CORNERS=slow VIEWS_MODE=shift \
		VIEWS_SDC=$(abspath flow/modes/shift.sdc)
	$(call views_orfs,views_model.tcl,views_slow) CORNERS=slow VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)
	$(call views_orfs,views_model.tcl,views_fast) CORNERS=fast VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)

# LEF pins against the interface's port tables
check-pins:
	python3 scripts/check_pins.py $(PINS_LEF) $(PINS_INTERFACE)

# The pin check must fail on the LEF with bits 0 and 1 of stamp_tile swapped,
# and on a LEF that is not there.
check-pins-bad:
	mkdir -p $(PINS_WORK)
	python3 tests/cases/swap_lef_pins.py $(PINS_LEF) $(PINS_WORK)/swapped.lef 'stamp_tile[0]' 'stamp_tile[1]'
	! python3 scripts/check_pins.py $(PINS_WORK)/swapped.lef $(PINS_INTERFACE) > $(PINS_WORK)/swapped.log 2>&1
	grep "^PINS: south pin .* is stamp_tile\[1\], expected stamp_tile\[0\]" $(PINS_WORK)/swapped.log
	grep "^PINS FAIL: " $(PINS_WORK)/swapped.log
	rm -f $(PINS_WORK)/missing.lef
	! python3 scripts/check_pins.py $(PINS_WORK)/missing.lef $(PINS_INTERFACE) > $(PINS_WORK)/missing.log 2>&1
	grep "^PINS FAIL: .*missing.lef can't be read" $(PINS_WORK)/missing.log
