# Macro placement grid

# Snap a macro's y down onto a row that is also on the M4 track grid
# The SRAM pins are 24 nm squares on M4 at 48 nm past a multiple of 288 nm
# from the macro's origin. With the origin off the 48 nm track pitch every
# pin lies between two M4 tracks, and the router leaves shorts at the pins
# or cannot reach them (DRT-0255).
proc track_row {y bottom} {
  set row_nm 270
  set track_nm 48
  set y_nm [expr {round($y * 1000)}]
  set bottom_nm [expr {round($bottom * 1000)}]
  set rows [expr {($y_nm - $bottom_nm) / $row_nm}]
  while {$rows >= 0 && ($bottom_nm + $rows * $row_nm) % $track_nm != 0} {
    incr rows -1
  }
  if {$rows < 0} {
    utl::error FLW 825 "Macros: no row on the M4 track grid below $y um."
  }
  return [expr {($bottom_nm + $rows * $row_nm) / 1000.0}]
}
