SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BLOCK ?= nhr
DESIGN_JSON ?= design.json
# a layout repeats exactly only at the thread count that built it
THREADS ?= 12
BUILD := $(shell readlink -m build)/$(BLOCK)

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_SETUP ?= flow/$(BLOCK)/setup.tcl
export FLOW_BLOCK_DIR ?= flow/$(BLOCK)
export FLOW_SDC ?= constraints/func.sdc
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export TMPDIR := /tmp
export PYTHON_EXE ?= python3

OPENROAD := openroad -no_init -threads $(THREADS) -exit
CLOCK_DB ?= $(BUILD)/cts.odb
FLOW_LIB := flow/lib.tcl $(FLOW_SETUP)
SDC := $(FLOW_SDC) constraints/nhr_common.sdc constraints/nhr_tester.sdc

.PHONY: all synth floorplan place_global place repair cts grt route eco eco_clean eco_hold finish picture clock-report signoff \
	ci-flow ci check-floorplan check-layout early cases views check-views view-cases scan-def scan-sim xprop-sim \
	bench-1024 tap-sim clean FORCE
all: finish

# A stage's key holds the hashes of its inputs and is rewritten only when they change,
# so make reruns a stage on a change of content and never on a date alone. Stage files are named
# without the build folder, so a moved folder keeps its keys.
define key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(BUILD)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.key: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(FLOW_SETUP) FORCE
	$(key)

$(BUILD)/synth.v: $(BUILD)/synth.key
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(BUILD)/synth_stat.txt

synth: $(BUILD)/synth.v

# floorplan, taps, scan flops and power grid
$(BUILD)/floorplan.key: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_LIB) $(SDC) $(FLOW_BLOCK_DIR)/floorplan.tcl \
		$(FLOW_BLOCK_DIR)/pdn.tcl doc/pin_order.csv scripts/scan_lib.tcl scripts/scan_replace.tcl FORCE
	$(key)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log | grep -E "Error|scan:|IFP-010[2-4]"

floorplan: $(BUILD)/floorplan.odb

# global placement, scan stitching and design repair
$(BUILD)/place_global.key: $(BUILD)/floorplan.odb flow/place_global.tcl $(FLOW_LIB) $(SDC) \
		scripts/scan_lib.tcl scripts/scan_stitch.tcl FORCE
	$(key)

$(BUILD)/place_global.odb: $(BUILD)/place_global.key
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(BUILD)/place_global.log | grep -E "Error|scan:|worst slack|tns"

place_global: $(BUILD)/place_global.odb

# detailed placement
$(BUILD)/place.key: $(BUILD)/place_global.odb flow/place.tcl $(FLOW_LIB) $(SDC) FORCE
	$(key)

$(BUILD)/place.odb: $(BUILD)/place.key
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log | grep -E "Error|worst slack|tns"

place: $(BUILD)/place.odb

# timing repair at placement, both corners
$(BUILD)/repair.key: $(BUILD)/place.odb flow/repair.tcl $(FLOW_LIB) $(SDC) FORCE
	$(key)

$(BUILD)/repair.odb: $(BUILD)/repair.key
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/repair.log | grep -E "Error|^timing|^vt:|RSZ-009[49]"

repair: $(BUILD)/repair.odb

# clock trees, then timing repair on them
$(BUILD)/cts.key: $(BUILD)/repair.odb flow/cts.tcl $(FLOW_BLOCK_DIR)/clock.tcl $(FLOW_BLOCK_DIR)/tree_balance.tcl \
		$(FLOW_LIB) $(SDC) scripts/scan_lib.tcl FORCE
	$(key)

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log | grep -E "Error|^timing|^vt:|^clock:|CTS-001[28]"

cts: $(BUILD)/cts.odb

# global route
$(BUILD)/grt.key: $(BUILD)/cts.odb flow/grt.tcl $(FLOW_LIB) $(SDC) FORCE
	$(key)

$(BUILD)/grt.odb: $(BUILD)/grt.key
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/grt.log | grep -E "Error|^timing|^vt:|GRT-0(096|101|111)|overflow"

grt: $(BUILD)/grt.odb

# detailed route
$(BUILD)/route.key: $(BUILD)/grt.odb flow/route.tcl $(FLOW_LIB) FORCE
	$(key)

$(BUILD)/route.odb: $(BUILD)/route.key
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log | grep -E "Error|DRT-0199|Number of violations"

route: $(BUILD)/route.odb

# slew, load and hold repair on the routed database, with the changed nets routed again
$(BUILD)/eco.key: $(BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $(FLOW_BLOCK_DIR)/tree_balance.tcl $(FLOW_BLOCK_DIR)/routed_balance.tcl \
		$(FLOW_LIB) $(SDC) FORCE
	$(key)

# A routed repair stage that stops on a pin without access point (see flow/eco_route.tcl) runs again in a new
# session, at most eight times; each stopped session's log is kept as STAGE_attemptN.log.
define routed_stage
	rm -f $(BUILD)/$(1)_no_access.txt $(BUILD)/$(1)_attempt*.log
	for attempt in 1 2 3 4 5 6 7 8; do \
	  $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1).log | { grep -E "$(2)" || true; } && exit 0; \
	  grep -q "the stage runs again in a new session" $(BUILD)/$(1).log || exit 1; \
	  cp $(BUILD)/$(1).log $(BUILD)/$(1)_attempt$$attempt.log; \
	done; \
	exit 1
endef

$(BUILD)/eco.odb: $(BUILD)/eco.key
	$(call routed_stage,eco,Error|^timing|^vt:|^eco:|Number of violations)

eco: $(BUILD)/eco.odb

# slew on the routed repair's extraction, and the router violations that it left, routed again with new wires
$(BUILD)/eco_clean.key: $(BUILD)/eco.odb $(BUILD)/eco.spef flow/eco_clean.tcl flow/eco_route.tcl flow/eco_round.tcl flow/extract.tcl \
		$(FLOW_BLOCK_DIR)/tree_balance.tcl $(FLOW_LIB) $(SDC) FORCE
	$(key)

# the routed repair's last extraction
$(BUILD)/eco.spef: $(BUILD)/eco.odb ;

$(BUILD)/eco_clean.odb: $(BUILD)/eco_clean.key
	$(call routed_stage,eco_clean,Error|^eco_clean:|^timing|Number of violations)

eco_clean: $(BUILD)/eco_clean.odb

# hold on the cleanup's extraction, repaired and routed again
$(BUILD)/eco_hold.key: $(BUILD)/eco_clean.odb $(BUILD)/eco_clean.spef flow/eco_hold.tcl flow/eco_route.tcl flow/eco_round.tcl flow/extract.tcl \
		$(FLOW_LIB) $(SDC) FORCE
	$(key)

# the cleanup's last extraction
$(BUILD)/eco_clean.spef: $(BUILD)/eco_clean.odb ;

$(BUILD)/eco_hold.odb: $(BUILD)/eco_hold.key
	$(call routed_stage,eco_hold,Error|^eco_hold:|^timing|Number of violations)

eco_hold: $(BUILD)/eco_hold.odb

# fill, hand-off views and GDS, from the routed repair, its cleanup and hold stage or, with FINISH_FROM=route, from
# the routed design
export FINISH_FROM ?= eco_hold

$(BUILD)/final.key: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(FLOW_LIB) $(SDC) scripts/stream_gds.py FORCE
	$(key)

$(BUILD)/final.odb: $(BUILD)/final.key
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final.log | grep -E "Error|^timing|^vt:|^stream:"

$(BUILD)/layout.png: $(BUILD)/final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(BUILD)/final.gds --out $@ \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# hand-off views: GDS, LEF, netlist and SPEF come from the finish stage, Liberty from one session a corner
$(BUILD)/liberty/$(BLOCK)_slow.lib $(BUILD)/liberty/$(BLOCK)_fast.lib: $(BUILD)/liberty/$(BLOCK)_%.lib: $(BUILD)/final.odb flow/views.tcl $(SDC)
	@mkdir -p $(@D)
	rm -f $@
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -5 $(BUILD)/views_$*.log; exit 1; }

