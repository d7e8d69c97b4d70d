# Fill, the final database, and timing on extracted parasitics

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set reports $::env(PNR_REPORTS)

# Fill
# Each gap takes fill of its neighbours' threshold flavour, so every flavour's
# decaps and fillers are offered.
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage

# Timing on extracted parasitics
# Hold is reported in the flow mode and setup in the functional mode.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
tee -file $reports/final_summary.rpt {report_worst_slack -min}
tee -file $reports/final_timing.rpt {report_checks -path_delay min -group_path_count 20 -format full_clock_expanded}
use_mode func
tee -append -file $reports/final_summary.rpt {report_worst_slack -max}
tee -append -file $reports/final_summary.rpt {report_tns}
tee -append -file $reports/final_summary.rpt {report_design_area}
tee -append -file $reports/final_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $reports/final_timing.rpt {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded}
write_endpoint_slacks $reports/final_endpoints.txt
