# macros inside the core, apart and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 941 "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    utl::error FLW 942 "macro [$inst getName] is not fixed"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 943 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
