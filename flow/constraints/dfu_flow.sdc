source $::env(DFU_FLOW)/constraints/dfu_func.sdc

# MODE
# Case analysis removed: the flow leaves scan_en free, so that the shift paths between scan flops are timed
# at the functional period and get hold repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
