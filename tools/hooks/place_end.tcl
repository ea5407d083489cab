report_failing_paths -format tsv -max_count 200 -file $build/reports/${stage_name}_failing.tsv
