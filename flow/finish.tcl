source flow/settings.tcl
load_corners 10 shift

# FILL
# Plain fill cells only, since the decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_power.v

extract_corners $stage_dir/final.spef
set report $stage_dir/final_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -digits 3 -sort_by_slack -group_path_count 5 -format end >> $report
report_checks -path_delay min -digits 3 -sort_by_slack -group_path_count 5 -format end >> $report
report_design_area >> $report
