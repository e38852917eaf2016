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
