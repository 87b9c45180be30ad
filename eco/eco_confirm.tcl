# ECO 1 check of the router's rules in a small box around each new marker

# The database does not change between the checks, so one session serves every box.
read_db $::env(ECO_CHECK_DB)
set index 0
foreach box $::env(ECO_CHECK_BOXES) {
  set report $::env(ECO_CHECK_REPORT)_$index.rpt
  drt::check_drc -box $box -output_file $report -marker_name eco1_$index
  if { ![file exists $report] } {
    utl::error FLW 934 "ECO check of box $index wrote no report"
  }
  incr index
}
