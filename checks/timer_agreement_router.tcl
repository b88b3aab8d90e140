set input_db $::env(CHECK_DB)
set ::clock_tree_built 1
source flow/load_corners.tcl
set out $::env(CHECK_OUT)
set tag $::env(AGREEMENT_TAG)

# PARASITICS
# The stage's own file serves both corners, as the kit has one set of rules. The constraints are
# read again once it is in, so that the port delays count from the arrivals that it gives.
foreach scene {ss ff} {
  read_spef -corner $scene $::env(STAGE_SPEF)
}
read_modes $::env(STAGE_SPEF)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(STAGE_SPEF)
}

# ENDPOINT SLACK
# The nets that the file lacks (the tie cells' nets) are listed in the log, and timing is brought up
# to date before the reports, so that its messages stay out of them.
report_parasitic_annotation
puts "timer_agreement: $tag worst setup [worst_slack -max] ps, worst hold [worst_slack -min] ps"
report_checks -path_delay max -corner ss -format end -group_path_count 1000000 -endpoint_path_count 1 \
  > $out/${tag}_ss_max.txt
report_checks -path_delay min -corner ff -format end -group_path_count 1000000 -endpoint_path_count 1 \
  > $out/${tag}_ff_min.txt
report_checks -path_delay max -corner ss -from [get_ports rst_n] -to [get_ports miss_valid] \
  -format full_clock_expanded > $out/${tag}_feedthrough.rpt
puts "timer_agreement: $tag done"
