# Extraction of a routed layout in OpenROAD

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# Extract at the nominal corner; the caller scales the capacitance for its own corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $env(EXTRACT_SPEF)
puts "extract: wrote $env(EXTRACT_SPEF)"
