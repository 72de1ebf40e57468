# Setup repair on the placed design, then legalize again

estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 200
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
