set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# cell libraries first, since the first one sets the units, macros last
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) { read_lef $lef }
flow_source $::env(SYNTH_SET_RC)

set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so that the rtl check and the scan count see them
set_register_policy keep
# modules stay as groups of cells, so that every cell name begins with its unit
set_keep_hierarchy -all -across
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) $::env(SYNTH_RTL)

if {[info exists ::env(SYNTH_FLOORPLAN_DEF)] && [file exists $::env(SYNTH_FLOORPLAN_DEF)]} {
  read_def $::env(SYNTH_FLOORPLAN_DEF)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the clock gates of the rtl stay, also one that is always on
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -provable -stages $out/stages -removed $out/removed.txt

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
