set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting RESET_LEVEL partition]
set mode [setting RESET_MODE func]
set corner [setting RESET_CORNER slow]
set top_out [file normalize [setting TOP_OUT build/signoff/mazaruni_rte]]
set quad_out [file normalize [setting QUAD_OUT build/signoff/rte_quadrant]]
set quad_views [file normalize [setting QUAD_VIEWS build/rte_quadrant/views]]
set reports [setting RESET_REPORTS ""]
set quadrants {u_quad_nw u_quad_ne u_quad_sw u_quad_se}
set tag "RESET $level $mode $corner"
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "$::tag problem: $text"
}

# with_output_to_variable swallows errors, so output is caught here and an
# error is raised again after its output is printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc warnings {text} { regexp -all -inline -line {^Warning.*$} $text }

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# instance names use both dividers: the partition netlist keeps "/" inside
# its escaped names and the top keeps "."
proc dotted {name} { string map {/ .} $name }

# corners as signoff names them
set corners {
  slow {extraction slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  fast {extraction fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}

# reset inputs and synchronizers
set top_ports {rst_n rst_quad_n[0] rst_quad_n[1] rst_quad_n[2] rst_quad_n[3] rst_tdc_n rst_out_n}
set top_synchronizers {u_rst_core u_rst_cfg u_rst_tdc_fifo u_rst_lane u_rst_out_fifo u_rst_stream}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  lappend top_synchronizers "g_stage\[$quadrant\].u_stage.u_quad_rst_sync"
}
set levels [dict create \
  partition [list rte_quadrant rst_n u_reset_sync] \
  top [list mazaruni_rte $top_ports $top_synchronizers] \
  flat [list mazaruni_rte $top_ports [concat $top_synchronizers [lmap instance $quadrants { string cat $instance/u_reset_sync }]]]]

if {[catch {
  if {![dict exists $levels $level]} { error "unknown level $level, expected one of [dict keys $levels]" }
  if {![dict exists $corners $corner]} { error "unknown corner $corner, expected one of [dict keys $corners]" }
  if {$mode ni {func shift}} { error "unknown mode $mode, expected func or shift" }
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists env($name)]} { error "$name is not set" }
  }
  lassign [dict get $levels $level] design default_ports default_synchronizers
  set reset_ports [setting RESET_PORTS $default_ports]
  set synchronizers [setting RESET_SYNCS $default_synchronizers]
  set extraction [dict get $corners $corner extraction]

  # files
  set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list $platform/[dict get $corners $corner cells].lib]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend libraries $sram_lib/${macro}_[dict get $corners $corner sram].lib
  }
  set netlists {}
  set spefs {}
  if {$level in {partition flat}} {
    lappend netlists $quad_out/layout/final.v
  }
  if {$level in {top flat}} {
    lappend netlists $top_out/layout/final.v
    lappend spefs {} $top_out/parasitics/$extraction.spef
  }
  if {$level eq "partition"} {
    lappend spefs {} $quad_out/parasitics/$extraction.spef
  }
  if {$level eq "flat"} {
    foreach instance $quadrants { lappend spefs $instance $quad_out/parasitics/$extraction.spef }
  }
  if {$level eq "top"} {
    lappend libraries $quad_views/rte_quadrant_$corner.lib
  }
  set sdc constraints/$design.$mode.sdc
  set missing {}
  foreach path [concat $libraries $netlists [dict values $spefs] [list $sdc]] {
    if {![file readable $path]} { lappend missing $path }
  }
  if {[llength $missing]} { error "missing [join [lsort -unique $missing] {, }]" }
  puts "$tag netlists [join $netlists { }]"
  puts "$tag parasitics [join [lsort -unique [dict values $spefs]] { }]"

  # design
  foreach library $libraries { read_liberty $library }
  foreach netlist $netlists { read_verilog $netlist }
  if {$level eq "flat"} {
    link_design -no_black_boxes $design
    foreach instance $quadrants {
      set cell [get_cells -quiet $instance]
      if {$cell eq "" || [get_property $cell ref_name] ne "rte_quadrant" || ![get_property $cell is_hierarchical]} {
        error "$instance is not linked as the rte_quadrant netlist"
      }
    }
  } else {
    link_design $design
  }

  # parasitics
  # a name that the reader can't find means a netlist and SPEF that don't
  # belong together, so every warning counts
  foreach {instance spef} $spefs {
    set path {}
    if {$instance ne ""} { set path [list -path $instance] }
    set messages [captured { read_spef {*}$path $spef }]
    puts -nonewline $messages
    if {[llength [warnings $messages]]} {
      problem "[llength [warnings $messages]] warnings while reading $spef [join $path]"
    }
  }

  # constraints
  set ::clock_tree_built 1
  set messages [captured { read_sdc $sdc }]
  puts -nonewline $messages
  # flat, the bound -to each quadrant's rst_n pin lands on a hierarchical pin.
  # The bound -from the reset ports covers the same paths, so that warning
  # alone is let pass
  set sdc_warnings [lsearch -all -inline -regexp -not [warnings $messages] \
    {'u_quad_(nw|ne|sw|se)/rst_n' is not a valid endpoint\.$}]
  if {[llength $sdc_warnings]} { problem "[llength $sdc_warnings] warnings while reading $sdc" }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1

  # reset pins
  # every asynchronous pin of a register, and at the top the partition's own
  # rst_n, which its view times with a setup arc
  set reset_pins {}
  foreach pin [all_registers -async_pins] { dict set reset_pins $pin 1 }
  if {$level eq "top"} {
    foreach instance $quadrants { dict set reset_pins [get_pins $instance/rst_n] 1 }
  }

  # sources
  set sources {}
  foreach name $reset_ports {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      problem "reset port $name not found"
      continue
    }
    dict set sources $name [list port $port]
  }
  set stages {}
  foreach cell [all_registers -cells] {
    if {[regexp {^(.*)\.(stage[12])\$} [dotted [get_full_name $cell]] -> owner stage]} {
      dict lappend stages $owner $stage $cell
    }
  }
  foreach name $synchronizers {
    set found {}
    if {[dict exists $stages [dotted $name]]} { set found [dict get $stages [dotted $name]] }
    if {[lsort [dict keys $found]] ne {stage1 stage2} || [llength $found] != 4} {
      problem "reset synchronizer $name not found as two stages"
      continue
    }
    set output [get_pins -of_objects [dict get $found stage2] -filter "direction == output"]
    if {[llength $output] != 1} {
      problem "reset synchronizer $name has [llength $output] outputs on its second stage"
      continue
    }
    set own_pins [lmap pin [get_pins -of_objects [dict values $found]] {
      if {![dict exists $reset_pins $pin]} continue
      set pin
    }]
    dict set sources $name [list synchronizer $output $own_pins [dict get $found stage2]]
  }

  # groups
  # fan-out is traced through disabled and constant arcs, so the groups are
  # the same in both modes. An endpoint behind a synchronizer belongs to its
  # group, and a port's own group keeps only what it reaches first
  proc reached {pin candidates} {
    set found {}
    foreach endpoint [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] {
      if {[dict exists $candidates $endpoint]} { dict set found $endpoint 1 }
    }
    return $found
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE}} { dict set data_pins $pin 1 }
  }
  set members {}
  set behind {}
  set read_as_data {}
  dict for {name source} $sources {
    lassign $source kind pin
    dict set members $name [reached $pin $reset_pins]
    if {$kind ne "synchronizer"} continue
    if {[dict size [dict get $members $name]] == 0} {
      dict set members $name [reached $pin $data_pins]
      dict set read_as_data $name 1
    }
    set behind [dict merge $behind [dict get $members $name]]
  }
  dict for {name source} $sources {
    if {[lindex $source 0] ne "port"} continue
    dict set members $name [dict filter [dict get $members $name] script {pin _} { expr {![dict exists $behind $pin]} }]
  }

  # reset inputs of each synchronizer
  set inputs {}
  dict for {name source} $sources {
    lassign $source kind pin own_pins
    if {$kind ne "synchronizer"} continue
    dict set inputs $name {}
    dict for {port port_source} $sources {
      if {[lindex $port_source 0] ne "port"} continue
      foreach own $own_pins {
        if {[dict exists $members $port $own]} { dict lappend inputs $name $port; break }
      }
    }
  }

  # parasitics on the reset nets
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation]} {
    error "unparsed report_parasitic_annotation output"
  }
  # the report escapes the dividers inside escaped names, get_full_name
  # does not
  set bare {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S.*)$} $line -> name]} { dict set bare [string map {\\ {}} $name] 1 }
  }
  set tree {}
  dict for {name source} $sources {
    foreach pin [get_fanout -from [lindex $source 1] -flat -trace_arcs all] {
      set pin_name [string map {\\ {}} [get_full_name $pin]]
      if {[dict exists $bare $pin_name]} { dict set tree $pin_name 1 }
    }
  }
  if {[dict size $tree]} {
    problem "[dict size $tree] drivers on the reset nets have no parasitics, for example [lrange [dict keys $tree] 0 2]"
  }

  # slack
  proc worst_by_pin {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
      set key [list [$end pin] [$end min_max]]
      set slack [$end slack]
      if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} continue
      dict set worst $key [list $slack [$end check_role] [expr {[$end is_path_delay] ? "max_delay" : "clock"}]]
    }
    return $worst
  }
  set endpoints {}
  dict for {name found} $members {
    if {![dict exists $read_as_data $name]} { set endpoints [dict merge $endpoints $found] }
  }
  set reset_worst {}
  if {[dict size $endpoints]} { set reset_worst [worst_by_pin -to [dict keys $endpoints]] }

  # one line per group
  dict for {name found} $members {
    lassign [dict get $sources $name] kind pin own_pins stage
    set worst $reset_worst
    set from {}
    # the top's own copy of each quadrant reset is read only as data, so such
    # a synchronizer is timed at the data pins that it reaches, by setup and
    # hold on the paths from its second stage or, in shift, from its inputs
    if {[dict exists $read_as_data $name]} {
      set from [list -from [concat $stage [lmap port [dict get $inputs $name] { get_ports $port }]]]
      set worst {}
      if {[dict size $found]} { set worst [worst_by_pin {*}$from -to [dict keys $found]] }
    }
    set fields [list group=$name kind=$kind source=[get_full_name $pin] \
      inputs=[expr {$kind eq "port" ? "" : [join [lsort [dict get $inputs $name]] +]}] \
      pins=[expr {[dict exists $read_as_data $name] ? "data" : "reset"}] endpoints=[dict size $found]]
    foreach {side label} {max recovery min removal} {
      set timed 0
      set least ""
      set where none
      set where_pin ""
      set roles {}
      set bounds {}
      dict for {endpoint _} $found {
        if {![dict exists $worst [list $endpoint $side]]} continue
        lassign [dict get $worst [list $endpoint $side]] slack role bound
        incr timed
        dict set roles $role 1
        dict set bounds $bound 1
        if {$least eq "" || $slack < $least} {
          set least $slack
          set where [get_full_name $endpoint]
          set where_pin $endpoint
        }
      }
      set figure [if {$least eq ""} { string cat none } else { ns $least }]
      lappend fields ${label}_timed=$timed $label=$figure ${label}_end=$where \
        ${label}_checks=[join [lsort [dict keys $roles]] +] ${label}_bound=[join [lsort [dict keys $bounds]] +]
      if {$least ne "" && $reports ne ""} {
        report_checks {*}$from -to $where_pin -path_delay $side -format full_clock_expanded -digits 3 \
          >> $reports/$level.$mode.$corner.rpt
      }

      # recovery (or setup) must be timed at every pin of a group, and removal
      # at all of them or at none, where the SDC waives it from the ports
      if {[dict size $found] == 0} continue
      if {$label eq "recovery" && $timed < [dict size $found]} {
        problem "$name: [expr {[dict size $found] - $timed}] of [dict size $found] pins have no recovery or setup check"
      }
      if {$label eq "removal" && $timed > 0 && $timed < [dict size $found]} {
        problem "$name: [expr {[dict size $found] - $timed}] of [dict size $found] pins have no removal or hold check"
      }
    }
    if {[dict size $found] == 0} { problem "$name: no timed pin in its fan-out" }
    puts "RESET level=$level mode=$mode corner=$corner [join $fields { }]"
  }
} message]} {
  problem "stopped: $message"
}

if {[llength $problems]} {
  puts "$tag FAIL, [llength $problems] problems"
  exit 1
}
puts "$tag PASS"
exit 0
