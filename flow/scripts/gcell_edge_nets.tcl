# Nets that end on a gcell line

# Free the wires of routed nets that end on a gcell line inside one of
# their own pins, and return their names. The router's first passes visit
# every tile, and a tile that starts on that line finds the pin but not its
# access point, which lies in the tile beside it, and stops with DRT-1231.
# Nets named in skip keep their wires.
proc free_gcell_edge_nets {block skip} {
  set grid [$block getGCellGrid]
  set on_line [dict create]
  foreach x [$grid getGridX] {
    dict set on_line x$x 1
  }
  foreach y [$grid getGridY] {
    dict set on_line y$y 1
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set freed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
      continue
    }

    # collect the points of the wire's paths
    set points {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      lappend points [$point getX] [$point getY]
      while {[$paths getNextShape $path_shape]} {
        set point [$path_shape cget -point]
        lappend points [$point getX] [$point getY]
      }
    }

    # free the net if a point on a gcell line lies inside one of its pins
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach {x y} $points {
      if {![dict exists $on_line x$x] && ![dict exists $on_line y$y]} {
        continue
      }
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend freed [$net getName]
        odb::dbWire_destroy $wire
        break
      }
    }
  }
  return $freed
}
