#==============================================================================
# abstract.sdc : dsc_partition constraints for its timing views
#==============================================================================

# The views carry no port driver. write_timing_model would fold the driver's
# delay into every input arc, and the top sees its own drivers anyway.
source flow/partition/period.sdc
set mode_values  {}
set port_drivers 0

source flow/partition/partition.sdc
