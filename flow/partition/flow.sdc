#==============================================================================
# flow.sdc : dsc_partition constraints for implementation
#==============================================================================

# Functional clocks with the test and BIST controls left free, so that
# repair sees shift, capture and BIST paths in one pass.
source flow/partition/period.sdc
set mode_values {}

source flow/partition/partition.sdc
