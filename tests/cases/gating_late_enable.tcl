set gate [lindex $gates 0]
if { $gate eq "" } {
  puts "FAIL gating table: no functional gate to delay"
  exit 1
}

# Its enable must settle one clock edge earlier, as if it arrived a whole period late.
set_multicycle_path 0 -setup -to [sta::find_pin $gate/ENA]
puts "enable of $gate due one period early"
