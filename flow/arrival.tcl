source [file join [file dirname [info script]] settings.tcl]
set corner $::env(FLOW_CORNER)

# the block as its sign-off times it: one corner, the functional constraints with their drivers
read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] { read_liberty $lib }
read_def $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Each port budget counts from the register whose clock arrives nearest the mean, which a
# timing model can't carry, so its early and late arrival go beside the views.
set arrival [open $::env(FLOW_OUT) w]
puts $arrival "# clock\treference pin\tmean ps\tearly ps\tlate ps"
foreach clock {clk_core clk_pb} {
  set pin [lindex [at_mean_arrival $clock] end]
  puts $arrival [format "%s\t%s\t%.2f\t%.2f\t%.2f" $clock [get_full_name $pin] [mean_clock_arrival $clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival
