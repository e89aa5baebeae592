FLOW_HOME ?= /opt/orfs/flow
FILTER_LANES ?= 2
NUM_CORES = 8

ifeq ($(FILTER_LANES),2)
WORK_HOME ?= $(CURDIR)/build/flow
else
WORK_HOME ?= $(CURDIR)/build/flow$(FILTER_LANES)
endif
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/tpp/base
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/tpp/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/tpp/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FILTER_LANES=$(FILTER_LANES) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place groute flow-ci early check-floorplan check-floorplan-selftest

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)

groute: place
	mkdir -p $(WORK_HOME)/trial_route
	TPP_ODB=$(RESULTS)/3_place.odb TPP_OUT=$(WORK_HOME)/trial_route \
		MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
		$(OPENROAD) flow/trial_route.tcl 2>&1 | tee $(WORK_HOME)/trial_route/trial_route.log

flow-ci:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	TPP_ODB=$(RESULTS)/3_3_place_gp.odb TPP_LOGS=$(LOGS) TPP_SDC=$(CURDIR)/constraints/func.sdc \
		$(OPENROAD) scripts/flow_ci.tcl
	$(MAKE) --no-print-directory check-floorplan TPP_ODB=$(RESULTS)/3_3_place_gp.odb

early:
	signoff run signoff/tpp.toml --early $(RESULTS)/3_place.odb

TPP_ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	TPP_ODB=$(TPP_ODB) TPP_CONFIG=$(CURDIR)/flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

SELFTEST_ODB ?= $(RESULTS)/2_floorplan.odb
check-floorplan-selftest:
	mkdir -p $(WORK_HOME)/selftest
	TPP_ODB=$(SELFTEST_ODB) TPP_OUT=$(WORK_HOME)/selftest/turned.odb \
		$(OPENROAD) scripts/turn_macro.tcl
	if TPP_ODB=$(WORK_HOME)/selftest/turned.odb TPP_CONFIG=$(CURDIR)/flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl > $(WORK_HOME)/selftest/check.log 2>&1; then \
		echo "check_floorplan passed a macro turned by 90 degrees"; exit 1; fi
	grep -q "FAIL orientation u_hit_lane0/u_pos/u_macro" $(WORK_HOME)/selftest/check.log
	@echo "check_floorplan rejects a macro turned by 90 degrees"

.PHONY: ci bench bench-lanes3 early-ci

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/tpp.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

bench-lanes3:
	mkdir -p build
	python3 -c "import json; d = json.load(open('design.json')); d['defines']['TPP_FILTER_LANES'] = 3; json.dump(d, open('build/design_lanes3.json', 'w'), indent=2)"
	signoff run signoff/tpp.toml -D design=build/design_lanes3.json --only design,bench -j $(NUM_CORES) \
		--out build/signoff/bench-lanes3

early-ci:
	signoff run signoff/tpp.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

.PHONY: place-timing
# placed timing after the flow's post-placement repair, functional mode, slow corner
place-timing: place
	$(ORFS) place_repair_timing
	mkdir -p $(WORK_HOME)/place_timing
	TPP_ODB=$(RESULTS)/3_6_place_repair_timing.odb TPP_OUT=$(WORK_HOME)/place_timing FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/placed_timing.tcl | tee $(WORK_HOME)/place_timing/summary.txt
	python3 scripts/slack_by_unit.py $(WORK_HOME)/place_timing/endpoints.txt | tee -a $(WORK_HOME)/place_timing/summary.txt
