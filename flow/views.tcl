# Hand-off views

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the libraries of one corner alone. With two corners in a session, the model of the
# fast corner takes the slow corner's clock-to-output delays and hides hold misses above.
set corner_key [string toupper $corner]
read_liberty $::env(CELL_${corner_key}_LIB)
foreach lib $::env(MACRO_${corner_key}_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb

# Read the functional constraints with the built tree, less the drivers of the input
# ports. The top level drives the pins with its own cells, and a driving cell here would
# be counted into every arc of the model.
set ::clock_tree_built 1
set sdc_file [open $::env(SDC_FILE) r]
set sdc_text [read $sdc_file]
close $sdc_file
set view_sdc $views/${design}_view.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $sdc_file
read_sdc $view_sdc
read_spef $build/final.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
