# implementation flow: synthesis, floorplan and placement under build/flow
# Each stage reruns when the content of its inputs, or of an earlier stage's inputs, changes.

TOP := rxe_engine
FLOW := build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
RTL := $(wildcard rtl/rxe_pkg.sv) $(sort $(filter-out rtl/rxe_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

include tools/tools.mk

export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_STACK := $(FLOW)/stack
export FLOW_TOP := $(TOP)
export FLOW_NETLIST := $(FLOW)/synth/$(TOP).v
export FLOW_SDC := $(SYNTH_SDC)

.DELETE_ON_ERROR:
.PHONY: FORCE stack synth floorplan place cts route eco leakage final handoff flow-check early layout-image

# a sum file changes only when the content of its inputs does
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stack: $(FLOW)/stack/tech.lef
$(FLOW)/stack/stack.sum: flow/derive_stack.py FORCE
	$(content_sum)
$(FLOW)/stack/tech.lef: $(FLOW)/stack/stack.sum
	python3 flow/derive_stack.py --platform $(PLATFORM_DIR) --out $(FLOW)/stack \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--abstract $(lef))

synth: $(FLOW)/synth/$(TOP).v
$(FLOW)/synth/synth.sum: $(FLOW)/stack/stack.sum $(RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_sum)
$(FLOW)/synth/$(TOP).v: $(FLOW)/synth/synth.sum | $(FLOW)/stack/tech.lef
	$(call run_synth,$(FLOW)/synth)

# $(call stage,database,script,earlier sum,earlier database,other scripts)
define stage
$(FLOW)/$(1)/$(1).sum: $(3) flow/$(2).tcl flow/common.tcl flow/settings.tcl $(REPAIR_HOOK) $(STAGE_HOOK) $(5) FORCE
	$$(content_sum)
$(FLOW)/$(1)/$(1).odb: $(FLOW)/$(1)/$(1).sum | $(4)
	$$(call run_stage,$(2),$(4),$(FLOW)/$(1))
endef
$(eval $(call stage,1_floorplan,floorplan,$(FLOW)/synth/synth.sum,$(FLOW)/synth/$(TOP).v))
$(eval $(call stage,2_taps,taps,$(FLOW)/1_floorplan/1_floorplan.sum,$(FLOW)/1_floorplan/1_floorplan.odb))
$(eval $(call stage,3_pdn,pdn,$(FLOW)/2_taps/2_taps.sum,$(FLOW)/2_taps/2_taps.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW)/3_pdn/3_pdn.sum,$(FLOW)/3_pdn/3_pdn.odb))
$(eval $(call stage,5_global_place,global_place,$(FLOW)/4_scan_swap/4_scan_swap.sum,$(FLOW)/4_scan_swap/4_scan_swap.odb))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(FLOW)/5_global_place/5_global_place.sum,$(FLOW)/5_global_place/5_global_place.odb))
$(eval $(call stage,7_place,place,$(FLOW)/6_scan_stitch/6_scan_stitch.sum,$(FLOW)/6_scan_stitch/6_scan_stitch.odb))

$(eval $(call stage,8_cts,cts,$(FLOW)/7_place/7_place.sum,$(FLOW)/7_place/7_place.odb,flow/corners.tcl))
$(eval $(call stage,9_global_route,global_route,$(FLOW)/8_cts/8_cts.sum,$(FLOW)/8_cts/8_cts.odb,flow/corners.tcl))
$(eval $(call stage,10_detailed_route,detailed_route,$(FLOW)/9_global_route/9_global_route.sum,$(FLOW)/9_global_route/9_global_route.odb,flow/corners.tcl))
$(eval $(call stage,11_eco,eco,$(FLOW)/10_detailed_route/10_detailed_route.sum,$(FLOW)/10_detailed_route/10_detailed_route.odb,flow/corners.tcl))
$(eval $(call stage,12_leakage,leakage,$(FLOW)/11_eco/11_eco.sum,$(FLOW)/11_eco/11_eco.odb,flow/corners.tcl))
$(eval $(call stage,13_finish,finish,$(FLOW)/12_leakage/12_leakage.sum,$(FLOW)/12_leakage/12_leakage.odb,flow/corners.tcl))

floorplan: $(FLOW)/3_pdn/3_pdn.odb
place: $(FLOW)/7_place/7_place.odb
cts: $(FLOW)/8_cts/8_cts.odb
route: $(FLOW)/10_detailed_route/10_detailed_route.odb
eco: $(FLOW)/11_eco/11_eco.odb
leakage: $(FLOW)/12_leakage/12_leakage.odb

# the final database, DEF and netlist come from the finish stage; the GDS is merged with
# the kit's cell layouts, the macros staying empty because the kit has no layout of them
FINAL := $(FLOW)/final
CELL_GDS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
final: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FLOW)/13_finish/13_finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL)/$(TOP).def $@ --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(FLOW)/stack/tech.lef $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cells $(gds)) --allow-empty 'fake.*' > $(FINAL)/merge.log 2>&1 || { tail $(FINAL)/merge.log; exit 1; }

# views for the chip: timing views from constraints without the ports' driving cells, so that
# the chip's own drivers are counted once
HANDOFF ?= build/handoff
# the layout whose views are written; an ECO names its own (make eco-handoff)
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_DB ?= $(FLOW)/13_finish/13_finish.odb
HANDOFF_CONFIG ?= signoff/$(TOP).toml
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner)_arrival.tsv) \
  $(TOP).v $(TOP).spef $(TOP)_chains.txt \
  $(notdir $(SYNTH_SDC) $(SHIFT_SDC)) derive_stack.py
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner)_arrival.tsv) \
  $(HANDOFF)/$(TOP).lef $(HANDOFF_FINAL)/$(TOP).gds
	cp $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).v $(SYNTH_SDC) $(SHIFT_SDC) flow/derive_stack.py $(HANDOFF)/
	python3 scripts/scan_chains.py $(HANDOFF_FINAL)/$(TOP).v --order $(HANDOFF)/$(TOP)_chains.txt
	@cd $(HANDOFF) && missing=$$(for view in $(HANDOFF_VIEWS); do test -s $$view || echo $$view; done); \
	  if [ -n "$$missing" ]; then echo "handoff: missing views:" $$missing; exit 1; fi
$(HANDOFF)/views.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# parasitics extracted as the sign-off extracts them, which the router's own extraction
# missed by up to 15 ps on a path; the views are timed on them and they go to the chip
$(HANDOFF)/$(TOP).spef: $(HANDOFF_DB) flow/extract.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(HANDOFF_FINAL)/$(TOP).def FLOW_OUT=$@ openroad -exit -no_splash -threads $(FLOW_THREADS) flow/extract.tcl \
	  > $(HANDOFF)/extract.log 2>&1 || { tail $(HANDOFF)/extract.log; exit 1; }

# one session a corner, the slow one also writing the abstract; the model writer leaves the
# derates out of the delay arcs, which are derated after it
VIEW_HOOK := tools/view_timing.tcl
define write_views
	FLOW_IN=$(HANDOFF_FINAL)/$(TOP).odb FLOW_SPEF=$(HANDOFF)/$(TOP).spef FLOW_OUT=$(HANDOFF) FLOW_CORNER=$1 FLOW_HANDOFF_SDC=$(HANDOFF)/views.sdc \
	  FLOW_VIEW_HOOK=$(VIEW_HOOK) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/handoff_$1.log 2>&1 || { tail $(HANDOFF)/handoff_$1.log; exit 1; }
	python3 flow/derate_views.py $(HANDOFF)/$(TOP)_$1.lib --sdc $(HANDOFF)/views.sdc
endef
VIEW_INPUTS := $(HANDOFF_DB) $(HANDOFF)/$(TOP).spef $(HANDOFF)/views.sdc flow/handoff.tcl flow/derate_views.py \
  $(VIEW_HOOK)
$(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP).lef &: $(VIEW_INPUTS)
	$(call write_views,slow)
$(HANDOFF)/$(TOP)_%.lib: $(VIEW_INPUTS)
	$(call write_views,$*)

# the reference registers' arrivals, timed as the sign-off times the block
$(HANDOFF)/$(TOP)_%_arrival.tsv: $(HANDOFF)/$(TOP).spef $(SYNTH_SDC) flow/arrival.tcl
	FLOW_IN=$(HANDOFF_FINAL)/$(TOP).def FLOW_SPEF=$< FLOW_SDC=$(SYNTH_SDC) FLOW_CORNER=$* FLOW_OUT=$@ \
	  openroad -exit -no_splash -threads 2 flow/arrival.tcl > $(HANDOFF)/arrival_$*.log 2>&1 || { tail $(HANDOFF)/arrival_$*.log; exit 1; }

