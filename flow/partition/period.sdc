#==============================================================================
# period.sdc : dsc_partition functional clock periods
#==============================================================================

# PIX_PERIOD in the environment sets another pixel period for a trial. Every
# pixel-clock budget of partition.sdc is a fraction of it.
set pix_period  10.0
if {[info exists ::env(PIX_PERIOD)]} {
  set pix_period $::env(PIX_PERIOD)
}
set acq_period  20.0
