source $::env(PROJECT_ROOT)/flow/grunion_bvh/corners.tcl

open_route_stage $::env(INPUT) $platform $abstract_dir
set build $::env(BUILD)
set_routing_layers -signal M2-M7 -clock M6-M7

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check finds nothing to repair.
check_antennas

# DETAILED ROUTE
# The router stops after ROUTE_PASSES passes, or earlier without markers. Its first three passes route every net
# again, and only from the fourth does it rip up around its markers: in run top-65 the passes left 31,151, 12,174,
# 11,459, 2,580 and 1,202, in 79 minutes on 12 threads.
detailed_route -output_drc $build/6_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}] -verbose 1
write_db $build/6_route.odb
