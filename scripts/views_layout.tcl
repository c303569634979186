source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEWS_RESULTS)/6_final.odb
set design [[ord::get_db_block] getName]

# abstract
# Every layer is blocked over the whole block, since M2 to M7 carry its
# signals and M8 and M9 its grid.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef

# netlist
# Fillers, decaps and taps have no logic and are left out. The Liberty must be
# loaded here, since it is what tells them from logic cells.
set physical_only [find_physical_only_masters]
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/$design.v
puts "views: $design netlist without [llength $physical_only] physical-only masters"
