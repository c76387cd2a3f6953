#==============================================================================
# bist.sdc : dsc_partition memory BIST mode
#==============================================================================

source flow/partition/period.sdc
set mode_values {scan_enable 0 test_mode 0 mbist_mode 1}

source flow/partition/partition.sdc
