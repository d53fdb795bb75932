source $::env(FLOW_DIR)/plan.tcl

# Each group of the top's logic is fenced into its part of the floorplan.
# The placer keeps every other cell out of a fence, so each one leaves a free
# margin along the core edge and towards its neighbours, where port, repair
# and clock buffers can go.
set margin 10.0
set target 0.6
# The lane FIFOs are flop arrays of 32 words under their pins. Their fences
# are denser than the target, so that the lane select logic below them gets
# room for its wiring: at 0.7 the lane select fence held 66% of cells and
# global routing left 86 units of overflow inside it.
set lane_target 0.8
set block [ord::get_db_block]

# groups by register name, without the netlist's escapes, first match
# first; the spine holds the southern quadrants' registers each way (the
# upper halves of the crossbar's outputs, since the northern quadrants' bank
# registers carry the same output names), and the
# active configuration sets feed all four quadrants, so they sit with the
# crossbar. Allocation reads the quadrants' staged ready and taken counts and
# the stop controllers' grant enables in the cycle that it grants, so those
# registers join the lane select logic; left free, the first placement put
# the staging registers in the south band beside the merge, 3 mm from the
# allocator. The staged result counts and reset flags feed only the merge.
# The lane FIFOs' read pointers and write pointer synchronizers move with the
# windows, since the window's head register steps the read pointer in its
# cycle, and so do their urgent flags, which the allocator reads in the cycle
# that it grants: left in the lane fences, the eight flags lay at the fences'
# feet from x = 430 um to 2,750 um, and placement drew bank 2's ready logic
# 1.4 mm west of its register (-1.44 ns after the tree). The storage, its
# read multiplexer and the clk_tdc side stay under the lane pins (see
# below). The windows hold the per-bank queues, which the
# allocator and the crossbar's bank multiplexers read in the same cycle.
set patterns [list \
  spine {^u_crossbar\.(ev_valid\[[4-7]\]|ev_data\[(9[2-9]|1[0-9][0-9])\]|quad_res_ack\[([89]|1[0-5])\]|back_[a-z]+\[)} \
  register_file {^u_(axi_regs|status_counts|clk_div|rst_cfg)\.} \
  stream {^(u_(merge|out_fifo|rst_out_fifo|rst_stream)\.|g_stage\[[0-3]\]\.u_stage\.(count|in_reset)[\[$])} \
  lane_select {^((g_lane\[[0-7]\]\.u_window|u_allocator|u_crossbar|u_barrier|u_cfg_sets|g_stop\[[0-3]\]\.u_stop|g_lane\[[0-7]\]\.u_fifo\.u_write_sync)\.|g_lane\[[0-7]\]\.u_fifo\.(read_bin|read_gray|urgent)[\[$]|g_stage\[[0-3]\]\.u_stage\.(ready|ready_prev|taken|reset_seen_n|done|u_quad_rst_sync\.))}]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend patterns lane_$lane "^g_lane\\\[$lane\\\]\\.u_(port|fifo)\\."
}

set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict set member $inst $group
      break
    }
  }
}

# Synthesis leaves no name on the gates, so each gate joins the group that
# most of its loads belong to, working back from the registers. Registers
# outside every pattern stay free.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $member $inst] || [dict exists $registers $inst]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && [dict exists $member $other]} { dict incr votes [dict get $member $other] }
      }
    }
    if {![dict size $votes]} continue
    dict set member $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set changed 1
  }
}

# A gate whose cone reaches more than one group joins the group of the
# registers that feed it, where they all lie in one group and that group is
# among those it reaches: its own group's paths then stay local, and the
# others cross once, as they must. By loads alone, the trailer push, which
# the merge shares with the lane statistics, went to the north band with the
# eight lanes' loads, and the merge's own lost test crossed the die twice in
# its cycle. Ports, macros and free registers count as sources of their own.
proc cone_sources {inst} {
  global cone_member cone_registers cone_sources
  if {[dict exists $cone_sources $inst]} { return [dict get $cone_sources $inst] }
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { dict set found port 1 }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[[$driver getMaster] isBlock]} {
        dict set found macro 1
      } elseif {[dict exists $cone_registers $driver]} {
        dict set found [expr {[dict exists $cone_member $driver] ? [dict get $cone_member $driver] : "free"}] 1
      } else {
        foreach key [cone_sources $driver] { dict set found $key 1 }
      }
    }
  }
  dict set cone_sources $inst [dict keys $found]
  return [dict keys $found]
}
proc cone_sinks {inst} {
  global cone_member cone_registers cone_sinks
  if {[dict exists $cone_sinks $inst]} { return [dict get $cone_sinks $inst] }
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { dict set found port 1 }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      if {[[$load getMaster] isBlock]} {
        dict set found macro 1
      } elseif {[dict exists $cone_registers $load]} {
        dict set found [expr {[dict exists $cone_member $load] ? [dict get $cone_member $load] : "free"}] 1
      } else {
        foreach key [cone_sinks $load] { dict set found $key 1 }
      }
    }
  }
  dict set cone_sinks $inst [dict keys $found]
  return [dict keys $found]
}
# the procedures read the grouping through globals, since the flow sources
# this script inside a procedure
set ::cone_member $member
set ::cone_registers $registers
set ::cone_sources [dict create]
set ::cone_sinks [dict create]
set moved 0
foreach inst [dict keys $member] {
  if {[dict exists $registers $inst]} continue
  set from [cone_sources $inst]
  set to [cone_sinks $inst]
  if {[llength $from] != 1 || [llength $to] < 2} continue
  set group [lindex $from 0]
  if {$group ne [dict get $member $inst] && $group in $to && [dict exists $patterns $group]} {
    dict set member $inst $group
    incr moved
  }
}
puts "regions: $moved gates moved to the group that feeds them"

# The read multiplexer of each lane FIFO sits with its storage, so that one
# word per lane crosses to the lane select fence in place of the storage
# bits. Its gates read only the lane's storage and its read pointer. Left
# with the lane select logic, the multiplexer put 908 nets of each lane
# across the corridor (79 once it moved), and the detailed route of trial 5
# stalled where they crossed under lane 3.
set ::cone_member $member
foreach inst [dict keys $registers] {
  if {[regexp {^g_lane\[([0-7])\]\.u_fifo\.read_bin[\[$]} [string map {\\ {}} [$inst getName]] -> lane]} {
    dict set ::cone_member $inst read_$lane
  }
}
set ::cone_sources [dict create]
set read_moved 0
dict for {inst group} $member {
  if {$group ne "lane_select" || [dict exists $registers $inst]} continue
  set from [lsort [cone_sources $inst]]
  set lanes [lsearch -all -inline -regexp $from {^lane_[0-7]$}]
  if {[llength $lanes] != 1} continue
  set lane [string range [lindex $lanes 0] 5 end]
  if {$from eq [list lane_$lane] || $from eq [list lane_$lane read_$lane]} {
    dict set member $inst lane_$lane
    incr read_moved
  }
}
puts "regions: $read_moved read multiplexer gates moved to their lane"

set used [dict create]
dict for {inst group} $member {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set used $group [expr {([dict exists $used $group] ? [dict get $used $group] : 0) + $area}]
}
foreach {group pattern} $patterns {
  if {![dict exists $used $group]} { error "group $group: no register matches $pattern" }
}

# north band: lane FIFOs under their pins in the upper part, the register
# file at the west end and the lane select logic centred over the spine below,
# each as wide as its cells need at its target density
set lane_span $::env(LANE_SPAN)
set lane_area [tcl::mathfunc::max {*}[lmap lane {0 1 2 3 4 5 6 7} {dict get $used lane_$lane}]]
set band_split [expr {$core_y1 - 1.5 * $margin - $lane_area / ($lane_target * ($lane_span - $margin))}]
set band_bottom [expr {$band_y + $::env(QUAD_CHANNEL) / 2.0}]
# A corridor free of fences runs across the band between the lane fences and
# the fences below them. Repair buffers on the way from the spine to the test
# pins at the north end of the east edge need it: with the lower fences
# ending 10 um under the lane fences, they found room only in the gaps between
# fences, and the path to scan_out[31] stayed at -0.556 ns after repair at
# global route. With the corridor it placed at -0.21 ns worst slack (see the
# top's run record of release 1.1).
set corridor 20.0
set lower_top [expr {$band_split - $margin / 2 - $corridor}]
set lower_height [expr {$lower_top - $band_bottom}]
set file_x1 [expr {$core_x0 + $margin + [dict get $used register_file] / ($target * $lower_height)}]
set select_half [expr {[dict get $used lane_select] / ($target * $lower_height) / 2}]
set select_x0 [expr {max($file_x1 + $margin, $center_x - $select_half)}]
set select_x1 [expr {min($core_x1 - $margin, $center_x + $select_half)}]
# The stream logic is fenced in the gap between the FIFO macros, over the
# band's full depth and straight below the spine, whose feedthroughs bring it
# the four quadrants' results. Fenced in the strips under the macros, as
# first planned, it left horizontal overflow where the feedthrough nets fan
# out from the gap under the western macro. The fence must not cover a macro:
# the placer spreads a fence's members over every part of its bounding box,
# macros included, and legalizing 11,000 cells off the macros in an earlier
# run moved them by up to 1.4 mm.
set stream_box [list [expr {$fifo_west_x + $fifo_width + $margin}] [expr {$core_y0 + $margin}] \
  [expr {$fifo_east_x - $margin}] [expr {$south_y - $margin}]]

set boxes [dict create \
  register_file [list [list [expr {$core_x0 + $margin}] $band_bottom $file_x1 $lower_top]] \
  lane_select [list [list $select_x0 $band_bottom $select_x1 $lower_top]] \
  spine [list [list [expr {$spine_x0 + 15}] [expr {$south_y + $margin}] [expr {$spine_x1 - 15}] [expr {$band_y - $margin}]]] \
  stream [list $stream_box]]
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$center_x + ($lane - 4) * $lane_span}]
  dict set boxes lane_$lane [list [list [expr {$x0 + $margin / 2}] [expr {$band_split + $margin / 2}] \
    [expr {$x0 + $lane_span - $margin / 2}] [expr {$core_y1 - $margin}]]]
}

set groups [dict create]
foreach {group pattern} $patterns {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  foreach box [dict get $boxes $group] {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  dict set groups $group [odb::dbGroup_create $region $group]
}
dict for {inst group} $member {
  [dict get $groups $group] addInst $inst
  odb::dbStringProperty_create $inst region $group
}
foreach {group pattern} $patterns {
  set area 0.0
  foreach box [dict get $boxes $group] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "region %-14s %6d instances, %5.1f%% of %.0f um2 in %d boxes" $group \
    [llength [[dict get $groups $group] getInsts]] [expr {100.0 * [dict get $used $group] / $area}] \
    $area [llength [dict get $boxes $group]]]
}
