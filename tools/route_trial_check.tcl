# ============================================================================
# route_trial_check.tcl : the router's report of crowded places, trial route
# ============================================================================
# Sourced by the trial global route, which names the report in ${report}

check_routability -allow_congestion -report_file ${report}_crowded.rpt
