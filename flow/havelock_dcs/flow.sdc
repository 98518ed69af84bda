source $::env(FUNC_SDC)

# Scan enable is left free in the flow, so that paths into the scan inputs
# get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
