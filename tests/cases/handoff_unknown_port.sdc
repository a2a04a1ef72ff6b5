# Deliberate fault for scripts/handoff_check.sh --case: a test-mode port
# under a name that neither level has
set_case_analysis 0 [get_ports scan_mode]
