# ECOs on the frozen release layout. The RTL, model, testbench and vector changes of an ECO
# stand as patches in eco/NAME/, applied to a copy under the build folder; the main tree's
# rtl/, model/, tb/ and tests/cases/ stay as the release has them.

# make eco-... ECO=NAME, with the ECO's patches in eco/NAME/ and its sign-off configuration in
# signoff/rxe_engine_eco.toml
ECO ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(wildcard eco/$(ECO)/*.patch),)
$(error no ECO patches in eco/$(ECO)/; name the ECO with ECO=NAME)
endif
endif
ECO_DIR ?= build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*.vec))
ECO_RTL = $(ECO_SRC)/rtl/rxe_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/rxe_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src eco-synth

# the patched copy: the main tree's files, then each patch in name order
eco-src: $(ECO_SRC)/design.json
$(ECO_DIR)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) design.json scripts/eco_design.py FORCE
	$(content_sum)
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb $(ECO_SRC)/ && rm -rf $(ECO_SRC)/model/__pycache__
	cp tests/cases/*.vec $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --root $(ECO_SRC) --out $@

# the patched RTL, synthesized as the release's RTL is; the sign-off proves the ECO netlist
# against this netlist and against the patched RTL
eco-synth: $(ECO_DIR)/synth/$(TOP).v
# the copy's RTL is the main tree's with the RTL patch, so only those decide the netlist
$(ECO_DIR)/synth/synth.sum: $(FLOW)/stack/stack.sum $(RTL) eco/$(ECO)/rtl.patch $(SYNTH_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_sum)
$(ECO_DIR)/synth/$(TOP).v: RTL = $(ECO_RTL)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/synth.sum | $(ECO_SRC)/design.json $(FLOW)/stack/tech.lef
	$(call run_synth,$(ECO_DIR)/synth)

# the logic to add: the routed netlist of the release against the resynthesized one
.PHONY: eco-cone eco-layout
eco-cone: $(ECO_DIR)/cone/plan.tcl
ECO_CHANGED := $(wildcard eco/$(ECO)/changed.txt)
$(ECO_DIR)/cone/cone.sum: $(FLOW)/13_finish/13_finish.sum $(ECO_DIR)/synth/synth.sum scripts/eco_cone.py $(ECO_CHANGED) FORCE
	$(content_sum)
$(ECO_DIR)/cone/plan.tcl: $(ECO_DIR)/cone/cone.sum | $(FINAL)/$(TOP).gds $(ECO_DIR)/synth/$(TOP).v
	python3 scripts/eco_cone.py $(FINAL)/$(TOP).v $(ECO_DIR)/synth/$(TOP).v \
	  $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) $(foreach lib,$(SYNTH_MACRO_LIBS),--macro-lib $(lib)) \
	  --def $(FINAL)/$(TOP).def $(foreach file,$(ECO_CHANGED),--changed $(file)) --hold scan_en=0 --skip-port 'scan_out*' --limit 150 --out $(ECO_DIR)/cone/plan.json --tcl $@ \
	  > $(ECO_DIR)/cone/cone.log 2>&1 || { tail $(ECO_DIR)/cone/cone.log; exit 1; }
	@head -1 $(ECO_DIR)/cone/cone.log

# the patch on the release's final database: cells, places, clock leaves, scan links, routes, fill
eco-layout: $(ECO_DIR)/final/$(TOP).gds
$(ECO_DIR)/1_patch/1_patch.sum: $(ECO_DIR)/cone/cone.sum flow/eco_patch.tcl flow/eco_settings.tcl flow/common.tcl flow/settings.tcl flow/corners.tcl FORCE
	$(content_sum)
$(ECO_DIR)/1_patch/eco_patch.odb: export FLOW_ECO_PLAN = $(ECO_DIR)/cone/plan.tcl
$(ECO_DIR)/1_patch/eco_patch.odb: $(ECO_DIR)/1_patch/1_patch.sum | $(ECO_DIR)/cone/plan.tcl
	$(call run_stage,eco_patch,$(FINAL)/$(TOP).odb,$(ECO_DIR)/1_patch)
$(ECO_DIR)/final/$(TOP).gds: $(ECO_DIR)/1_patch/eco_patch.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/final/$(TOP).def $@ --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(FLOW)/stack/tech.lef $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cells $(gds)) --allow-empty 'fake.*' > $(ECO_DIR)/final/merge.log 2>&1 || { tail $(ECO_DIR)/final/merge.log; exit 1; }

# The ECO's vector files are written by its patched model and stand as a patch against the
# main tree's tests/cases. The generator runs in a copy of its own, with every patch but the
# vector patch applied, and writes into that copy's tests/cases, which starts as the main
# tree's so that no locked file can be dropped. eco-cases-check fails when the committed
# patch is not what the generator writes now.
ECO_CASES := $(ECO_DIR)/cases
ECO_CASES_PATCH := eco/$(ECO)/cases.patch

.PHONY: eco-cases eco-cases-patch eco-cases-check

eco-cases:
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/a/tests/cases $(ECO_CASES)/b/tests/cases
	cp tests/cases/*.vec $(ECO_CASES)/a/tests/cases/
	cp tests/cases/*.vec $(ECO_CASES)/b/tests/cases/
	cp -r rtl model tb $(ECO_CASES)/b/ && rm -rf $(ECO_CASES)/b/model/__pycache__
	for patch in $(filter-out $(ECO_CASES_PATCH),$(ECO_PATCHES)); do \
	  patch -s -d $(ECO_CASES)/b -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_CASES)/b && python3 -m model.vectors > ../vectors.log
	cd $(ECO_CASES) && { diff -ruN a/tests/cases b/tests/cases > raw.patch; test $$? -le 1; }
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(ECO_CASES)/raw.patch > $(ECO_CASES)/cases.patch

eco-cases-patch: eco-cases
	cp $(ECO_CASES)/cases.patch $(ECO_CASES_PATCH)

eco-cases-check: eco-cases
	@if ! cmp -s $(ECO_CASES)/cases.patch $(ECO_CASES_PATCH); then \
	  echo "eco-cases-check: $(ECO_CASES_PATCH) is not what the generator writes; make eco-cases-patch writes it"; \
	  diff $(ECO_CASES_PATCH) $(ECO_CASES)/cases.patch | head -20; exit 1; fi
	@echo "eco-cases-check: $(ECO_CASES_PATCH) is what the generator writes"

# the ECO's sign-off and own checks, on the ECO layout and the patched RTL, as for the release
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_VIEWS := CHECKS=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/final/$(TOP).v CHECK_DEF=$(ECO_DIR)/final/$(TOP).def \
  CHECK_GDS=$(ECO_DIR)/final/$(TOP).gds CHECK_CHAIN_REPORT= TRACKS_RST=$(ECO_DIR)/checks/tracks.rst
.PHONY: eco-signoff
eco-signoff: eco-layout eco-src power-sources
	@failed=""; mkdir -p $(dir $(ECO_SIGNOFF_OUT)) $(ECO_DIR)/checks; \
	{ signoff run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(ECO_SIGNOFF_OUT).status; } & \
	for check in $(filter-out checks-xprop,$(OWN_CHECKS)); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_VIEWS) || failed="$$failed $$check"; \
	done; \
	echo "== checks-xprop"; \
	$(MAKE) --no-print-directory checks-xprop $(ECO_VIEWS) RTL="$(ECO_RTL)" || failed="$$failed checks-xprop"; \
	echo "== floorplan"; \
	python3 scripts/check_floorplan.py $(ECO_DIR)/final/$(TOP).def --stack $(FLOW)/stack --stage routed || failed="$$failed floorplan"; \
	wait; echo "== signoff"; cat $(ECO_SIGNOFF_OUT).log; \
	[ "$$(cat $(ECO_SIGNOFF_OUT).status)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every step passed"

# views of the ECO layout for the chip, and their read-back against its own sign-off slack
.PHONY: eco-handoff eco-handoff-check
ECO_HANDOFF := HANDOFF=$(ECO_DIR)/handoff HANDOFF_FINAL=$(ECO_DIR)/final HANDOFF_DB=$(ECO_DIR)/1_patch/eco_patch.odb \
  HANDOFF_CONFIG=signoff/$(TOP)_eco.toml HANDOFF_SIGNOFF=build/so_slack_eco
eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
eco-handoff-check: eco-layout
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)
