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
# the routed design after the post-route repair round (make eco); a second round would take ECO_FROM=eco
# and ECO_VARIANT=eco2, but on a repaired database the resizer stops so far (RSZ-0074, runs 14 and 17)
ECO_FROM ?= base
ECO_VARIANT ?= eco
# setup margin of the round's repair
ECO_SETUP_MARGIN ?= 0.02
# how the round estimates the nets it changes: global_routing, or placement (Steiner trees)
ECO_ESTIMATE ?= global_routing
# reset: size up the reset trees first (flow/eco_trees.tcl); 1: also put repeaters on slow clock nets,
# which needs ECO_ESTIMATE=placement (RSZ-0074 otherwise, runs 14 and 15) and moved clock arrivals in
# run 17; 0: neither
ECO_TREES ?= reset
# 1: the round reads the sign-off run's own extraction of the source database (signoff run --only
# parasitics), so that it repairs what sign-off times; 0: the flow's final SPEF
ECO_SIGNOFF_SPEF ?= 1
# the platform keeps resizing within a cell footprint; 0 lets the round's repair change footprints, since
# it legalises the changed cells anyway
ECO_MATCH_FOOTPRINT ?= 0
# 1: the round's setup repair removes no buffers: merging nets there stopped the global router on a net that
# the slew repair had made (GRT-0013, GRT-0703, run 17)
ECO_SKIP_BUFFER_REMOVAL ?= 1
# corners of the round: the typical one too, where sign-off checks hold and clock slew as well
ECO_CORNERS ?= slow typ fast
# hold margin of the round's repair, and an extra one at the ports (flow/eco_lib.tcl, eco_port_hold_margin):
# run 23's round met hold by 0.052 ns in its own timing, and sign-off read -0.068 ns at an input
ECO_HOLD_MARGIN ?= 0.1
ECO_PORT_HOLD_MARGIN ?= 0.1
# hold uncertainty at the SRAMs' clock pins in the round (flow/eco_lib.tcl): the SDC's 0.05 ns and 0.1 ns more
ECO_MACRO_HOLD_UNCERTAINTY ?= 0.15
# clock pins of registers and macros slower than this at the corner get a buffer beside them (empty: none);
# sign-off's limit is 150 ps at the typical corner
ECO_CLOCK_SLEW ?= 0.12
ECO_CLOCK_SLEW_CORNER ?= typ
ECO_CLOCK_SLEW_CELL ?= sg13g2_buf_8
# port-chain and clock-pin buffers whose loads are slower than this at ECO_CLOCK_SLEW_CORNER are swapped for
# ECO_CLOCK_SLEW_CELL (empty: none); make eco4 sets 0.12
ECO_CLOCK_DRIVERS ?=
# port registers of clk further than this from the mean clk latency (ns, slow corner) are moved ahead of the
# round's repairs (flow/eco_ports.tcl; empty: none), with chains of buf_2 of ECO_PORT_STAGE ns a stage
ECO_PORT_SKEW ?= 0.35
ECO_PORT_STAGE ?= 0.105
# setup slack (ns, slow corner) that a register still below the setup margin reaches by a delayed clock
# (flow/eco_skew.tcl; empty: none); make eco3 sets 0.15
ECO_SKEW ?=
# repairs of the round: design (slew, capacitance), setup, hold
ECO_STEPS ?= design setup hold
# 1: the port budgets are set again on the round's extraction (flow/eco.tcl; make eco4)
ECO_PORTS_AGAIN ?= 0
# query: after its repairs the round sizes up cells on the paths below ECO_SETUP_MARGIN at the slow corner,
# found from its own timing, at most ECO_RESIZE_LIMIT of them (flow/eco_lib.tcl, eco_resize_from_paths)
ECO_RESIZE ?=
ECO_RESIZE_LIMIT ?= 40
# 1: buffers with more than ECO_DOWNSIZE_SETUP of setup slack and ECO_DOWNSIZE_HOLD of hold slack on every
# path through them go one size down, for power (eco_downsize_buffers)
ECO_DOWNSIZE ?= 0
ECO_DOWNSIZE_SETUP ?= 0.5
ECO_DOWNSIZE_HOLD ?= 0.1
ECO_SPEF_DIR = $(if $(filter 1,$(ECO_SIGNOFF_SPEF)),$(CURDIR)/build/signoff/eco-input-$(ECO_VARIANT)/parasitics)
ECO_SOURCE = $(WORK_HOME)/results/ihp-sg13g2/tpp/$(ECO_FROM)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/tpp/$(ECO_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FILTER_LANES=$(FILTER_LANES) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts route finish eco groute flow-ci early check-floorplan check-floorplan-selftest

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# one repair round on the routed database with extracted parasitics (flow/eco.tcl), then the flow's final
# report and GDS of the eco variant
# A second round on the repaired database (run 24's last setup misses): setup by gate sizing and pin swaps, with
# the Steiner estimate, since a second global-route estimate on a repaired database stops the resizer
# (RSZ-0074, runs 14 and 17) and sizing makes no new net that would need guides. It also puts a buffer beside
# each clock pin slower than ECO_CLOCK_SLEW on sign-off's extraction of the first round, which sees the wires
# of the registers that the first round's port step moved (228 ps in run 30).
eco2:
	$(MAKE) --no-print-directory eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_ESTIMATE=placement ECO_STEPS=setup \
		ECO_TREES=0 ECO_PORT_SKEW= ECO_SETUP_MARGIN=0.05 SETUP_MOVE_SEQUENCE=sizeup,swap SKIP_LAST_GASP=1 \
		SKIP_GATE_CLONING=1

# A third round: useful skew at the registers still below the setup margin (flow/eco_skew.tcl), then sizing
# of the cells that the query picks from the second round's worst paths. The round reads sign-off's
# extraction of that database and a swap keeps every net's wires, so the query times its swaps on what
# sign-off will read; legalisation and routing of the larger cells can still take part of the gain back
# (run 30).
eco3:
	$(MAKE) --no-print-directory eco ECO_FROM=eco2 ECO_VARIANT=eco3 ECO_ESTIMATE=placement ECO_STEPS= \
		ECO_TREES=0 ECO_CLOCK_SLEW= ECO_PORT_SKEW= ECO_RESIZE=query ECO_SKEW=0.15

# A fourth round for what the third round's routing moved. Run 36 ended the third round with a buffer of one
# size driving eight clock-gate enables from bist_en 0.023 ns short of setup, and a scan input 0.009 ns short
# of hold, both at sign-off only: the round's timing counted bist_en from the register that the flow picked
# after the tree. This round sets the port budgets again on sign-off's extraction (ECO_PORTS_AGAIN), then
# sizes for setup and repairs hold.
eco4:
	$(MAKE) --no-print-directory eco ECO_FROM=eco3 ECO_VARIANT=eco4 ECO_ESTIMATE=placement ECO_STEPS="setup hold" \
		ECO_TREES=0 ECO_CLOCK_SLEW= ECO_PORT_SKEW= ECO_SETUP_MARGIN=0.05 SETUP_MOVE_SEQUENCE=sizeup,swap \
		SKIP_LAST_GASP=1 SKIP_GATE_CLONING=1 ECO_PORTS_AGAIN=1 ECO_CLOCK_DRIVERS=0.12

eco: finish bench-sources
	rm -rf $(ECO_RESULTS) $(subst /results/,/logs/,$(ECO_RESULTS)) $(subst /results/,/reports/,$(ECO_RESULTS)) \
		$(subst /results/,/objects/,$(ECO_RESULTS))
ifeq ($(ECO_SIGNOFF_SPEF),1)
	signoff run signoff/tpp.toml --only parasitics -D variant=$(ECO_FROM) -j $(NUM_CORES) \
		--out build/signoff/eco-input-$(ECO_VARIANT)
	test -f $(ECO_SPEF_DIR)/slow_1p08V_125C.spef -a -f $(ECO_SPEF_DIR)/typ_1p20V_25C.spef \
		-a -f $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
endif
	TPP_ECO_FROM=$(ECO_SOURCE) TPP_ECO_ESTIMATE=$(ECO_ESTIMATE) TPP_ECO_TREES=$(ECO_TREES) \
		TPP_ECO_SPEF_DIR=$(ECO_SPEF_DIR) TPP_ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) TPP_ECO_PORTS_AGAIN=$(ECO_PORTS_AGAIN) TPP_ECO_STEPS="$(ECO_STEPS)" TPP_ECO_RESIZE=$(ECO_RESIZE) \
		TPP_ECO_RESIZE_LIMIT=$(ECO_RESIZE_LIMIT) TPP_ECO_DOWNSIZE=$(ECO_DOWNSIZE) \
		TPP_ECO_DOWNSIZE_SETUP=$(ECO_DOWNSIZE_SETUP) TPP_ECO_DOWNSIZE_HOLD=$(ECO_DOWNSIZE_HOLD) \
		TPP_ECO_MACRO_HOLD_UNCERTAINTY=$(ECO_MACRO_HOLD_UNCERTAINTY) \
		TPP_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) TPP_ECO_CLOCK_SLEW_CORNER=$(ECO_CLOCK_SLEW_CORNER) \
		TPP_ECO_CLOCK_SLEW_CELL=$(ECO_CLOCK_SLEW_CELL) TPP_ECO_CLOCK_DRIVERS=$(ECO_CLOCK_DRIVERS) \
		TPP_ECO_PORT_SKEW=$(ECO_PORT_SKEW) TPP_ECO_PORT_STAGE=$(ECO_PORT_STAGE) TPP_ECO_SKEW=$(ECO_SKEW) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS="$(ECO_CORNERS)" \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) MATCH_CELL_FOOTPRINT=$(ECO_MATCH_FOOTPRINT) \
		SKIP_BUFFER_REMOVAL=$(ECO_SKIP_BUFFER_REMOVAL) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_0_eco_repaired.odb
	TPP_ECO_FROM=$(ECO_SOURCE) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS="$(ECO_CORNERS)" \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_route
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	test -f $(ECO_RESULTS)/6_final.gds

MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)

groute: place
	mkdir -p $(WORK_HOME)/trial_route
	TPP_ODB=$(RESULTS)/3_place.odb TPP_OUT=$(WORK_HOME)/trial_route \
		MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
		$(OPENROAD) flow/trial_route.tcl 2>&1 | tee $(WORK_HOME)/trial_route/trial_route.log

flow-ci: bench-sources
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

bench: bench-sources
	signoff run signoff/tpp.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

bench-lanes3:
	mkdir -p build
	python3 -c "import json; d = json.load(open('design.json')); d['defines']['TPP_FILTER_LANES'] = 3; json.dump(d, open('build/design_lanes3.json', 'w'), indent=2)"
	signoff run signoff/tpp.toml -D design=build/design_lanes3.json --only design,bench -j $(NUM_CORES) \
		--out build/signoff/bench-lanes3

early-ci: bench-sources
	signoff run signoff/tpp.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

.PHONY: place-timing
# placed timing after the flow's post-placement repair, functional mode, slow corner
place-timing: place
	$(ORFS) place_repair_timing
	mkdir -p $(WORK_HOME)/place_timing
	TPP_ODB=$(RESULTS)/3_6_place_repair_timing.odb TPP_OUT=$(WORK_HOME)/place_timing FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/placed_timing.tcl | tee $(WORK_HOME)/place_timing/summary.txt
	python3 scripts/slack_by_unit.py $(WORK_HOME)/place_timing/endpoints.txt | tee -a $(WORK_HOME)/place_timing/summary.txt

.PHONY: clock-report clock-report-final answer-reach power-sources power-breakdown power-breakdown-selftest power-estimate signoff

# insertion delay and skew at every sink, from the built tree
clock-report: cts
	mkdir -p $(WORK_HOME)/clock
	TPP_ODB=$(RESULTS)/4_cts.odb FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/clock_report.tcl \
		| tee $(WORK_HOME)/clock/clock_report.txt

# the same at every corner on the final database, from the sign-off run's extraction
CLOCK_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= build/signoff/tpp/parasitics
clock-report-final:
	mkdir -p $(WORK_HOME)/clock
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		test -f $(CLOCK_SPEF_DIR)/$$corner.spef || exit 1; \
		TPP_ODB=$(CLOCK_ODB) TPP_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef TPP_CORNER=$${corner%%_*} FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) scripts/clock_report.tcl > $(WORK_HOME)/clock/clock_report_$${corner%%_*}.txt || exit 1; \
		cat $(WORK_HOME)/clock/clock_report_$${corner%%_*}.txt; \
	done

# how soon the clk domain's reset reaches the front end's synchronizer of down_taken, against the front end's view
# of rst_n (the handshake of down_seen), at every corner on the final database, one corner a run; it only reports
ANSWER_ODB ?= $(ECO_RESULTS)/6_final.odb
ANSWER_SPEF_DIR ?= build/signoff/tpp/parasitics
answer-reach:
	mkdir -p $(WORK_HOME)/answer
	for corner in slow typ fast; do \
		TPP_ODB=$(ANSWER_ODB) TPP_SPEF_DIR=$(ANSWER_SPEF_DIR) TPP_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) scripts/answer_reach.tcl > $(WORK_HOME)/answer/reach_$$corner.txt || exit 1; \
		grep "^REACH" $(WORK_HOME)/answer/reach_$$corner.txt || exit 1; \
	done

