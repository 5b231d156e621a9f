# Late ends of the placed design by cause (logic, wire or skew)
report_failing_paths -format tsv -slack_max 100 -max_count 40 -file $out_dir/reports/place_failing.tsv