# the clock arrival at each mode's reference registers, one session a mode and corner
MODES := func shift capture mbist
ARRIVALS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(BUILD)/arrivals/$(mode)_$(corner).txt))

$(ARRIVALS): $(BUILD)/arrivals/%.txt: $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef \
		scripts/sdc_arrivals.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_ARRIVALS=$@.new \
	  $(OPENROAD) scripts/sdc_arrivals.tcl > $(BUILD)/arrivals/$*.log 2>&1 || { tail -5 $(BUILD)/arrivals/$*.log; exit 1; }
	mv $@.new $@

# each mode's SDC with the shared parts written in and the port delays as numbers
$(BUILD)/views/$(BLOCK)_%.sdc: constraints/%.sdc $(SDC) scripts/views_sdc.py $(BUILD)/arrivals/%_slow.txt $(BUILD)/arrivals/%_fast.txt
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/views_sdc.py --sdc $< --slow $(BUILD)/arrivals/$*_slow.txt --fast $(BUILD)/arrivals/$*_fast.txt --out $@

$(BUILD)/views/$(BLOCK).gds: $(BUILD)/final.gds
$(BUILD)/views/$(BLOCK).lef: $(BUILD)/final.lef
$(BUILD)/views/$(BLOCK).v: $(BUILD)/final.v
$(BUILD)/views/$(BLOCK)_ss.spef: $(BUILD)/final_slow.spef
$(BUILD)/views/$(BLOCK)_ff.spef: $(BUILD)/final_fast.spef
$(BUILD)/views/$(BLOCK)_ss.lib: $(BUILD)/liberty/$(BLOCK)_slow.lib
$(BUILD)/views/$(BLOCK)_ff.lib: $(BUILD)/liberty/$(BLOCK)_fast.lib
$(BUILD)/views/$(BLOCK)_chains.txt: $(BUILD)/nhr_chains.txt
$(BUILD)/views/$(BLOCK)_bist.rst: doc/bist.rst

COPIED_VIEWS := $(addprefix $(BUILD)/views/$(BLOCK),.gds .lef .v _ss.spef _ff.spef _ss.lib _ff.lib _chains.txt _bist.rst)
VIEWS := $(COPIED_VIEWS) $(foreach mode,$(MODES),$(BUILD)/views/$(BLOCK)_$(mode).sdc)

$(COPIED_VIEWS):
	@mkdir -p $(@D)
	cp $< $@

# the views folder holds the views and their manifest only
RUN ?= unnamed
views: $(VIEWS)
	find $(BUILD)/views -maxdepth 1 -type f $(foreach view,$(VIEWS),! -name $(notdir $(view))) -delete
	$(PYTHON_EXE) scripts/views_manifest.py --views $(BUILD)/views --run "$(RUN)" --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(notdir $(VIEWS))

# each view read back in a session of its own, then the bad views that must fail
check-views:
	$(PYTHON_EXE) scripts/check_views.py --views $(BUILD)/views --report build/signoff/full/report.json --jobs $(VIEW_JOBS)
	$(MAKE) view-cases

VIEW_JOBS ?= 4

view-cases:
	@for case in tests/cases/views_*; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(BUILD)/$$(basename $$case).log; \
	  if $(PYTHON_EXE) scripts/check_views.py --views $(BUILD)/views --report build/signoff/full/report.json --case $$case > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif grep -qF "$$expected" $$log; then \
	    echo "$$case: failed as expected ($$expected)"; \
	  else \
	    echo "$$case: failed without '$$expected'"; tail -5 $$log; exit 1; \
	  fi; \
	done

finish: $(BUILD)/final.odb $(BUILD)/layout.png
picture: $(BUILD)/layout.png

clock-report: $(CLOCK_DB)
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clock_report.log | grep -E "^clock|CLOCK"

# checks on the placed design
check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -vE "^\[INFO|^OpenROAD|^Features|^This program|^Components"

# the floorplan targets again, with the Vt share, on the repaired and the final layout
check-layout: $(BUILD)/repair.odb $(BUILD)/final.odb
	for stage in repair final; do \
	  CHECK_DB=$(BUILD)/$$stage.odb CHECK_STAGE=$$stage $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(BUILD)/check_$$stage.log | grep -E "utilization|CHECK|^  " || exit 1; \
	done