# the committed feed points must match the floorplan's straps
power-sources: floorplan
	mkdir -p $(WORK_HOME)/power
	TPP_ODB=$(RESULTS)/2_floorplan.odb TPP_OUT=$(WORK_HOME)/power/tpp_power.toml $(OPENROAD) scripts/power_sources.tcl
	diff -u signoff/tpp_power.toml $(WORK_HOME)/power/tpp_power.toml

# the sign-off run's power by unit and cell kind; POWER_ODB must be the database that the run judged
POWER_ODB ?= $(ECO_RESULTS)/6_final.odb
POWER_SIGNOFF ?= build/signoff/tpp
POWER_TSV = $(POWER_SIGNOFF)/power/instances.tsv
POWER_OUT ?= $(WORK_HOME)/power
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

power-breakdown:
	mkdir -p $(POWER_OUT)
	TPP_ODB=$(POWER_ODB) TPP_OUT=$(POWER_OUT)/classes.tsv $(OPENROAD) scripts/power_classes.tcl
	$(POWER_BREAKDOWN) $(POWER_TSV) $(POWER_OUT)/classes.tsv --report $(POWER_SIGNOFF)/report.json \
		> $(POWER_OUT)/breakdown.rst
	cat $(POWER_OUT)/breakdown.rst

# $(1) what is broken, $(2) the script's arguments, $(3) the message it must give
define power_rejects
	if $(POWER_BREAKDOWN) $(2) > $(POWER_OUT)/selftest/check.log 2>&1; then \
		echo "power_breakdown passed $(1)"; exit 1; fi
	grep -q "$(3)" $(POWER_OUT)/selftest/check.log
	@echo "power_breakdown rejects $(1): `cat $(POWER_OUT)/selftest/check.log`"
endef

