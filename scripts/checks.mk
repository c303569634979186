FLOW_HOME ?= /opt/orfs/flow
CONFIG ?= flow/config.mk

CHECK_WORK ?= build/checks
CHECK_RESULTS ?= build/flow/results/asap7/pws/base
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

XSTATE_WORK ?= $(CHECK_WORK)/xstate

VT_ODB ?= $(CHECK_RESULTS)/3_place.odb
VT_LIMIT ?= 28

LATENCY_WORK ?= $(CHECK_WORK)/latency
LATENCY_NETLIST ?= $(CHECK_RESULTS)/6_final.v

SCAN_ODB ?= $(CHECK_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
SCAN_WORK ?= $(CHECK_WORK)/scan
SCAN_NETLIST ?= $(SCAN_WORK)/pws.v

BUS_ODB ?= $(CHECK_RESULTS)/6_final.odb
BUS_SPEF ?= $(CHECK_RESULTS)/6_final.spef
BUS_SDC ?= flow/modes/func.sdc
BUS_RUN ?= $(CHECK_RESULTS)
BUS_COMMIT ?= $(shell git rev-parse --short HEAD)
BUS_WORK ?= $(CHECK_WORK)/bus
BUS_DOC ?= doc/bus_plan.rst
BUS_PLACED_ODB ?= $(CHECK_RESULTS)/3_place.odb

.PHONY: checks check-xstate check-xstate-bad check-vt check-vt-bad check-latency check-latency-bad \
	check-latency-netlist check-latency-netlist-bad check-scan check-scan-bad bus-plan bus-plan-bad check-gating-bad \
	bench-slots

checks: check-xstate check-vt check-latency check-latency-netlist check-scan bus-plan bench-slots

# four-state reset
check-xstate:
	XSTATE_WORK=$(XSTATE_WORK) FLOW_HOME=$(FLOW_HOME) scripts/check_xstate.sh

check-xstate-bad:
	mkdir -p $(XSTATE_WORK)-bad
	! XSTATE_BROKEN=1 XSTATE_WORK=$(XSTATE_WORK)-bad FLOW_HOME=$(FLOW_HOME) scripts/check_xstate.sh \
		> $(XSTATE_WORK)-bad/check.log 2>&1
	grep "XSTATE: fence_valid unknown" $(XSTATE_WORK)-bad/check.log | head -1
	grep "^XSTATE FAIL: .* unknown outputs" $(XSTATE_WORK)-bad/check.log

# SLVT share
check-vt:
	VT_ODB=$(abspath $(VT_ODB)) VT_LIMIT=$(VT_LIMIT) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-vt-bad:
	mkdir -p $(CHECK_WORK)/vt-bad
	! VT_ODB=$(abspath $(VT_ODB)) VT_LIMIT=0 $(CHECK_OPENROAD) scripts/check_vt.tcl \
		> $(CHECK_WORK)/vt-bad/limit.log 2>&1
	grep "^VT FAIL: .* limit 0%" $(CHECK_WORK)/vt-bad/limit.log
	! VT_ODB=$(abspath $(CHECK_WORK))/vt-bad/missing.odb VT_LIMIT=$(VT_LIMIT) $(CHECK_OPENROAD) scripts/check_vt.tcl \
		> $(CHECK_WORK)/vt-bad/missing.log 2>&1
	grep "^VT FAIL: database .* not found" $(CHECK_WORK)/vt-bad/missing.log

# the directed runs of the timeout, control reset and disable cases at SLOTS = 24
bench-slots:
	SLOTS=24 BENCH_SLOTS_WORK=$(CHECK_WORK)/bench_slots_24 FLOW_HOME=$(FLOW_HOME) \
		scripts/bench_slots.sh '+test=timeout' '+test=ctl_reset' '+test=random +seed=1'

# latencies
check-latency:
	LATENCY_WORK=$(LATENCY_WORK) FLOW_HOME=$(FLOW_HOME) scripts/check_latency.sh

check-latency-bad:
	mkdir -p $(LATENCY_WORK)-bad
	! LATENCY_LOG=tests/cases/checks/latency_over.log scripts/check_latency.sh > $(LATENCY_WORK)-bad/over.log 2>&1
	grep "completion to fence .* over" $(LATENCY_WORK)-bad/over.log
	! LATENCY_LOG=tests/cases/checks/latency_missing.log scripts/check_latency.sh > $(LATENCY_WORK)-bad/missing.log 2>&1
	grep "credit to first beat .* missing" $(LATENCY_WORK)-bad/missing.log
	! LATENCY_LOG=tests/cases/checks/latency_queue_over.log scripts/check_latency.sh > $(LATENCY_WORK)-bad/queue_over.log 2>&1
	grep "stamp to ready queue .* over" $(LATENCY_WORK)-bad/queue_over.log
	! LATENCY_LOG=tests/cases/checks/latency_grant_missing.log scripts/check_latency.sh > $(LATENCY_WORK)-bad/grant_missing.log 2>&1
	grep "grant to first beat .* missing" $(LATENCY_WORK)-bad/grant_missing.log
	! LATENCY_LOG=tests/cases/checks/latency_bench_fail.log scripts/check_latency.sh > $(LATENCY_WORK)-bad/bench_fail.log 2>&1
	grep "^LATENCY FAIL: the bench did not pass" $(LATENCY_WORK)-bad/bench_fail.log

# the pin latencies on a gate netlist
check-latency-netlist:
	LATENCY_NETLIST=$(LATENCY_NETLIST) LATENCY_WORK=$(LATENCY_WORK)-netlist FLOW_HOME=$(FLOW_HOME) \
		scripts/check_latency.sh

# The netlist mode must fail on a saved log with a figure over its limit, on a
# missing netlist, on a netlist cut short and on a netlist whose dispatch
# valid register always loads 1.
check-latency-netlist-bad:
	mkdir -p $(LATENCY_WORK)-netlist-bad
	! LATENCY_NETLIST=$(LATENCY_NETLIST) LATENCY_LOG=tests/cases/checks/latency_netlist_over.log \
		scripts/check_latency.sh > $(LATENCY_WORK)-netlist-bad/over.log 2>&1
	grep "credit to first beat .* over" $(LATENCY_WORK)-netlist-bad/over.log
	! LATENCY_NETLIST=$(LATENCY_WORK)-netlist-bad/missing.v LATENCY_WORK=$(LATENCY_WORK)-netlist-bad/missing \
		scripts/check_latency.sh > $(LATENCY_WORK)-netlist-bad/missing.log 2>&1
	grep "^LATENCY FAIL: netlist .* not found" $(LATENCY_WORK)-netlist-bad/missing.log
	head -n 1000 $(LATENCY_NETLIST) > $(LATENCY_WORK)-netlist-bad/cut.v
	! LATENCY_NETLIST=$(LATENCY_WORK)-netlist-bad/cut.v LATENCY_WORK=$(LATENCY_WORK)-netlist-bad/cut FLOW_HOME=$(FLOW_HOME) \
		scripts/check_latency.sh > $(LATENCY_WORK)-netlist-bad/cut.log 2>&1
	grep "^LATENCY FAIL: verilator could not build the bench" $(LATENCY_WORK)-netlist-bad/cut.log
	sed -f tests/cases/checks/latency_disp_valid_stuck.sed $(LATENCY_NETLIST) > $(LATENCY_WORK)-netlist-bad/stuck.v
	! cmp -s $(LATENCY_NETLIST) $(LATENCY_WORK)-netlist-bad/stuck.v
	! LATENCY_NETLIST=$(LATENCY_WORK)-netlist-bad/stuck.v LATENCY_WORK=$(LATENCY_WORK)-netlist-bad/stuck FLOW_HOME=$(FLOW_HOME) \
		scripts/check_latency.sh > $(LATENCY_WORK)-netlist-bad/stuck.log 2>&1
	grep -m1 "^BENCH FAIL .* without a credit" $(LATENCY_WORK)-netlist-bad/stuck/latency.log
	grep "^LATENCY FAIL: the bench did not pass" $(LATENCY_WORK)-netlist-bad/stuck.log

# The clock gating check in the latency run must fail on a slot table whose
# count clock gate of core 0 is always open.
check-gating-bad:
	mkdir -p $(LATENCY_WORK)-gating
	sed 's/\.enable      (rst | decide_valid | (decrement_valid \& (decrement_core == 2.(c)))),/.enable      (1),/' \
		rtl/pws_resident.sv > $(LATENCY_WORK)-gating/pws_resident.sv
	! cmp -s rtl/pws_resident.sv $(LATENCY_WORK)-gating/pws_resident.sv
	! LATENCY_RESIDENT=$(LATENCY_WORK)-gating/pws_resident.sv LATENCY_WORK=$(LATENCY_WORK)-gating FLOW_HOME=$(FLOW_HOME) \
		scripts/check_latency.sh > $(LATENCY_WORK)-gating/check.log 2>&1
	grep "count clock of core" $(LATENCY_WORK)-gating/latency.log | head -1
	grep "^LATENCY FAIL: the bench did not pass" $(LATENCY_WORK)-gating/check.log

# scan shift
# the netlist is written from SCAN_ODB. With SCAN_ODB empty, SCAN_NETLIST is
# taken as it stands, such as a final netlist.
check-scan:
	mkdir -p $(SCAN_WORK)
	$(if $(SCAN_ODB),SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) \
		$(CHECK_OPENROAD) scripts/check_scan_netlist.tcl)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_WORK) FLOW_HOME=$(FLOW_HOME) \
		scripts/check_scan.sh

