source constraints/func.sdc

# The flow leaves scan_en free, so that the shift paths get hold repair along
# with the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