early: $(BUILD)/place.odb
	signoff run signoff/nhr.toml --early $<

ci-flow: place_global

# every part runs, so one landing shows all that fails
ci:
	@status=0; \
	signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) bench-1024 || status=1; \
	$(MAKE) tap-sim || status=1; \
	exit $$status

# the bench on a build with 1,024 objects, the most that 10-bit object numbers reach
BENCH_RTL ?= rtl

bench-1024:
	$(PYTHON_EXE) scripts/bench_objects.py --objects 1024 --rtl $(BENCH_RTL) --work $(BUILD)/bench_1024

# the TAP and the BIST controller, with run ends, starts and core resets around tck edges
TAP_RTL ?= rtl/nhr_tap.sv rtl/nhr_mbist.sv rtl/nhr_sync.sv rtl/nhr_clock_gate.sv

tap-sim:
	@mkdir -p $(BUILD)/tap_sim
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module nhr_tap_tb \
	  -Mdir $(BUILD)/tap_sim/obj tb/nhr_tap_tb.sv tb/asap7_icg.v $(TAP_RTL) > $(BUILD)/tap_sim/build.log 2>&1 || \
	  { tail -20 $(BUILD)/tap_sim/build.log; exit 1; }
	$(BUILD)/tap_sim/obj/Vnhr_tap_tb | grep -v "^- " | tee $(BUILD)/tap_sim/sim.log
	! grep -q "ERROR" $(BUILD)/tap_sim/sim.log && grep -qx "TAP PASS" $(BUILD)/tap_sim/sim.log

# scan-chain definition, scan shift simulation and four-state reset simulation on a netlist with chains
SCAN_DB ?= $(BUILD)/final.odb
NETLIST ?= $(BUILD)/final.v
SCAN_DEF ?= $(BUILD)/nhr_chains.txt

define scan_chains
	SCAN_DB=$(SCAN_DB) SCAN_DEF=$(SCAN_DEF) $(OPENROAD) scripts/scan_chains.tcl 2>&1 | tee $(BUILD)/scan_chains.log | \
	  grep -E "^scan chains|FAILED|^  "
endef

scan-def: $(SCAN_DB)
	$(scan_chains)

$(BUILD)/nhr_chains.txt: $(SCAN_DB) scripts/scan_chains.tcl
	$(scan_chains)

scan-sim: scan-def $(NETLIST)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_DEF) --work $(BUILD)/scan_sim \
	  --threads $(THREADS)

xprop-sim: $(BUILD)/synth.v $(NETLIST)
	$(PYTHON_EXE) scripts/xprop_sim.py --netlist $(BUILD)/synth.v --work $(BUILD)/xprop_synth
	$(PYTHON_EXE) scripts/xprop_sim.py --netlist $(NETLIST) --work $(BUILD)/xprop_final

# each recorded case must make its check fail with the expected message
cases: $(BUILD)/place_global.odb $(BUILD)/place.odb $(BUILD)/cts.odb
	@for case in tests/cases/*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(OPENROAD) $$case > $(BUILD)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif grep -qF "$$expected" $(BUILD)/$$(basename $$case .tcl).log; then \
	    echo "$$case: failed as expected ($$expected)"; \
	  else \
	    echo "$$case: failed without '$$expected'"; tail -5 $(BUILD)/$$(basename $$case .tcl).log; exit 1; \
	  fi; \
	done

# the whole flow from a clean checkout, sign-off, then the project's own checks
# A release run sets SIGNOFF_FLAGS=--release: it judges its figures against runs/signoff.csv and cannot record them.
SIGNOFF_FLAGS ?= --record

signoff:
	rm -rf $(BUILD)
	$(MAKE) finish
	@status=0; \
	signoff run signoff/nhr.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	for check in check-floorplan check-layout clock-report scan-def scan-sim xprop-sim views check-views; do \
	  $(MAKE) $$check CLOCK_DB=$(BUILD)/final.odb || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