check-scan-bad:
	mkdir -p $(SCAN_WORK)-bad
	! SCAN_NETLIST=$(SCAN_WORK)-bad/missing.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_WORK)-bad \
		scripts/check_scan.sh > $(SCAN_WORK)-bad/missing.log 2>&1
	grep "^SCAN FAIL: netlist .* not found" $(SCAN_WORK)-bad/missing.log
	$(if $(SCAN_ODB),SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_NETLIST=$(abspath $(SCAN_WORK))-bad/pws.v \
		$(CHECK_OPENROAD) scripts/check_scan_netlist.tcl)
	! SCAN_BROKEN=1 SCAN_NETLIST=$(if $(SCAN_ODB),$(SCAN_WORK)-bad/pws.v,$(SCAN_NETLIST)) \
		SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_WORK)-bad FLOW_HOME=$(FLOW_HOME) \
		scripts/check_scan.sh > $(SCAN_WORK)-bad/broken.log 2>&1
	grep "^SCAN: chain  5 .* [1-9][0-9]* wrong" $(SCAN_WORK)-bad/broken.log
	grep "^SCAN FAIL: .* wrong bits" $(SCAN_WORK)-bad/broken.log

# bus plan
# one session for each corner, because with both loaded OpenSTA mixes the
# corners in the divided clock's latency
bus_session = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(abspath $(1)) \
	NUM_CORES=4 \
	CORNERS=$(2) \
	RUN_SCRIPT=$(CURDIR)/scripts/bus_plan.tcl \
	RUN_LOG_NAME_STEM=bus_plan_$(2) \
	BUS_ODB=$(abspath $(3)) \
	BUS_SPEF=$(if $(4),$(abspath $(4))) \
	BUS_SDC=$(abspath $(BUS_SDC)) \
	BUS_DATA=$(abspath $(1))/$(2).tsv