# The views are read back into a one-instance top at each corner and held to the block's own
# sign-off slack through its ports, within 2 ps either way. Timed as the sign-off times them, with
# a gate's inputs that carry one signal switching one at a time, the views of run r04 came
# within 0.8 ps of it; the rest is the top's port drivers and the tables' interpolation.
HANDOFF_SIGNOFF ?= build/so_slack
HANDOFF_CHECK ?= $(HANDOFF)_check
PORT_PATHS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/port_paths_$(corner).tsv)
.PHONY: handoff-check handoff-check-moved
handoff-check: handoff $(PORT_PATHS)
	python3 scripts/read_back.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --paths $(HANDOFF_CHECK) \
	  --out $(HANDOFF_CHECK) --tolerance 2 --pessimism 2
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_FINAL)/$(TOP).gds
	signoff run $(HANDOFF_CONFIG) --only slack --out $(HANDOFF_SIGNOFF) -j 8

# The sign-off lists the worst path of each end point only, which can leave out the worst path
# from a port, so the reference is the worst path through every port, timed on the sign-off's
# own netlist and parasitics with the functional constraints, one corner a session.
signoff_corner = $(if $(filter slow,$1),SS,$(if $(filter typical,$1),TT,FF))
$(HANDOFF_CHECK)/port_paths_%.tsv: $(HANDOFF_SIGNOFF)/report.json $(SYNTH_SDC) scripts/port_paths.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(HANDOFF_SIGNOFF)/layout/final.v FLOW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef \
	  FLOW_SDC=$(SYNTH_SDC) FLOW_CORNER=$* FLOW_OUT=$@ openroad -exit -no_splash -threads 1 scripts/port_paths.tcl \
	  > $(@D)/port_paths_$*.log 2>&1 || { tail $(@D)/port_paths_$*.log; exit 1; }
	@if grep -v STA-1212 $(@D)/port_paths_$*.log | grep "^\[WARNING\|^\[ERROR"; then exit 1; fi

# the check seen to fail: a copy of the slow view whose res_ready hold check is 3 ps lower,
# which the sign-off's path list alone would have passed
HANDOFF_MOVED ?= $(HANDOFF_CHECK)_moved
handoff-check-moved: handoff $(PORT_PATHS)
	@rm -rf $(HANDOFF_MOVED) && mkdir -p $(HANDOFF_MOVED)/views
	cp $(HANDOFF)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib \
	  $(HANDOFF)/$(TOP)_$(corner)_arrival.tsv) $(HANDOFF_MOVED)/views/
	python3 tests/cases/read_back/move_arc.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF_MOVED)/views/$(TOP)_slow.lib \
	  --pin res_ready --related clk_core --type hold_rising --ps -3
	@python3 scripts/read_back.py --views $(HANDOFF_MOVED)/views --signoff $(HANDOFF_SIGNOFF) --paths $(HANDOFF_CHECK) \
	  --out $(HANDOFF_MOVED) --tolerance 2 --pessimism 2 > $(HANDOFF_MOVED)/read_back.log; status=$$?; \
	  grep "^  \|^read back:" $(HANDOFF_MOVED)/read_back.log; \
	  if [ $$status -eq 1 ] && grep -q "^read back: FAIL" $(HANDOFF_MOVED)/read_back.log && \
	    [ "$$(grep -c '^  ' $(HANDOFF_MOVED)/read_back.log)" = 1 ] && \
	    grep -q "^  slow res_ready hold:" $(HANDOFF_MOVED)/read_back.log; then \
	    echo "handoff-check-moved: the check failed on the moved arc alone, as it must"; \
	  else echo "handoff-check-moved: the check did not fail on the moved arc alone"; exit 1; fi

# through global placement and scan stitching: constraint, macro and supply checks, each seen
# to catch a planted fault, then the stitched netlist against the rtl
CHECKED := $(FLOW)/6_scan_stitch/6_scan_stitch
flow-check: $(CHECKED).odb
	$(call run_checks,check_stage,$(CHECKED).odb,$(FLOW)/checks,$(SYNTH_SDC))
	$(call run_checks,check_stage,$(CHECKED).odb,$(FLOW)/checks,$(SHIFT_SDC))
	$(call run_checks,check_faults,$(CHECKED).odb,$(FLOW)/checks,$(SYNTH_SDC))
	$(call run_equivalence,$(CHECKED).v,$(realpath $(FLOW))/equivalence)
	cp $(CHECKED).def $(FLOW)/early.def

early: $(CHECKED).odb
	cp $(CHECKED).def $(FLOW)/early.def

