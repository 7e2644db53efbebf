source flow/common/open.tcl
source flow/common/report.tcl

# FILL
# Plain fillers only: the kit's decap cells break rule M1.b.
filler_placement $fill_masters
global_connect
check_placement

# REPORTS
set parasitics extraction
route_report 6_final 5_3_eco
save_stage 6_final
stage_timing_reports 6_final
