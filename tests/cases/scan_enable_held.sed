# Mode shift as it was before scan_en was timed: scan_en held high by case
# analysis, so no path from it is timed (tests/scan_enable_bad_inputs.sh)
/^set_clock_uncertainty -hold/a\
set_case_analysis 1 [get_ports scan_en]