layout-image: $(FINAL)/$(TOP).gds
	FLOW_PICTURE_DEF=$(FINAL)/$(TOP).def FLOW_PICTURE=$(FLOW)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail $(FLOW)/picture.log; exit 1; }
	convert $(FLOW)/layout.png -colors 8 -resize 800x PNG8:doc/layout.png

# the project's checks read the final outputs once they exist; the chain lengths come from
# the stitching stage, which is the last to change the chains
ifneq ($(wildcard $(FLOW)/final/$(TOP).def),)
CHECK_NETLIST ?= $(FLOW)/final/$(TOP).v
CHECK_DEF ?= $(FLOW)/final/$(TOP).def
CHECK_GDS ?= $(FLOW)/final/$(TOP).gds
CHECK_CHAIN_REPORT ?= $(FLOW)/6_scan_stitch/scan_stitch.log
endif
include scripts/checks.mk
include eco/eco.mk

# vectors and tests
.PHONY: vectors lint-rtl ci ci-model ci-lint ci-function ci-flow ci-early ci-floorplan

vectors:
	python3 -m model.vectors

# slang reads the RTL strictly, against the macro models and the kit's clock gate cell
LINT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LINT_CELLS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lint-rtl:
	@mkdir -p build/lint
	yosys -l build/lint/rtl.log -p 'read_liberty -lib $(LINT_CELLS)' \
	  -p 'read_slang --top $(TOP) $(foreach macro,$(MACROS),-v sim/$(macro).sv) $(LINT_FILES)'

# test steps of CI; .ci/run runs each prerequisite of ci in its own make call and counts them
ci: ci-model ci-lint ci-function ci-flow ci-early ci-floorplan

ci-model: stack
	python3 -m pytest -q model tests

ci-lint: lint-rtl

ci-function:
	signoff run signoff/rxe_engine.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8

ci-flow: flow-check

ci-early: early
	signoff run signoff/rxe_engine.toml --early $(FLOW)/early.def --out build/ci/early -j 8

ci-floorplan: $(CHECKED).odb
	python3 scripts/check_floorplan.py $(CHECKED).def --stack $(FLOW)/stack

# feed points of the grid for the drop check, copied from the grid stage
.PHONY: power-sources
power-sources: $(FLOW)/3_pdn/3_pdn.odb
	{ echo "# generated from the grid stage's feed points (flow/pdn.tcl) by make power-sources"; \
	  cat $(FLOW)/3_pdn/power_sources.toml; } > signoff/rxe_engine.power.toml

# the whole sign-off of the final layout, then the project's own checks; every step runs, and
# the target fails when any of them fails
SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_VIEWS := CHECK_NETLIST=$(FINAL)/$(TOP).v CHECK_DEF=$(FINAL)/$(TOP).def CHECK_GDS=$(FINAL)/$(TOP).gds
OWN_CHECKS := checks-hold checks-xprop checks-xprop-netlist checks-scan checks-slvt checks-clock checks-tracks checks-gds

# the own checks are single-threaded and run beside the sign-off, whose output follows them; the
# register-bank table reads the sign-off's power table and activity, so it runs last
SIGNOFF_FLAGS ?=
# four checks at a time: on this kind of machine (48 GB) a flat ASAP7 block of 90,000 cells took
# 36 GB at eight and one of 113,000 fitted at four, and the wide lanes hold about 100,000 cells
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff: final power-sources
	@failed=""; mkdir -p $(dir $(SIGNOFF_OUT)); \
	{ signoff run signoff/rxe_engine.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status; } & \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(FINAL_VIEWS) || failed="$$failed $$check"; \
	done; \
	echo "== floorplan"; \
	python3 scripts/check_floorplan.py $(FINAL)/$(TOP).def --stack $(FLOW)/stack --stage routed || failed="$$failed floorplan"; \
	wait; echo "== signoff"; cat $(SIGNOFF_OUT).log; \
	[ "$$(cat $(SIGNOFF_OUT).status)" = 0 ] || failed="$$failed signoff"; \
	echo "== register banks and gating rule"; \
	$(MAKE) --no-print-directory register-banks gating-rule BANKS_NETLIST=$(FINAL)/$(TOP).v BANKS_SIGNOFF=$(SIGNOFF_OUT) \
	  || failed="$$failed gating-rule"; \
	echo "== clock branches"; \
	$(MAKE) --no-print-directory checks-clock-branches CHECK_DEF=$(FINAL)/$(TOP).def \
	  CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || failed="$$failed clock-branches"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every step passed"
