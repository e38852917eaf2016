# simulator commands of the project's own checks

SIM_TOOL ?= poppy
CHECK_THREADS ?= 2

# four-state run of a bench from x: $(call run_sim,bench,source list,cell library or empty,log,plusargs)
# The kit's cell models are read with their specify blocks off, so every cell switches at once
# and the benches need no timing.
define run_sim
	@mkdir -p $(dir $4)
	@$(SIM_TOOL) sim -f $2 $(if $3,-v $3 -nospecify) --top $1 --threads $(CHECK_THREADS) $5 > $4 2>&1; \
	status=$$?; grep -h "^ERROR\|^FIGURE\|^chain \|unknown at\| PASS$$\| FAIL$$" $4 | head -40; \
	if grep -q " PASS$$" $4; then exit $$status; fi; grep -q " FAIL$$" $4 || echo "no verdict in $4"; exit 1
endef

# the bench's run with a second top module that writes a dump:
# $(call run_sim_dump,bench,source list,cell library,dump top,log,plusargs)
# The run must end with the bench's own verdict; the dump is written by the second top.
define run_sim_dump
	@mkdir -p $(dir $5)
	@$(SIM_TOOL) sim -f $2 -v $3 -nospecify --top $1 --top $4 +vcd_arrays --threads $(CHECK_THREADS) $6 > $5 2>&1; \
	status=$$?; grep -h "^ERROR\|^FIGURE\| PASS$$\| FAIL$$" $5 | head -20; \
	if grep -q " PASS$$" $5; then exit $$status; fi; grep -q " FAIL$$" $5 || echo "no verdict in $5"; exit 1
endef

# the bench beside a second top module, for a script that adds each run's plusargs, keeps the log and
# gives the verdict: $(call sim_beside,bench,source list,cell library,second top)
sim_beside = $(SIM_TOOL) sim -f $2 -v $3 -nospecify --top $1 --top $4 --threads $(CHECK_THREADS)
