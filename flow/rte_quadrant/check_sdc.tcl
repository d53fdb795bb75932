# mode constraints on the synthesized netlist, failing on any warning
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]

if {[regexp {\[(WARNING|ERROR) } $messages]} {
  puts "constraints in $::env(CHECK_SDC) do not read clean"
  exit 1
}
if {![check_setup]} {
  puts "check_setup is not clean under $::env(CHECK_SDC)"
  exit 1
}
