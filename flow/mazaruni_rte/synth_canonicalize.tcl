# Slang gives each quadrant instance the quadrant's local parameters, which
# OpenROAD's netlist reader rejects on a black box, so they are dropped here.
set quadrants [tee -q -s result.string dump t:rte_quadrant]
set names [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $quadrants]]
foreach name $names {
  if {[string match parameter* [string trim $name]]} continue
  setparam -unset $name t:rte_quadrant
}
puts "quadrant parameters dropped: [join [lsearch -all -inline -not -glob $names *parameter*]]"
