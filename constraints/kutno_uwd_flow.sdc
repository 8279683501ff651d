# Kutno-UWD implementation constraints

source [file join [file dirname [info script]] kutno_uwd_func.sdc]

# Free the scan enable
# Placement and repair then see the shift paths at the functional clock, and those get their hold
# buffers too. test_mode stays at 0: in shift the resets are held, so its bypass paths exist in no mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_reference -max 5.0 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0.0 [get_ports scan_en]
