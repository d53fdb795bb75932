# the region map of flow/mazaruni_rte/picture.tcl with a detailed route
# report's violations on top (PICTURE_DRC); kept apart from the flow's hooks,
# whose content keys every top stage
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {600.0 / [$die dy]}]
set width [expr {int([$die dx] * $scale) + 1}]
set height [expr {int([$die dy] * $scale) + 1}]

proc rgb {hex} {
  binary format H6 $hex
}

set colours [dict create \
  background [rgb ffffff] core [rgb eeeeee] quadrant [rgb b8cce4] fifo [rgb f4c7a1] outline [rgb 404040] \
  free [rgb 606060] register_file [rgb 7b3fa0] lane_select [rgb 1f5fbf] spine [rgb d02020] stream [rgb e08000] \
  lane [rgb 2e8b3a]]

set row [lrepeat $width [dict get $colours background]]
set canvas [lrepeat $height $row]

# rectangle in database units, drawn with y upwards
proc fill {x0 y0 x1 y1 colour} {
  upvar canvas canvas scale scale width width height height
  set px0 [expr {max(0, int($x0 * $scale))}]
  set px1 [expr {min($width - 1, int($x1 * $scale))}]
  set py0 [expr {max(0, $height - 1 - int($y1 * $scale))}]
  set py1 [expr {min($height - 1, $height - 1 - int($y0 * $scale))}]
  set span [lrepeat [expr {$px1 - $px0 + 1}] $colour]
  for {set y $py0} {$y <= $py1} {incr y} {
    lset canvas $y [lreplace [lindex $canvas $y] $px0 $px1 {*}$span]
  }
}

proc frame {box colour} {
  upvar canvas canvas scale scale width width height height
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set line [expr {1.0 / $scale}]
  fill $x0 $y0 $x1 [expr {$y0 + $line}] $colour
  fill $x0 [expr {$y1 - $line}] $x1 $y1 $colour
  fill $x0 $y0 [expr {$x0 + $line}] $y1 $colour
  fill [expr {$x1 - $line}] $y0 $x1 $y1 $colour
}

set core [$block getCoreArea]
fill [$core xMin] [$core yMin] [$core xMax] [$core yMax] [dict get $colours core]

# macros, then cells by the region recorded at placement
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind [expr {[[$inst getMaster] getName] eq "rte_quadrant" ? "quadrant" : "fifo"}]
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours $kind]
    frame $box [dict get $colours outline]
    continue
  }
  set region [odb::dbStringProperty_find $inst region]
  set kind [expr {$region eq "NULL" ? "free" : [regsub {_[0-9]+$} [$region getValue] {}]}]
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours $kind]
}

# router violations from a detailed route report, drawn at least 3 pixels wide
if {[info exists ::env(PICTURE_DRC)]} {
  set file [open $::env(PICTURE_DRC)]
  set report [read $file]
  close $file
  set step [$block getDbUnitsPerMicron]
  set size [expr {1.5 / $scale}]
  set markers 0
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $report] {
    set x [expr {($x0 + $x1) / 2.0 * $step}]
    set y [expr {($y0 + $y1) / 2.0 * $step}]
    fill [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}] [rgb 000000]
    incr markers
  }
  puts "picture: $markers router violations drawn"
}

# PNG: one unfiltered RGB scanline per row
proc chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set raw ""
foreach line $canvas {
  append raw \x00 [join $line ""]
}
set png [binary format H16 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file $png
close $file
puts "picture: $::env(PICTURE_PNG), $width x $height pixels"
