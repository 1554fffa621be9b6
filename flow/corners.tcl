source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# One corner and one mode in each session, as sign-off times them.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $stage_dir/final.odb
set_thread_count $threads
file mkdir $stage_dir/corners
read_corner_parasitics $stage_dir/final.spef $corner $stage_dir/corners/$mode
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

set report [open $stage_dir/corners/${mode}_$corner.txt w]
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  puts $report "$mode $corner [string trim $text]"
}
close $report
