# Shift-mode hold endpoints of the routed top at one corner, written as "pin slack_ps" for each endpoint whose hold
# slack is under the margin. Run by sta from the ECO stage.
foreach lib $::env(ECO_SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_SHIFT_NETLIST)
link_design jmm_top
read_spef $::env(ECO_SHIFT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO shift hold: worst slack $worst ps"
set stream [open $::env(ECO_SHIFT_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN)] {
  puts $stream "[get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]"
  incr count
}
close $stream
puts "ECO shift hold: $count endpoints under $::env(HOLD_SLACK_MARGIN) ps"
