source [file join [file dirname [info script]] pin_order_util.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PIN_ORDER_DEF)

set channel [open $::env(PIN_ORDER_OUT) w]
puts $channel "# Port order by die edge of $::env(PIN_ORDER_SOURCE), written by make pin-order"
foreach line [pin_order_of_block [ord::get_db_block]] {
  puts $channel $line
}
close $channel
