#==============================================================================
# func.sdc : dsc_partition functional mode
#==============================================================================

source flow/partition/period.sdc
set mode_values {scan_enable 0 test_mode 0 mbist_mode 0}

source flow/partition/partition.sdc
