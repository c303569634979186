source $::env(SCRIPTS_DIR)/util.tcl

# With two corners loaded the fast model gets the slow corner's delays, so
# every session loads exactly one.
if {[llength $::env(CORNERS)] != 1} {
  error "views: a timing model needs one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $::env(VIEWS_RESULTS)/6_final.odb
set design [[ord::get_db_block] getName]
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef
read_sdc $::env(VIEWS_MODEL_SDC)

# The fakeregfiles have a typical view only, which both corners read, and
# write_timing_model drops the derates, so wherever an SRAM enters an arc it
# does so at typical delay without the 10% that sign-off adds.
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib
