foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# WORST PATHS
report_checks -path_delay min_max -format end -group_path_count 1

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name bream_ftc $::env(VIEW_LIBERTY)
