# ECO 1 check of the router's rules on the region it changed

# The detailed router keeps its own copy of the design once it has run, so each check runs in a
# session of its own on the database just written.
read_db $::env(ECO_CHECK_DB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco1
if { ![file exists $::env(ECO_CHECK_REPORT)] } {
  utl::error FLW 931 "ECO check wrote no report"
}
