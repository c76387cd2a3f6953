#==============================================================================
# extract.tcl : parasitics of a routed level per corner
#==============================================================================

set results $::env(RESULTS_DIR)
set stage   $::env(EXTRACT_STAGE)

read_db $results/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $results/${stage}_typ.spef

#------------------------------------------------------------------------------
# Corner copies
#------------------------------------------------------------------------------

# The kit's rules are nominal. The slow and fast copies scale capacitance
# by the spread of the kit's other rule sets (+12% and -12%), as sign-off's
# own extraction does.
set file [open $results/${stage}_typ.spef]
set text [read $file]
close $file

foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $results/${stage}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
