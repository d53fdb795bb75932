# write_abstract_lef and write_timing_model escape the brackets of every bus
# bit, and the Liberty view has no bus groups. OpenROAD then matches no LEF pin
# to a Liberty pin, and Yosys and OpenSTA find no bus port for the RTL's
# connections. These copies drop the escapes and group the bits into buses.

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc bus_liberty {text} {
  # pin groups of the cell, found by brace depth
  set cell_start [string first "  cell (" $text]
  set pins {}
  set position $cell_start
  while {[regexp -start $position -indices {\n    pin\("([^"]+)"\) \{} $text match name_span]} {
    set start [expr {[lindex $match 0] + 1}]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} { incr depth }
      if {$char eq "\}" && [incr depth -1] == 0} break
    }
    lappend pins [list [string range $text {*}$name_span] $start $index]
    set position $index
  }
  if {![llength $pins]} { error "no pin groups found" }

  # bits by bus name
  set buses [dict create]
  set scalars ""
  foreach pin $pins {
    lassign $pin name start end
    if {[regexp {^(.+)\\\[([0-9]+)\\\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit [string range $text $start $end]]
    } else {
      append scalars "[string range $text $start $end]\n"
    }
  }

  # one array type and one bus group for each
  set types ""
  set groups ""
  dict for {bus bits} $buses {
    set width [expr {[tcl::mathfunc::max {*}[lmap entry $bits {lindex $entry 0}]] + 1}]
    if {$width != [llength $bits]} { error "$bus has [llength $bits] bits, not $width" }
    append types "  type (${bus}_bus) {\n    base_type : array;\n    data_type : bit;\n"
    append types "    bit_width : $width;\n    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n    downto : true;\n  }\n"
    regexp {direction : (\w+);} [lindex $bits 0 1] -> direction
    append groups "    bus (\"$bus\") {\n      bus_type : ${bus}_bus;\n      direction : $direction;\n"
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit body
      regsub {^    pin\("[^"]+"\)} $body "      pin(\"$bus\[$bit\]\")" body
      append groups "$body\n"
    }
    append groups "    }\n"
  }

  set head [string range $text 0 [expr {$cell_start - 1}]]
  set cell [string range $text $cell_start [expr {[lindex $pins 0 1] - 1}]]
  set tail [string range $text [expr {[lindex $pins end 2] + 1}] end]
  return $head$types$cell$scalars$groups$tail
}

lassign $argv views copies
file mkdir $copies
write_text $copies/rte_quadrant.lef [string map {"\\\[" "\[" "\\\]" "\]"} [read_text $views/rte_quadrant.lef]]
foreach corner {typ slow fast} {
  write_text $copies/rte_quadrant_$corner.lib [bus_liberty [read_text $views/rte_quadrant_$corner.lib]]
}
