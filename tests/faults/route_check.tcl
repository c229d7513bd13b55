# The router's check-only pass on a routed DEF, as the final stage runs it
# Run by the router with DEF_FILE and DRC_REPORT (and LANE_VIEWS at the top).

source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_def $::env(DEF_FILE)
detailed_route -check_only -output_drc $::env(DRC_REPORT)
