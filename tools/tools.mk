# tool commands of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck
FLOW_THREADS ?= 8
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# High effort also builds at medium and keeps the better by its estimate. On release 1.6's RTL
# it gave 98,635 cells where medium gave 103,957, whose 102,840 without buffers and ties were
# over the ceiling of 100,000 (runs r16j and r16q)
SYNTH_EFFORT ?= high
SYNTH_CELL_LIBS = $(foreach vt,R L,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# synthesis: $(call run_synth,netlist folder)
define run_synth
	@mkdir -p $1
	@echo "synthesis of $(TOP) into $1"
	@SYNTH_OUT=$1 SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=$(TOP) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(RTL)" SYNTH_INCLUDE=rtl SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(FLOW)/stack/tech.lef SYNTH_SET_RC=$(FLOW)/stack/setRC.tcl \
	SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $1/synth.log 2>&1 || { tail -20 $1/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $1/synth.log || true
endef

# the router's own repair settings, read by the stages from the clock tree on after their
# database, and its effort and port buffers, read by every stage
REPAIR_HOOK ?= tools/repair.tcl
STAGE_HOOK ?= tools/stage.tcl

# one stage of the layout: $(call run_stage,script,input database,stage folder)
define run_stage
	@mkdir -p $3
	@echo "stage $1 into $3"
	@FLOW_IN=$2 FLOW_OUT=$3 FLOW_REPAIR_HOOK=$(REPAIR_HOOK) FLOW_STAGE_HOOK=$(STAGE_HOOK) $(PNR_RUN) flow/$1.tcl > $3/$1.log 2>&1 || { grep -v "INFO ODB" $3/$1.log | tail -20; exit 1; }
endef

# layout checks, with a constraint file: $(call run_checks,script,database,folder,constraints)
define run_checks
	@mkdir -p $3
	@FLOW_IN=$2 FLOW_OUT=$3 FLOW_CHECK_SDC=$4 $(PNR_RUN) flow/$1.tcl > $3/$1_$(notdir $(basename $4)).log 2>&1; \
	status=$$?; grep -h "^check \|^  \|^fault " $3/$1_$(notdir $(basename $4)).log; exit $$status
endef

# equivalence of a netlist with the rtl: $(call run_equivalence,netlist,folder)
# The checker takes no path through a link and no input in its working folder, so it runs in
# the real build folder with its inputs one level down. Scan outputs leave both designs.
EQUIVALENCE_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
define run_equivalence
	@rm -rf $2 && mkdir -p $2/in
	@echo "equivalence of $1 with the rtl in $2"
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $2/in/findings.txt -o $2/in/reference.v $(RTL) > $2/reference.log 2>&1 || { tail $2/reference.log; exit 1; }
	@python3 flow/strip_ports.py $1 $2/in/netlist.v --port scan_out
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	  -e 's|@HINTS@|$(realpath $(FLOW)/synth/stages)|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  tools/equivalence.yaml > $2/job.yaml
	@cd $2 && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef
