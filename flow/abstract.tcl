# Abstract of the final layout, as the hand-off writes it

# The outline check compares a grade's abstract with release 2.0's. This
# session writes the abstract alone, with the hand-off's command and options,
# from a routed database for which no sign-off run is at hand.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_db $results/final.odb
file mkdir $results/abstract
write_abstract_lef -bloat_occupied_layers $results/abstract/$design_name.lef
puts "abstract: wrote $results/abstract/$design_name.lef"
