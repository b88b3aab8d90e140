set corner $::env(AGREEMENT_CORNER)
set out $::env(CHECK_OUT)
set stage_corner $corner
set stage_tree_built 1
source checks/read_stage.tcl

# ENDPOINT SLACK
set kind [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $kind -format end -group_path_count 1000000 -endpoint_path_count 1 \
  > $out/sta_[string tolower $corner]_$kind.txt
puts "timer_agreement: sta $corner done"
