# DESIGN
foreach lef $::env(CLOCK_CTRL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_CTRL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_CTRL_SOURCE)
link_design bream_ftc

# ENVIRONMENT
# The port drivers and loads of the mode constraints, set before the parasitics are read. The
# delays are nominal for the corner, without the on-chip variation derates.
source [file join $::env(CLOCK_CTRL_CONSTRAINTS) environment.tcl]
unset_timing_derate

# PARASITICS
read_spef $::env(CLOCK_CTRL_SPEF)
report_parasitic_annotation -report_unannotated

# DELAYS
write_sdf -gzip -no_timestamp -digits 3 $::env(CLOCK_CTRL_SDF)
puts "SDF written: $::env(CLOCK_CTRL_SDF)"
