# Filler cells

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage route

# Fill the gaps in the rows
# Plain fillers only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
