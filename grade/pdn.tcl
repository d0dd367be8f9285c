# POWER GRID OF THE 1.0 GHZ GRADE
# The release's grid (flow/pdn.tcl) with three changes for the grade's 17% more current, whose
# static drop must stay within 1.0% per rail: M9 straps at half the pitch, so that each M8 strap
# is fed twice as often, the register files' own M5 straps at half the pitch, which doubles
# the vias from their M4 supply bars, and the core's M5 straps at half the pitch. The SRAM clock
# buffers sit at the ends of the top rows beside the north register files, which one M5 strap at
# the release's pitch leaves short of supply.
# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries no straps, so that signals keep it. M6 and M8 both run east to west, so M8 reaches
# down to the M5 straps through via stacks where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Grade: pitch 2.7 (5.4 in the release)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
# An M8 strap over an M5 strap leaves an M6 pad as tall as the M8 strap, and M6 allows 0.64 um
# at most across its direction, so M8 comes as narrow straps at twice the pitch.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 0.576 -pitch 5.4 -offset 2.7
# Grade: pitch 10.8 (21.6 in the release)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing of V6 and V8, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# Their supply pins are M4 bars across the full width: M5 straps over each macro tie them to M6.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
# Grade: pitch 0.81 (1.62 in the release)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.81 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Each register file draws several mW through its own M5 straps. Via stacks straight up to the
# M8 straps over the macro keep that current off the thin M6 straps around it.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
