proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set task [setting HANDOFF_TASK]
set sdc [file normalize [setting HANDOFF_SDC]]
set helper [setting HANDOFF_HELPER]
set corner [setting HANDOFF_CORNER]
set role [setting HANDOFF_ROLE]
set mode [setting HANDOFF_MODE]
set spef [setting HANDOFF_SPEF]
set out [open [setting HANDOFF_OUT] w]

proc emit {args} { puts $::out [join $args \t] }

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return inf }
  return [format %.6f $value]
}

proc read_parasitics {} {
  if {$::spef eq ""} return
  set divider /
  set handle [open $::spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $::spef
  sta::set_path_divider /
}

# design, as sign-off reads it
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
foreach library [setting HANDOFF_LIBERTY] { read_liberty $library }
if {[setting HANDOFF_DATABASE] ne ""} {
  read_db [setting HANDOFF_DATABASE]
} else {
  read_verilog [setting HANDOFF_NETLIST]
  link_design [setting HANDOFF_TOP]
}
read_parasitics

namespace eval ::handoff {
  # innermost line of the SDC that led to this call
  proc site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc} {
        return [dict get $frame line]
      }
    }
    return 0
  }

  proc pin_name {pin} { sta::get_full_name [sta::get_port_pin_error pin $pin] }

  # one port delay as words: flags, option values by name, the delay, the objects
  proc delay {command args} {
    set words {}
    set positional {}
    for {set at 0} {$at < [llength $args]} {incr at} {
      set word [lindex $args $at]
      switch -- $word {
        -clock {
          set clock [lindex $args [incr at]]
          lappend words -clock [sta::get_name [sta::get_clock_warn clock $clock]]
        }
        -reference_pin { lappend words -reference_pin [pin_name [lindex $args [incr at]]] }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} { lappend words $word } else { lappend positional $word }
        }
      }
    }
    lassign $positional value objects
    set ports {}
    set pins {}
    foreach pin [sta::get_port_pins_error objects $objects] {
      if {[$pin is_top_level_port]} { lappend ports [sta::get_full_name $pin] } else { lappend pins [sta::get_full_name $pin] }
    }
    lappend words value:$value
    if {[llength $ports]} { lappend words ports:[join $ports " "] }
    if {[llength $pins]} { lappend words pins:[join $pins " "] }
    ::emit delay [site] $command {*}$words
    uplevel 1 [list ::sta::$command {*}$args]
  }
}

# command spans of the SDC
if {$task eq "record"} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    if {$command eq ""} { set first $number }
    append command $line \n
    if {[info complete $command] && ![regexp {(^|[^\\])(\\\\)*\\$} $line]} {
      emit command $first $number
      set command ""
    }
  }
}

# record
# The SDC sources the helper again, which defines its procedures anew, so
# the wrappers are put back after every source.
proc ::handoff::install {} {
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info procs ::$name] eq "" || [string match *::handoff::* [info body ::$name]]} continue
    catch {rename ::handoff::$name {}}
    rename ::$name ::handoff::$name
    proc ::$name args [format {::handoff::asked %s $args} $name]
  }
}

proc ::handoff::asked {name arguments} {
  set result [::handoff::$name {*}$arguments]
  if {$name eq "at_mean_arrival"} {
    set pin [expr {[llength $result] > 2 ? [pin_name [lindex $result 3]] : ""}]
    ::emit arrival [site] [lindex $result 1] $pin
  } else {
    ::emit mean [site] [lindex $arguments 0] $result
  }
  return $result
}

if {$task eq "record"} {
  ::handoff::install
  rename ::source ::handoff::source
  proc ::source {args} {
    catch {uplevel 1 [list ::handoff::source {*}$args]} result options
    ::handoff::install
    return -options $options $result
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    interp alias {} ::$command {} ::handoff::delay $command
  }
}

# constraints
# The block's SDC sources the helper itself, and it is read from the project
# root with sign-off's variables, as sign-off reads it.
if {$helper ne ""} {
  source $helper
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
}

# the written SDC takes its reference pins by corner
if {$helper ne ""} {
  uplevel #0 [list source $sdc]
} else {
  set ::rte_corner $corner
  read_sdc $sdc
}

if {$task eq "figures"} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A query during the SDC leaves each net's reduced model behind, which a
  # later set_load does not reach, so the parasitics are read again as
  # sign-off does.
  read_parasitics

  foreach side {max min} {
    emit figure "worst $side" [ns [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

    # port path groups
    foreach {label option objects} [list from_inputs -from [all_inputs -no_clocks] to_outputs -to [all_outputs]] {
      set worst {}
      foreach end [sta::find_timing_paths $option $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set group "$label [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}] [$end check_role]"
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
      }
      dict for {group slack} $worst { emit figure "$side $group" [ns $slack] }
    }

    # every port
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      emit figure "$side port [get_full_name $port]" [ns [get_property $port slack_$side]]
    }
  }
}
emit end
close $out
exit 0
