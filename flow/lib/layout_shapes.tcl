# Floorplan shapes for the layout picture

read_db $::env(NCS_DATABASE)
set block [ord::get_db_block]
set out [open $::env(NCS_SHAPES) w]
puts $out "scale [[ord::get_db] getDbuPerMicron]"

proc shape {kind box} {
  puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
shape die [$block getDieArea]
shape core [$block getCoreArea]

# Group cells by their top-level instance
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    shape macro [$inst getBBox]
    if {[$master getName] ne "fakeram_256x64"} {
      set box [$inst getBBox]
      puts $out "label:[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set group other
  if {[regexp {^([^/]+)/} $name -> top]} {
    regsub {^(g_\w+\[\d+\]).*} $top {\1} group
  }
  shape "cell:$group" [$inst getBBox]
}

# Routing obstructions, such as the reserved M7 bands
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  shape "band:[[$box getTechLayer] getName]" $box
}

# Signal pins and power straps on M5 and above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      shape pin $box
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] >= 5 && ![$box isVia]} {
        shape "power:[$layer getName]" $box
      }
    }
  }
}
close $out
