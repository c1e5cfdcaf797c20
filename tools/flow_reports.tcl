# the place-and-route tool's own report of the failing paths, by register
# and by cause (logic, wire or skew), beside the stage's timing reports
report_failing_paths -max_count 40 -scene slow -file $::env(REPORTS_DIR)/$::env(STAGE)_failing.rpt
