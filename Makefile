# Ivinghoe-TCU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
# The flow scripts' platform, where the machine sets none
FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
RTL_TOP ?= tcu
N_INFLIGHT ?=
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_CONFIG ?= signoff/tcu.toml

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv)
RTL_PARAMS := $(if $(N_INFLIGHT),N_INFLIGHT=$(N_INFLIGHT))

export FLOW_HOME THREADS FLOW_OUT RTL_TOP RTL_FILES RTL_PARAMS FUNC_SDC SHIFT_SDC
export QT_QPA_PLATFORM ?= offscreen

FLOW_COMMON := flow/settings.tcl flow/common.tcl
OPENROAD := openroad -no_init -exit
STAMP := scripts/stamp.sh

.PHONY: all synth floorplan pdn scan global_place place stitch clock_tree cts global_route detail_route eco trim fill finish gds image flow-ci check-floorplan check-cases signoff-early clean-flow FORCE
FORCE:

all: place

# Synthesis
$(FLOW_OUT)/synth.inputs: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/settings.tcl top=$(RTL_TOP) params=$(RTL_PARAMS)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.inputs
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	time yosys -c flow/synth.tcl > $(FLOW_OUT)/logs/synth.log
	@grep -A3 "cells$$" $(FLOW_OUT)/reports/synth_stat.txt | head -1

synth: $(FLOW_OUT)/synth.v

# Physical stages, each from the database of the one before
define stage
$(FLOW_OUT)/$(1).inputs: $(2) FORCE
	@$(STAMP) $$@ $(2) flow/$(1).tcl $(FLOW_COMMON) $(3)

$(FLOW_OUT)/$(4).odb: $(FLOW_OUT)/$(1).inputs
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	time $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_OUT)/logs/$(1).log | grep -v "STA-1212\|ODB-0" | grep -i "error\|wns\|tns\|check_\|utilization\|^core\|wrote"

$(1): $(FLOW_OUT)/$(4).odb
endef

$(eval $(call stage,floorplan,$(FLOW_OUT)/synth.v,$(FUNC_SDC),floorplan))
$(eval $(call stage,pdn,$(FLOW_OUT)/floorplan.odb,,pdn))
$(eval $(call stage,scan,$(FLOW_OUT)/pdn.odb,,scan))
$(eval $(call stage,global_place,$(FLOW_OUT)/scan.odb,$(FUNC_SDC),global_place))
$(eval $(call stage,place,$(FLOW_OUT)/global_place.odb,flow/scan_enable.tcl $(FUNC_SDC),placed))
$(eval $(call stage,stitch,$(FLOW_OUT)/placed.odb,$(FUNC_SDC),stitched))
$(eval $(call stage,clock_tree,$(FLOW_OUT)/stitched.odb,flow/closure.tcl flow/clock.tcl flow/clock_trunk.tcl $(FUNC_SDC),clock_tree))
$(eval $(call stage,cts,$(FLOW_OUT)/clock_tree.odb,flow/closure.tcl $(FUNC_SDC) $(SHIFT_SDC),cts))
$(eval $(call stage,global_route,$(FLOW_OUT)/cts.odb,flow/closure.tcl $(FUNC_SDC) $(SHIFT_SDC),global_route))
$(eval $(call stage,detail_route,$(FLOW_OUT)/global_route.odb,flow/closure.tcl $(FUNC_SDC),routed))
$(eval $(call stage,eco,$(FLOW_OUT)/routed.odb,flow/closure.tcl $(FUNC_SDC),eco))
$(eval $(call stage,trim,$(FLOW_OUT)/eco.odb,$(FLOW_OUT)/eco.spef flow/closure.tcl $(FUNC_SDC),trimmed))
$(eval $(call stage,fill,$(FLOW_OUT)/trimmed.odb,flow/closure.tcl $(FUNC_SDC),filled))
$(eval $(call stage,finish,$(FLOW_OUT)/filled.odb,flow/closure.tcl $(FUNC_SDC),final))

# GDS with the SRAMs as black boxes
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb scripts/gds.sh
	scripts/gds.sh

gds: $(FLOW_OUT)/final.gds

# Own checks on the final design
.PHONY: check-final check-final-cases xcheck check-clocks check-clocks-tree check-scan-enable check-scan check-latency check-bumps \
	own-checks signoff
check-final: $(FLOW_OUT)/final.odb
	CHECK_FINAL_DB=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/check_final.tcl

check-final-cases: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v
	CHECK_FINAL_DB=$(FLOW_OUT)/final.odb scripts/run_final_cases.sh

xcheck: $(FLOW_OUT)/final.odb
	scripts/xcheck.sh $(FLOW_OUT)/final.v

# Both corners run, and the target fails if either misses.
check-clocks: $(FLOW_OUT)/final.odb
	status=0; \
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_DB=$(FLOW_OUT)/final.odb CHECK_SPEF=$(FLOW_OUT)/final.spef \
			$(OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Clock insertion and skew on the global routes of the clock tree stage, both corners
check-clocks-tree: $(FLOW_OUT)/clock_tree.odb
	status=0; \
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_DB=$(FLOW_OUT)/clock_tree.odb CHECK_GLOBAL_ROUTE=1 \
			$(OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Scan enable window at both corners, then the window common to both
# CHECK_SPEF= in the environment times placement estimates instead of the SPEF. Old results are removed first, so
# that a corner which stops early leaves nothing for the combining step to read.
CHECKS_OUT ?= build/checks
check-scan-enable: $(FLOW_OUT)/final.odb
	rm -f $(CHECKS_OUT)/scan_enable_slow.txt $(CHECKS_OUT)/scan_enable_fast.txt
	status=0; \
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_DB=$(FLOW_OUT)/final.odb CHECK_SPEF=$${CHECK_SPEF-$(FLOW_OUT)/final.spef} \
			CHECK_RESULT=$(CHECKS_OUT)/scan_enable_$$corner.txt $(OPENROAD) scripts/check_scan_enable.tcl || status=1; \
	done; \
	tclsh scripts/scan_enable_window.tcl $(CHECKS_OUT)/scan_enable_slow.txt $(CHECKS_OUT)/scan_enable_fast.txt || status=1; \
	exit $$status

check-scan: $(FLOW_OUT)/final.odb
	python3 scripts/scan_shift.py $(FLOW_OUT)/final.v --out build/scansim --threads $(THREADS)

check-latency: $(FLOW_OUT)/final.odb
	python3 scripts/check_latency.py $(FLOW_OUT)/final.v --out build/latency

check-bumps: $(FLOW_OUT)/final.odb
	mkdir -p build/checks
	BUMPS_DB=$(FLOW_OUT)/final.odb BUMPS_OUT=build/checks/bumps.toml $(OPENROAD) scripts/bumps.tcl
	scripts/compare_bumps.sh build/checks/bumps.toml signoff/tcu.bumps.toml

own-checks: check-final xcheck check-clocks check-scan-enable check-scan check-latency check-bumps check-views check-final-cases \
	check-views-cases

# Whole sign-off from a clean checkout, outside CI; SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv
# Every own check runs even when the command or another check fails, and the target fails if any did.
signoff: $(FLOW_OUT)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/tcu || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Hand-off views from the final database
# One SPEF serves both corners, because the kit's extraction rules have one corner.
VIEWS_OUT ?= build/views
VIEWS := $(addprefix $(VIEWS_OUT)/,tcu.gds tcu.lef tcu_ss.lib tcu_ss_min.lib tcu_ff.lib tcu_ff_min.lib tcu.v tcu.spef \
	tcu_func.sdc tcu_shift.sdc)
export VIEWS_OUT
.PHONY: views check-views check-views-cases

views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEWS_OUT)/tcu.gds: $(FLOW_OUT)/final.gds
	@mkdir -p $(VIEWS_OUT)/logs
	cp $< $@

$(VIEWS_OUT)/tcu.v $(VIEWS_OUT)/tcu.spef: $(VIEWS_OUT)/tcu.%: $(FLOW_OUT)/final.odb
	@mkdir -p $(VIEWS_OUT)/logs
	cp $(FLOW_OUT)/final.$* $@

$(VIEWS_OUT)/tcu.lef: $(FLOW_OUT)/final.odb scripts/views_lef.tcl
	@mkdir -p $(VIEWS_OUT)/logs
	$(OPENROAD) scripts/views_lef.tcl > $(VIEWS_OUT)/logs/lef.log 2>&1 || { tail $(VIEWS_OUT)/logs/lef.log; exit 1; }
	@grep "^grid\|Wrote" $(VIEWS_OUT)/logs/lef.log

$(VIEWS_OUT)/tcu_func.sdc $(VIEWS_OUT)/tcu_shift.sdc: $(VIEWS_OUT)/tcu_%.sdc: $(FLOW_OUT)/final.odb constraints/%.sdc \
		scripts/views_sdc.tcl flow/closure.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_OUT)/logs
	VIEWS_MODE=$* $(OPENROAD) scripts/views_sdc.tcl > $(VIEWS_OUT)/logs/sdc_$*.log 2>&1 || \
		{ tail $(VIEWS_OUT)/logs/sdc_$*.log; exit 1; }
	@grep "^Wrote" $(VIEWS_OUT)/logs/sdc_$*.log

