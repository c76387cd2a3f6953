# ============================================================================
# abstract.sdc  dsc_top constraints for its timing views
# ============================================================================

# Functional mode without port drivers. write_timing_model would fold the
# driver's delay into every input arc, and the chip sees its own drivers.
set port_drivers 0
source flow/top/func.sdc
