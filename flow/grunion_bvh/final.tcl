source $::env(PROJECT_ROOT)/flow/grunion_bvh/corners.tcl

open_route_stage $::env(INPUT) $platform $abstract_dir
set build $::env(BUILD)

# EXTRACTION
# ASAP7 has one set of extraction rules, so both corners read the same parasitics, each with its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_top_spef $build/6_final.spef
read_top_spef $build/6_final.spef -corner SS
read_top_spef $build/6_final.spef -corner FF
unannotated_drivers

# REPORTS
report_stage $build/6_final.rpt
foreach corner {SS FF} {
  tee -append -file $build/6_final.rpt "report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1"
  tee -append -file $build/6_final.rpt "report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1"
}
tee -append -file $build/6_final.rpt {report_clock_skew -digits 1}
tee -append -file $build/6_final.rpt {report_clock_latency -digits 1}