# Each corner in a session of its own
$(VIEWS_OUT)/tcu_ss.lib $(VIEWS_OUT)/tcu_ss_min.lib &: $(FLOW_OUT)/final.odb constraints/model.sdc scripts/views_liberty.tcl \
		$(FLOW_COMMON)
	@mkdir -p $(VIEWS_OUT)/logs
	VIEWS_CORNER=slow $(OPENROAD) scripts/views_liberty.tcl > $(VIEWS_OUT)/logs/liberty_ss.log 2>&1 || \
		{ tail $(VIEWS_OUT)/logs/liberty_ss.log; exit 1; }
	@grep "^Wrote" $(VIEWS_OUT)/logs/liberty_ss.log

$(VIEWS_OUT)/tcu_ff.lib $(VIEWS_OUT)/tcu_ff_min.lib &: $(FLOW_OUT)/final.odb constraints/model.sdc scripts/views_liberty.tcl \
		$(FLOW_COMMON)
	@mkdir -p $(VIEWS_OUT)/logs
	VIEWS_CORNER=fast $(OPENROAD) scripts/views_liberty.tcl > $(VIEWS_OUT)/logs/liberty_ff.log 2>&1 || \
		{ tail $(VIEWS_OUT)/logs/liberty_ff.log; exit 1; }
	@grep "^Wrote" $(VIEWS_OUT)/logs/liberty_ff.log

# Liberty arcs against flat timing at both corners, LEF pins against the database
check-views: $(VIEWS)
	python3 scripts/check_views.py --views $(VIEWS_OUT) --def $(FLOW_OUT)/final.def --out build/checks/views

# The views check against its bad inputs
check-views-cases: $(VIEWS)
	scripts/run_views_cases.sh

# Layout picture
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.odb flow/image.tcl
	IMAGE_STAGE=placed $(OPENROAD) flow/image.tcl > $(FLOW_OUT)/logs/image.log 2>&1

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.odb flow/image.tcl
	IMAGE_STAGE=final $(OPENROAD) flow/image.tcl > $(FLOW_OUT)/logs/image_final.log 2>&1

image: $(FLOW_OUT)/placed.png $(FLOW_OUT)/final.png

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_OUT)/global_place.odb
	CHECK_PLACED_DB=$(FLOW_OUT)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each check against its bad input in tests/cases
check-cases: $(FLOW_OUT)/global_place.odb
	scripts/run_cases.sh

# Flow through global placement with its checks
flow-ci: global_place check-floorplan

# Constraints and taps before routing
signoff-early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.odb --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_OUT)/*.inputs $(FLOW_OUT)/*.odb $(FLOW_OUT)/synth.v $(FLOW_OUT)/logs $(FLOW_OUT)/reports

# Testbench, coverage and mutants through signoff
.PHONY: bench mutants coverage model model-faults cases ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(THREADS) --out build/signoff-coverage

# Reference-model cases, regenerated and compared with the committed ones
cases:
	python3 model/tcu_ref.py --write-cases

# Protocol models in Murphi, outside CI
model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model faults

# Continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) flow-ci check-cases
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/global_place.odb --out build/ci/early