power-breakdown-selftest:
	rm -rf $(POWER_OUT)/selftest
	mkdir -p $(POWER_OUT)/selftest
	TPP_ODB=$(POWER_ODB) TPP_OUT=$(POWER_OUT)/selftest/classes.tsv $(OPENROAD) scripts/power_classes.tcl
	head -n 1000 $(POWER_TSV) > $(POWER_OUT)/selftest/truncated.tsv
	awk 'NR == 1000 {sub(/\t/, " ")} {print}' $(POWER_TSV) > $(POWER_OUT)/selftest/garbled.tsv
	cut -f 1-5 $(POWER_TSV) > $(POWER_OUT)/selftest/no_total.tsv
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g 'NR > 1 {for (i = 3; i <= 6; i++) $$i *= 1.01} {print}' $(POWER_TSV) \
		> $(POWER_OUT)/selftest/scaled.tsv
	sed '100d' $(POWER_OUT)/selftest/classes.tsv > $(POWER_OUT)/selftest/short_classes.tsv
	$(call power_rejects,a missing report,$(POWER_OUT)/selftest/none.tsv $(POWER_OUT)/selftest/classes.tsv,cannot read the power report)
	$(call power_rejects,a report cut after 999 instances,$(POWER_OUT)/selftest/truncated.tsv $(POWER_OUT)/selftest/classes.tsv,the power report lacks)
	$(call power_rejects,a garbled line,$(POWER_OUT)/selftest/garbled.tsv $(POWER_OUT)/selftest/classes.tsv,line 1000 cannot be read)
	$(call power_rejects,a report without total_w,$(POWER_OUT)/selftest/no_total.tsv $(POWER_OUT)/selftest/classes.tsv,no column total_w)
	$(call power_rejects,a class file short of one instance,$(POWER_TSV) $(POWER_OUT)/selftest/short_classes.tsv,the class file lacks)
	$(call power_rejects,every instance 1% over the run's power,$(POWER_OUT)/selftest/scaled.tsv $(POWER_OUT)/selftest/classes.tsv --report $(POWER_SIGNOFF)/report.json,sums to .* gives)
	$(POWER_BREAKDOWN) $(POWER_TSV) $(POWER_OUT)/selftest/classes.tsv --report $(POWER_SIGNOFF)/report.json \
		> $(POWER_OUT)/selftest/breakdown.rst
	@echo "power_breakdown passes the report of $(POWER_SIGNOFF): `tail -n 2 $(POWER_OUT)/selftest/breakdown.rst | head -n 1`"

# workload power of an unrouted database: sign-off's power check writes the workload activity and then stops
# at extraction, which an unrouted database cannot give; scripts/power_estimate.tcl reads that activity
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_FLOW = $(WORK_HOME)/estimate/flow/results/ihp-sg13g2/tpp

power-estimate:
	rm -rf $(WORK_HOME)/estimate
	mkdir -p $(ESTIMATE_FLOW)/stage $(ESTIMATE_FLOW)/base
	ln -s $(RESULTS)/$(ESTIMATE_STAGE).odb $(ESTIMATE_FLOW)/stage/6_final.odb
	ln -s $(RESULTS)/$(ESTIMATE_STAGE).sdc $(ESTIMATE_FLOW)/stage/6_final.sdc
	ln -s $(RESULTS)/1_2_yosys.v $(ESTIMATE_FLOW)/base/1_2_yosys.v
	-signoff run signoff/tpp.toml --only power -D flow=$(WORK_HOME)/estimate/flow -D variant=stage \
		-j $(NUM_CORES) --out build/signoff/estimate
	test -s build/signoff/estimate/activity/activity.tcl
	TPP_ODB=$(RESULTS)/$(ESTIMATE_STAGE).odb TPP_SDC=$(RESULTS)/$(ESTIMATE_STAGE).sdc \
		TPP_ACTIVITY=build/signoff/estimate/activity/activity.tcl TPP_OUT=$(WORK_HOME)/estimate/instances.txt \
		$(OPENROAD) scripts/power_estimate.tcl | tee $(WORK_HOME)/estimate/summary.txt

.PHONY: views views-check views-selftest

# hand-off views; VIEWS_GDS= and VIEWS_PARASITICS=placement serve a placed database
VIEWS ?= build/views
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
# parasitics from the sign-off run of the same database (signoff), from OpenRCX with the flow's rules
# (extract) or from the placement estimate (placement)
VIEWS_PARASITICS ?= signoff
VIEWS_SPEF_DIR ?= build/signoff/tpp/parasitics
VIEWS_SPEF = $(addprefix $(VIEWS_SPEF_DIR)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 4 -exit

views:
	$(if $(filter signoff,$(VIEWS_PARASITICS)),for spef in $(VIEWS_SPEF); do \
		test -f $$spef || { echo "views: sign-off parasitics $$spef are missing"; exit 1; }; done)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/constraints $(VIEWS)/logs
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS)/tpp.gds)
	TPP_ODB=$(VIEWS_ODB) TPP_OUT=$(VIEWS) TPP_VIEW=abstract \
		$(VIEWS_OPENROAD) scripts/views.tcl > $(VIEWS)/logs/abstract.log 2>&1
	for corner in slow typ fast; do \
		TPP_ODB=$(VIEWS_ODB) TPP_OUT=$(VIEWS) TPP_VIEW=timing TPP_CORNER=$$corner TPP_SDC=constraints/views.sdc \
			TPP_PARASITICS=$(VIEWS_PARASITICS) TPP_SPEF_DIR=$(VIEWS_SPEF_DIR) \
			$(VIEWS_OPENROAD) scripts/views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 \
			|| exit 1; \
	done
	TPP_ODB=$(VIEWS_ODB) TPP_OUT=$(VIEWS)/tpp_pins.csv $(VIEWS_OPENROAD) scripts/pin_order.tcl > $(VIEWS)/logs/pins.log 2>&1
	cp constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/boundary.sdc \
		constraints/ports_func.sdc constraints/ports_shift.sdc constraints/crossings.sdc $(VIEWS)/constraints/
	$(MAKE) --no-print-directory views-check VIEWS=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB)

# every check runs even after a failure, and the flat timing of each corner is logged in $(VIEWS)/logs
views-check:
	status=0; \
	TPP_ODB=$(VIEWS_ODB) TPP_VIEWS=$(VIEWS) TPP_CHECK=views $(VIEWS_OPENROAD) scripts/views_check.tcl || status=1; \
	for netlist in tpp.v tpp_pg.v; do \
		TPP_VIEWS=$(VIEWS) TPP_CHECK=netlist TPP_NETLIST=$$netlist $(VIEWS_OPENROAD) scripts/views_check.tcl || status=1; \
	done; \
	for corner in slow typ fast; do \
		rm -f $(VIEWS)/logs/flat_$$corner.txt; \
		TPP_VIEWS=$(VIEWS) TPP_CHECK=flat TPP_CORNER=$$corner TPP_FIGURES=$(VIEWS)/logs/flat_$$corner.txt \
			$(VIEWS_OPENROAD) scripts/views_check.tcl > $(VIEWS)/logs/flat_$$corner.log 2>&1 || status=1; \
		TPP_VIEWS=$(VIEWS) TPP_CHECK=arcs TPP_CORNER=$$corner TPP_FIGURES=$(VIEWS)/logs/flat_$$corner.txt \
			$(VIEWS_OPENROAD) scripts/views_check.tcl || status=1; \
	done; \
	exit $$status

# the last case holds a broken slow model to the flat timing that views-check kept
views-selftest:
	rm -rf build/views-dev/selftest
	mkdir -p build/views-dev/selftest
	cp $(VIEWS)/tpp_slow.lib $(VIEWS)/tpp_typ.lib $(VIEWS)/tpp_fast.lib $(VIEWS)/tpp_pins.csv build/views-dev/selftest/
	sed '/^  PIN adc_row\[5\]$$/,/^  END adc_row\[5\]$$/d' $(VIEWS)/tpp.lef > build/views-dev/selftest/tpp.lef
	if TPP_ODB=$(VIEWS_ODB) TPP_VIEWS=build/views-dev/selftest TPP_CHECK=views \
		$(VIEWS_OPENROAD) scripts/views_check.tcl > build/views-dev/selftest/check.log 2>&1; then \
		echo "views_check passed an abstract without adc_row[5]"; exit 1; fi
	grep -q "FAIL lef_ports .*missing adc_row\[5\]" build/views-dev/selftest/check.log
	@echo "views_check rejects an abstract without adc_row[5]"
	cp $(VIEWS)/tpp.v $(VIEWS)/tpp_typ.spef $(VIEWS)/tpp_fast.spef build/views-dev/selftest/
	awk '/^\*D_NET/ && !done {skip = 1; done = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
		$(VIEWS)/tpp_slow.spef > build/views-dev/selftest/tpp_slow.spef
	if TPP_VIEWS=build/views-dev/selftest TPP_CHECK=netlist TPP_NETLIST=tpp.v \
		$(VIEWS_OPENROAD) scripts/views_check.tcl > build/views-dev/selftest/netlist.log 2>&1; then \
		echo "views_check passed a slow-corner SPEF without its first net"; exit 1; fi
	grep -q "FAIL parasitics tpp_slow.spef" build/views-dev/selftest/netlist.log
	@echo "views_check rejects a slow-corner SPEF without its first net"
	mkdir -p build/views-dev/selftest/arcs
	cp $(VIEWS)/tpp.v $(VIEWS)/tpp.lef build/views-dev/selftest/arcs/
	awk '/pin\("ro_data\[0\]"\)/ {pin = 1} pin && /^    }$$/ {pin = 0} pin && /cell_(rise|fall)\(/ {table = 1} \
		table && /values\(/ {match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
		list = ""; for (i = 1; i <= count; i++) list = list (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.1); \
		sub(/"[^"]*"/, "\"" list "\""); table = 0} {print}' \
		$(VIEWS)/tpp_slow.lib > build/views-dev/selftest/arcs/tpp_slow.lib
	if TPP_VIEWS=build/views-dev/selftest/arcs TPP_CHECK=arcs TPP_CORNER=slow TPP_FIGURES=$(VIEWS)/logs/flat_slow.txt \
		$(VIEWS_OPENROAD) scripts/views_check.tcl > build/views-dev/selftest/arcs.log 2>&1; then \
		echo "views_check passed a slow model with the clock-to-output of ro_data[0] 10% late"; exit 1; fi
	grep -q "FAIL arcs tpp_slow.lib ro_data\[0\]" build/views-dev/selftest/arcs.log
	@echo "views_check rejects a slow model with the clock-to-output of ro_data[0] 10% late"

.PHONY: scan-sim scan-sim-selftest four-state four-state-selftest reset-race reset-race-selftest \
	apb-timing apb-timing-selftest

# scan shift through every chain of a netlist written from the database
SCAN_ODB ?= $(ECO_RESULTS)/6_final.odb
SCAN_SIM ?= build/scan-sim

scan-sim:
	mkdir -p $(SCAN_SIM)
	TPP_ODB=$(SCAN_ODB) TPP_NETLIST=$(SCAN_SIM)/tpp.v $(OPENROAD) scripts/scan_shift.tcl
	bash scripts/scan_shift.sh $(SCAN_SIM)/tpp.v $(SCAN_SIM)

scan-sim-selftest:
	mkdir -p $(SCAN_SIM)/selftest
	TPP_ODB=$(SCAN_ODB) TPP_NETLIST=$(SCAN_SIM)/selftest/tpp.v $(OPENROAD) scripts/scan_shift.tcl
	bash scripts/scan_shift_selftest.sh $(SCAN_SIM)/selftest/tpp.v $(SCAN_SIM)/selftest 3

# four-state RTL simulation: no output unknown after reset
four-state:
	bash scripts/four_state.sh build/four-state

four-state-selftest:
	bash scripts/four_state_selftest.sh build/four-state/selftest

# rst_n falling at pclk edges through an APB access, each pclk register seeing it on either side of the edge
# (tests/reset_race)
RACE_PATCHES = release_1_2_front_end no_down_seen answer_reset

reset-race:
	RACE_JOBS=$(NUM_CORES) bash scripts/reset_race.sh build/reset-race

# each patch puts back one cause of a failure, and the simulation must fail on it
reset-race-selftest:
	mkdir -p build/reset-race-selftest
	for patch in $(RACE_PATCHES); do \
		if RACE_JOBS=$(NUM_CORES) bash scripts/reset_race.sh build/reset-race-selftest/$$patch \
			--patch tests/reset_race/$$patch.patch --quick > build/reset-race-selftest/$$patch.log 2>&1; then \
			echo "reset_race passed with tests/reset_race/$$patch.patch"; exit 1; fi; \
		grep -qx "RESET RACE FAIL" build/reset-race-selftest/$$patch.log || { \
			echo "reset_race did not run with tests/reset_race/$$patch.patch"; exit 1; }; \
		echo "reset_race rejects tests/reset_race/$$patch.patch: $$(grep '^reset race:' build/reset-race-selftest/$$patch.log)"; \
	done

# APB timing around the two resets (tests/apb_timing): the clk period bound of the specification, the resets
# released close together in either order, presetn pulsed alone through an access, the access outcomes around the
# release of rst_n, the wait states while the clk domain is in reset, and pclk stopping
apb-timing:
	python3 scripts/apb_timing.py --out build/apb-timing --jobs $(NUM_CORES)

# release 1.3's front end, whose down_seen the clk side can miss when the two resets are released close together,
# must fail the both sweep at a clk period of 12 ns; the presetn sweep, asked to pass at a clk period of 60 ns
# (above the bound), must find an access that returns the answer of the one that presetn cut; and it must find
# CLUSTER changed when a write of CTRL also writes CLUSTER
apb-timing-selftest:
	if python3 scripts/apb_timing.py --out build/apb-timing-selftest-written --jobs $(NUM_CORES) --parts presetn \
		--presetn-periods 7500 --patch tests/apb_timing/ctrl_write_also_cluster.patch \
		> build/apb-timing-selftest-written.log 2>&1; then \
		echo "apb_timing passed with a write of CTRL that also writes CLUSTER"; exit 1; fi
	grep -q "^  FAIL presetn .*kind=write_ctrl .* cluster=0000002a " build/apb-timing-selftest-written.log || { \
		echo "apb_timing did not find CLUSTER changed by a write of CTRL"; exit 1; }
	echo "apb_timing finds CLUSTER changed: $$(grep '^apb timing:' build/apb-timing-selftest-written.log)"
	if python3 scripts/apb_timing.py --out build/apb-timing-selftest-presetn --jobs $(NUM_CORES) --parts presetn \
		--presetn-periods 60000 --bound 60000 > build/apb-timing-selftest-presetn.log 2>&1; then \
		echo "apb_timing's presetn sweep passed at a clk period of 60 ns"; exit 1; fi
	grep -qx "APB TIMING FAIL" build/apb-timing-selftest-presetn.log || { \
		echo "apb_timing's presetn sweep did not run at 60 ns"; exit 1; }
	grep -q "^  FAIL presetn .*: cut first=000034f8 " build/apb-timing-selftest-presetn.log || { \
		echo "apb_timing's presetn sweep failed at 60 ns without a read of the cut access's answer"; exit 1; }
	echo "apb_timing rejects a clk period of 60 ns: $$(grep '^apb timing:' build/apb-timing-selftest-presetn.log)"
	if python3 scripts/apb_timing.py --out build/apb-timing-selftest --jobs $(NUM_CORES) --parts both \
		--both-periods 12000 --patch tests/apb_timing/release_1_3_front_end.patch \
		> build/apb-timing-selftest.log 2>&1; then \
		echo "apb_timing passed with release 1.3's front end"; exit 1; fi
	grep -qx "APB TIMING FAIL" build/apb-timing-selftest.log || { \
		echo "apb_timing did not run with release 1.3's front end"; exit 1; }
	grep -q "^  FAIL both .*hang" build/apb-timing-selftest.log || { \
		echo "apb_timing failed release 1.3's front end without a hang"; exit 1; }
	echo "apb_timing rejects release 1.3's front end: $$(grep '^apb timing:' build/apb-timing-selftest.log)"

# the flow to GDS, the project's own checks and the sign-off run, from a clean checkout
signoff:
	bash scripts/signoff.sh

.PHONY: bench-sources bench-gatesim spare-map density-report spare-picture

# The bench that sign-off runs is a copy of the locked bench, which stays as it is, with two tests added by
# patches: the saturation of OVERRUNS, PRETRIG_IGNORED and DECISION_IGNORED (+test=saturation), and rst_n
# pulses at every point of an APB write (+test=reset_pulse). The copy's design.json names the project's RTL
# and the patched bench, and signoff/tpp.toml reads it.
BENCH_COPY = build/bench
BENCH_PATCHES = tests/saturating_counters_tb.patch tests/reset_pulse_tb.patch
# the database whose netlist bench-gatesim runs
BENCH_VARIANT ?= eco4

bench-sources:
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)/src
	cp -r tb $(BENCH_COPY)/src/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_COPY)/src < $$patch || exit 1; done
	python3 -c "import json; d = json.load(open('design.json')); \
		d['bench']['files'] = ['$(BENCH_COPY)/src/' + f for f in d['bench']['files']]; \
		d['bench']['plusargs'] += ['+test=saturation', '+test=reset_pulse']; \
		json.dump(d, open('$(BENCH_COPY)/design.json', 'w'), indent=2)"

# the patched bench on the final netlist of a built database
bench-gatesim: bench-sources
	signoff run signoff/tpp.toml -D variant=$(BENCH_VARIANT) --only design,gatesim -j $(NUM_CORES) \
		--out build/signoff/bench-gatesim

# the final database of the last repair round
FINAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/tpp/eco4

# doc/spare_map.rst from a final database; SPARE_RUN names the run that built it
SPARE_ODB ?= $(FINAL_RESULTS)/6_final.odb
SPARE_RUN ?=

spare-map:
	test -n "$(SPARE_RUN)" || { echo "spare-map: set SPARE_RUN to the run that built $(SPARE_ODB)"; exit 1; }
	TPP_ODB=$(SPARE_ODB) TPP_OUT=doc/spare_map.rst TPP_RUN="$(SPARE_RUN)" $(OPENROAD) scripts/spare_map.tcl

# the kit's density rules on the block alone, as a report for the chip's fill (doc/integration.rst, Fill);
# the block carries no fill, so the deck's minimum densities fail here by design
DENSITY_GDS ?= $(FINAL_RESULTS)/6_final.gds
DENSITY_OUT = build/density

density-report:
	rm -rf $(DENSITY_OUT)
	mkdir -p $(DENSITY_OUT)
	-python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(DENSITY_GDS)) --topcell=tpp \
		--density_only --density_thr=1 --run_dir=$(abspath $(DENSITY_OUT)) > $(DENSITY_OUT)/run.log 2>&1
	grep -h "Density % =" $(DENSITY_OUT)/*_density.log | sed 's/^.*: //' > $(DENSITY_OUT)/densities.txt
	test $$(wc -l < $(DENSITY_OUT)/densities.txt) -ge 9 || { echo "density-report: no density table"; exit 1; }
	cat $(DENSITY_OUT)/densities.txt

# the spares over the layout (runs/*.png), with those that a metal-only ECO used if SPARE_USED names its list
SPARE_DEF ?= $(FINAL_RESULTS)/6_final.def
SPARE_USED ?= -
SPARE_PNG ?= build/spares.png
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

spare-picture:
	$(PYTHON_EXE) scripts/spare_picture.py $(SPARE_DEF) $(SPARE_PNG) 1200 $(SPARE_USED) $(SPARE_LEFS)
