lassign $argv out_dir holes threads units
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# LIBRARIES
# Slow corner in three threshold flavours. The macros come last, because the first file sets the units.
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Every flop must have a scan twin (SDFH) for the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
# Registers keep their RTL names and polarity so that the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set sources [concat $root/rtl/ftc_pkg.sv [lsearch -all -inline -not [lsort [glob $root/rtl/*.sv]] */ftc_pkg.sv]]
read_rtl -top bream_ftc -parameter HOLES=$holes {*}$sources

# A count by unit keeps the unit modules apart. The netlist for the flow is flat.
if {$units eq "units"} {
    set_keep_hierarchy {ftc_ingress ftc_merge ftc_scoreboard* ftc_formatter ftc_stats ftc_regs ftc_clocking}
}

read_sdc $root/constraints/func.sdc

# Kit cells in the clock and scan wrappers stay as instantiated.
set_dont_touch [get_cells -hierarchical {*u_clocking.* *u_scan_out_gate*}]

synthesize -stages $out_dir/stages

# REPORTS
report_results
report_checks -path_count 20 > $out_dir/timing.rpt
if {$units eq "units"} {
    stat > $out_dir/units.rpt
} else {
    stat > $out_dir/cells.rpt
}
write_netlist $out_dir/bream_ftc.v
