# Andijan-LSU final timing at one corner in one mode

source [file join [file dirname [info script]] corner_timing.tcl]
set report_dir $::env(REPORT_DIR)
set name ${mode}_$corner

# Report setup and hold at this corner, the worst paths of the corner's own check, and the electrical limits
report_tns -digits 2 > $report_dir/final_tns_$name.txt
report_worst_slack -max -digits 2 >> $report_dir/final_tns_$name.txt
report_worst_slack -min -digits 2 >> $report_dir/final_tns_$name.txt
set path_delay [dict get {ss max ff min} $corner]
report_checks -path_delay $path_delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format end \
    > $report_dir/final_paths_$name.txt
report_checks -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $report_dir/final_paths_$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical_$name.txt
report_clock_skew -setup -digits 1 > $report_dir/final_skew_$name.txt

# Print the line that the stage's summary collects
puts [format "final: %s at %s, setup %.2f ps, hold %.2f ps, tns %.2f ps, %d slew, %d capacitance and %d fanout violations" \
    $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
