source $::env(BME_FUNC_SDC)

# The flow leaves scan_en free, so that its net gets a buffer tree and the scan paths
# are timed at speed. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
