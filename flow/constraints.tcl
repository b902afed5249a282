source $::env(BME_FUNC_SDC)

# The flow leaves scan_en free, so that its net gets a buffer tree and the scan paths
# get hold repair. Each sign-off mode holds it by case analysis. It changes only
# between shift and capture at 100 MHz, so the flow gives it no budget of its own
# at 1 GHz; the clock gates' SE setup is otherwise the worst path of the block.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
