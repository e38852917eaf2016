# the project's own sign-off checks, beside what the sign-off command measures

TOP ?= rxe_engine
FLOW ?= build/flow
CHECKS ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL ?= $(wildcard rtl/rxe_pkg.sv) $(sort $(filter-out rtl/rxe_pkg.sv,$(wildcard rtl/*.sv)))
PYTHON_EXE ?= python3
MACRO_MODELS := sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv

include tools/checks.mk

# the newest stage outputs, unless named on the command line
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
CHECK_NETLIST ?= $(call newest,$(FLOW)/[0-9]*_*/*.v)
CHECK_DEF ?= $(call newest,$(FLOW)/[0-9]*_*/*.def)
CHECK_GDS ?= $(call newest,$(FLOW)/*.gds $(FLOW)/[0-9]*_*/*.gds)
CHECK_SPEF ?=
CHECK_LYT ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CHECK_STACK ?= $(FLOW)/stack
CHECK_CHAIN_REPORT ?= $(wildcard $(dir $(CHECK_NETLIST))scan_stitch.log)
CHECK_ABSTRACT ?= build/handoff/$(TOP).lef
TRACKS_RST ?= doc/tracks.rst

.PHONY: checks checks-hold checks-slvt checks-clock checks-clock-branches checks-tracks checks-gds checks-abstract checks-xprop checks-xprop-netlist checks-scan checks-test

checks: checks-hold checks-slvt checks-clock checks-tracks checks-gds checks-xprop checks-xprop-netlist checks-scan

# half the 4,639 hold buffers of release 1.1
HOLD_BUFFER_LIMIT ?= 2300
checks-hold:
	python3 scripts/hold_count.py $(or $(CHECK_DEF),no-def) --limit $(HOLD_BUFFER_LIMIT)

checks-slvt:
	python3 scripts/slvt_share.py $(or $(CHECK_NETLIST),no-netlist)

checks-clock:
	@mkdir -p $(CHECKS)/clock_tree
	@FLOW_PLATFORM=$(PLATFORM_DIR) CLOCK_STACK=$(CHECK_STACK) CLOCK_OUT=$(CHECKS)/clock_tree \
	  CLOCK_DEF=$(or $(CHECK_DEF),no-def) $(if $(CHECK_SPEF),CLOCK_SPEF=$(CHECK_SPEF)) \
	  openroad -exit -no_splash scripts/clock_tree.tcl > $(CHECKS)/clock_tree/clock_tree.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^$$" $(CHECKS)/clock_tree/clock_tree.log | tail -8; exit $$status

# skew by branch: registers behind a clock gate, on the free tree, and the macro clock pins; a DEF
# without parasitics is timed on placement estimates
checks-clock-branches:
	@mkdir -p $(CHECKS)/clock_branches
	@FLOW_PLATFORM=$(PLATFORM_DIR) CLOCK_STACK=$(CHECK_STACK) CLOCK_OUT=$(CHECKS)/clock_branches \
	  CLOCK_DEF=$(or $(CHECK_DEF),no-def) $(if $(CHECK_SPEF),CLOCK_SPEF=$(CHECK_SPEF),CLOCK_ESTIMATE_LAYER=$(call setting,clock_wire_layer)) \
	  openroad -exit -no_splash -threads 4 scripts/clock_branches.tcl > $(CHECKS)/clock_branches/clock_branches.log 2>&1; \
	  status=$$?; grep "^corner\|^slow\|^fast\|^clock branches" $(CHECKS)/clock_branches/clock_branches.log; exit $$status

# the table is written into doc/ for the README only from a routed DEF
checks-tracks:
	python3 scripts/track_table.py $(or $(CHECK_DEF),no-def) --lef $(CHECK_STACK)/tech.lef --rst $(TRACKS_RST)

checks-gds:
	$(PYTHON_EXE) scripts/gds_layers.py $(or $(CHECK_GDS),no-gds) --lyt $(CHECK_LYT)

# the abstract against the derived stack, the planned pins and the block's routing layers
setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/settings.tcl)
checks-abstract:
	$(PYTHON_EXE) scripts/abstract_check.py $(CHECK_ABSTRACT) --stack $(CHECK_STACK)/tech.lef --plan doc/plan/floorplan.rst \
	  --cover $(call setting,routing_layers) --margin $(call setting,core_margin)

$(CHECKS)/cells/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

checks-xprop: $(CHECKS)/cells/cells.v
	@mkdir -p $(CHECKS)/xprop_rtl
	@printf '%s\n' $(RTL) $(MACRO_MODELS) tb/rxe_xprop_tb.sv > $(CHECKS)/xprop_rtl/sources.f
	$(call run_sim,rxe_xprop_tb,$(CHECKS)/xprop_rtl/sources.f,$(CHECKS)/cells/cells.v,$(CHECKS)/xprop_rtl/sim.log)

checks-xprop-netlist: $(CHECKS)/cells/cells.v
	@test -f "$(CHECK_NETLIST)" || { echo "x propagation: cannot run: no netlist '$(CHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS)/xprop_netlist
	@echo "x propagation in $(CHECK_NETLIST)"
	@printf '%s\n' $(CHECK_NETLIST) $(MACRO_MODELS) tb/rxe_xprop_tb.sv > $(CHECKS)/xprop_netlist/sources.f
	$(call run_sim,rxe_xprop_tb,$(CHECKS)/xprop_netlist/sources.f,$(CHECKS)/cells/cells.v,$(CHECKS)/xprop_netlist/sim.log)

# the stitching log's lengths, where the log lies beside the netlist, must agree with the traced chains
checks-scan: $(CHECKS)/cells/cells.v
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(or $(CHECK_NETLIST),no-netlist) --plusargs $(CHECKS)/scan/chains.plusargs \
	  $(if $(CHECK_CHAIN_REPORT),--report $(CHECK_CHAIN_REPORT))
	@printf '%s\n' $(CHECK_NETLIST) $(MACRO_MODELS) tb/rxe_scan_tb.sv > $(CHECKS)/scan/sources.f
	$(call run_sim,rxe_scan_tb,$(CHECKS)/scan/sources.f,$(CHECKS)/cells/cells.v,$(CHECKS)/scan/sim.log,$$(cat $(CHECKS)/scan/chains.plusargs))

checks-test:
	python3 -m pytest -q tests/test_checks.py

# hold buffers and power of a layout and of its sign-off run; the final stage is timed on
# the newest extraction of the eco stage (the leakage stage changes no wire), an earlier one on placement estimates
BREAKDOWN_LAYOUT ?= $(FLOW)
BREAKDOWN_SIGNOFF ?= build/signoff/$(TOP)
BREAKDOWN_STAGE ?= 13_finish
BREAKDOWN_SPEF ?= $(if $(filter 12_finish 13_finish,$(BREAKDOWN_STAGE)),$(or $(call newest,$(BREAKDOWN_LAYOUT)/11_eco/*.spef),no-spef))
BREAKDOWN_OUT ?= build/breakdown

.PHONY: breakdown
breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	@FLOW_STACK=$(BREAKDOWN_LAYOUT)/stack BREAKDOWN_LAYOUT=$(BREAKDOWN_LAYOUT) BREAKDOWN_STAGE=$(BREAKDOWN_STAGE) \
	  BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) BREAKDOWN_OUT=$(BREAKDOWN_OUT) \
	  $(PNR_RUN) scripts/hold_breakdown.tcl > $(BREAKDOWN_OUT)/hold_$(BREAKDOWN_STAGE).log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING\|^read \|generated-by" $(BREAKDOWN_OUT)/hold_$(BREAKDOWN_STAGE).log; exit $$status
	python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --limits signoff/$(TOP).limits.toml

# register banks of a finished layout: clock gates, the workload's hold shares (an RTL run of the
# bench's workload with a dump of every bank) and clock-pin power from its sign-off run
BANKS_NETLIST ?= $(CHECK_NETLIST)
BANKS_SIGNOFF ?= build/signoff/$(TOP)
BANKS_POWER ?= $(BANKS_SIGNOFF)/power/instances.tsv
BANKS_ACTIVITY ?= $(BANKS_SIGNOFF)/activity/activity.tcl
BANKS_LIBS ?= $(foreach vt,RVT LVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
BANKS_CLOCK_SLEW_PS ?= 40
BANKS_TEST ?= +test=workload +cases=tests/cases +period_ns=1.25
BANKS_OUT ?= build/register_banks
BANKS_RST ?= $(BANKS_OUT)/register_banks.rst

.PHONY: register-banks
register-banks: $(CHECKS)/cells/cells.v
	@test -f "$(BANKS_NETLIST)" || { echo "register banks: cannot run: no netlist '$(BANKS_NETLIST)'"; exit 1; }
	@mkdir -p $(BANKS_OUT)
	python3 scripts/register_banks.py dump $(BANKS_NETLIST) --out $(BANKS_OUT)/banks_dump.sv --vcd $(BANKS_OUT)/workload.vcd
	@printf '%s\n' $(RTL) $(MACRO_MODELS) tb/rxe_engine_tb.sv $(BANKS_OUT)/banks_dump.sv > $(BANKS_OUT)/sources.f
	$(call run_sim_dump,rxe_engine_tb,$(BANKS_OUT)/sources.f,$(CHECKS)/cells/cells.v,rxe_banks_dump,$(BANKS_OUT)/workload.log,$(BANKS_TEST) +banks_vcd=$(BANKS_OUT)/workload.vcd)
	python3 scripts/register_banks.py table $(BANKS_NETLIST) --power $(BANKS_POWER) --activity $(BANKS_ACTIVITY) \
	  --vcd $(BANKS_OUT)/workload.vcd $(foreach lib,$(BANKS_LIBS),--lib $(lib)) --clock-slew-ps $(BANKS_CLOCK_SLEW_PS) \
	  --rst $(BANKS_RST) --csv $(BANKS_OUT)/register_banks.csv

# targeted mutants of the list-limit lines (status 8'h07) on the main tree's RTL, each in its own
# copy under build/list_limit_mutants; a bench that did not finish fails the target
.PHONY: list-limit-mutants
list-limit-mutants:
	bash scripts/list_limit_mutants.sh

# setup and hold slack at every clock gate's enable, and each gate's clock against its flip-flops'
GATES_LAYOUT ?= $(FLOW)
GATES_DB ?= $(GATES_LAYOUT)/13_finish/13_finish.odb
GATES_SPEF ?= $(or $(call newest,$(GATES_LAYOUT)/11_eco/*.spef),no-spef)
GATES_OUT ?= build/gate_slack

.PHONY: gate-slack
gate-slack:
	@mkdir -p $(GATES_OUT)
	@FLOW_STACK=$(GATES_LAYOUT)/stack GATES_DB=$(GATES_DB) GATES_SPEF=$(GATES_SPEF) GATES_OUT=$(GATES_OUT) \
	  $(PNR_RUN) scripts/gate_slack.tcl > $(GATES_OUT)/gate_slack.log 2>&1; \
	  status=$$?; grep "^gate slack" $(GATES_OUT)/gate_slack.log; exit $$status

# every register of the RTL against the same register of an earlier commit's RTL, in every cycle of the
# bench runs of design.json (or the LOCKSTEP_RUNS named), but for the registers listed as allowed to differ;
# the commit is named on each call, since a change that moves a register to another cycle fails by design
LOCKSTEP_BASE ?=
LOCKSTEP_RTL ?= $(RTL)
LOCKSTEP_STALE ?= tests/cases/lockstep_stale.txt
LOCKSTEP_RUNS ?=
LOCKSTEP_TIMEOUT_S ?= 600
LOCKSTEP_OUT ?= build/lockstep/check
LOCKSTEP_DESIGN ?= design.json

.PHONY: lockstep
lockstep: $(CHECKS)/cells/cells.v
	@test -n "$(LOCKSTEP_BASE)" || { echo "lockstep: cannot run: name the commit to compare with, LOCKSTEP_BASE=COMMIT"; exit 1; }
	python3 scripts/lockstep.py prepare $(LOCKSTEP_RTL) --base $(LOCKSTEP_BASE) --stale $(LOCKSTEP_STALE) --out $(LOCKSTEP_OUT) \
	  $(foreach file,$(MACRO_MODELS) tb/rxe_engine_tb.sv,--keep $(file))
	python3 scripts/lockstep.py run --out $(LOCKSTEP_OUT) --design $(LOCKSTEP_DESIGN) --timeout $(LOCKSTEP_TIMEOUT_S) $(if $(LOCKSTEP_RUNS),--only $(LOCKSTEP_RUNS)) \
	  --sim "$(call sim_beside,rxe_engine_tb,$(LOCKSTEP_OUT)/sources.f,$(CHECKS)/cells/cells.v,rxe_lockstep)"

# the core's cycles by cause (tb/rxe_cycle_causes.sv beside the bench) on the backreference run and the
# workload, tabulated per rule of the timed files by scripts/cycle_causes.py
CAUSES_OUT ?= build/cycle_causes

.PHONY: cycle-causes
cycle-causes: $(CHECKS)/cells/cells.v
	@mkdir -p $(CAUSES_OUT)
	@printf '%s\n' $(RTL) $(MACRO_MODELS) tb/rxe_engine_tb.sv tb/rxe_cycle_causes.sv > $(CAUSES_OUT)/sources.f
	$(call sim_beside,rxe_engine_tb,$(CAUSES_OUT)/sources.f,$(CHECKS)/cells/cells.v,rxe_cycle_causes) \
	  +test=backref > $(CAUSES_OUT)/backref.log 2>&1; grep "^FIGURE\| PASS$$\| FAIL$$" $(CAUSES_OUT)/backref.log
	$(call sim_beside,rxe_engine_tb,$(CAUSES_OUT)/sources.f,$(CHECKS)/cells/cells.v,rxe_cycle_causes) \
	  +test=workload > $(CAUSES_OUT)/workload.log 2>&1; grep "^FIGURE\| PASS$$\| FAIL$$" $(CAUSES_OUT)/workload.log
	python3 scripts/cycle_causes.py $(CAUSES_OUT)/backref.log --file backref_timed.vec --out $(CAUSES_OUT)/backref_timed.rst
	python3 scripts/cycle_causes.py $(CAUSES_OUT)/workload.log --file workload.vec --out $(CAUSES_OUT)/workload.rst

# predicted cycles of the timed files for lanes of several widths, from the model's lists
.PHONY: predict-throughput
predict-throughput:
	PYTHONPATH=. python3 scripts/predict_throughput.py --file backref_timed
	PYTHONPATH=. python3 scripts/predict_throughput.py --file workload --widths 2,5

# the register-bank table of a layout held to the gating rule and gate count of Power and clocking
.PHONY: gating-rule
gating-rule:
	python3 scripts/check_gating_rule.py $(BANKS_OUT)/register_banks.csv --chapter doc/plan/power.rst --netlist $(BANKS_NETLIST)

# the flow's timing of the final layout against the sign-off's: on the flow's own parasitics, on the
# sign-off's, and on the sign-off's with the gates' inputs timed one at a time as the sign-off does
GAP_SIGNOFF ?= build/signoff/$(TOP)
GAP_OUT ?= build/timing_gap

.PHONY: timing-gap
timing-gap:
	@echo "== the flow's parasitics"; $(MAKE) --no-print-directory gate-slack GATES_OUT=$(GAP_OUT)/flow
	@echo "== the sign-off's parasitics"; $(MAKE) --no-print-directory gate-slack GATES_OUT=$(GAP_OUT)/signoff \
	  GATES_SPEF=$(GAP_SIGNOFF)/parasitics/SS.spef GATES_SPEF_FAST=$(GAP_SIGNOFF)/parasitics/FF.spef
	@echo "== the sign-off's parasitics, inputs one at a time"; $(MAKE) --no-print-directory gate-slack \
	  GATES_OUT=$(GAP_OUT)/signoff_single GATES_SPEF=$(GAP_SIGNOFF)/parasitics/SS.spef \
	  GATES_SPEF_FAST=$(GAP_SIGNOFF)/parasitics/FF.spef GATES_HOOK=$(VIEW_HOOK)