bus-plan:
	mkdir -p $(BUS_WORK)
	rm -f $(BUS_WORK)/slow.tsv $(BUS_WORK)/fast.tsv
	for corner in slow fast; do \
		$(call bus_session,$(BUS_WORK),$$corner,$(BUS_ODB),$(BUS_SPEF)) \
		|| { echo "BUS FAIL: the $$corner session stopped, see $(abspath $(BUS_WORK))/logs"; exit 1; }; \
	done
	python3 scripts/bus_plan.py --slow $(BUS_WORK)/slow.tsv --fast $(BUS_WORK)/fast.tsv \
		--run '$(BUS_RUN)' --commit '$(BUS_COMMIT)' --output $(BUS_DOC) \
		--command 'make bus-plan CHECK_RESULTS=$(CHECK_RESULTS)$(if $(filter command line,$(origin BUS_RUN)), BUS_RUN=$(BUS_RUN))$(if $(filter command line,$(origin BUS_DOC)), BUS_DOC=$(BUS_DOC))'

# The plan is refused without a SPEF, with a SPEF that has no nets, and on a
# placed database, whose nets have no routing. A data file cut short stops
# the document.
bus-plan-bad:
	mkdir -p $(BUS_WORK)-bad
	! $(call bus_session,$(BUS_WORK)-bad,slow,$(BUS_ODB),) > $(BUS_WORK)-bad/no_spef.log 2>&1
	grep "^BUS FAIL: BUS_SPEF is not set" $(BUS_WORK)-bad/no_spef.log
	! $(call bus_session,$(BUS_WORK)-bad,slow,$(BUS_ODB),tests/cases/checks/no_nets.spef) \
		> $(BUS_WORK)-bad/no_nets.log 2>&1
	grep "^BUS FAIL: net .* has no parasitics" $(BUS_WORK)-bad/no_nets.log
	! $(call bus_session,$(BUS_WORK)-bad,slow,$(BUS_PLACED_ODB),$(BUS_SPEF)) > $(BUS_WORK)-bad/placed.log 2>&1
	grep "^BUS FAIL: net .* has no routing" $(BUS_WORK)-bad/placed.log
	! python3 scripts/bus_plan.py --slow tests/cases/checks/bus_plan_cut.tsv --fast tests/cases/checks/bus_plan_cut.tsv \
		--run bad --commit bad --command bad --output $(BUS_WORK)-bad/bus_plan.rst > $(BUS_WORK)-bad/cut.log 2>&1
	grep "^BUS FAIL: .* has no end mark" $(BUS_WORK)-bad/cut.log
