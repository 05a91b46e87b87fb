# Placement utilization

set check_name utilization
source [file join [file dirname [info script]] check_common.tcl]

set target [env_value UTILIZATION_TARGET ""]
set tolerance [env_value UTILIZATION_TOLERANCE 3.0]
if {![string is double -strict $target] || ![string is double -strict $tolerance]} {
  check_fail "UTILIZATION_TARGET ($target) and UTILIZATION_TOLERANCE ($tolerance) must be numbers"
}
set block [load_design]

# Area of the union of boxes {x0 y0 x1 y1}, clipped to the core. Each
# vertical slab between two box edges adds the merged length of the boxes
# that cross it.
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set edges [list $cx0 $cx1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# core area
set core [box_um [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
if {$core_area <= 0} {
  check_fail "the core area is empty"
}

# sum the standard cells, collect the macro and block outlines
set cell_area 0.0
set cell_count 0
set tap_count 0
set unplaced 0
set outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master]} {
    lappend outlines [box_um [$inst getBBox]]
  } elseif {[is_std_cell $master]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
    if {[is_tap $master]} {
      incr tap_count
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
if {$cell_count == 0} {
  check_fail "no standard cells in the block"
}
if {$unplaced > 0} {
  puts "$check_name: note: $unplaced standard cells are not placed, their area is counted"
}

# take hard placement blockages only, since soft and partial ones still take cells
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} {
    continue
  }
  lappend hard_blockages [box_um [$blockage getBBox]]
}

# placeable area and the figure
set blocked_area [union_area [concat $outlines $hard_blockages] $core]
set placeable_area [expr {$core_area - $blocked_area}]
if {$placeable_area <= 0} {
  check_fail "no placeable area left in the core"
}
set utilization [expr {100.0 * $cell_area / $placeable_area}]

puts [format "%s: core %.1f um2, %d macro and block outlines, %d hard blockages, %.1f um2 blocked" \
  $check_name $core_area [llength $outlines] [llength $hard_blockages] $blocked_area]
puts [format "%s: %d standard cells (%d taps), %.1f um2 over %.1f um2 placeable" \
  $check_name $cell_count $tap_count $cell_area $placeable_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {abs($utilization - $target) > $tolerance} {
  puts [format "%s: FAIL %.2f%% is outside %.1f%% +/- %.1f points" $check_name $utilization $target $tolerance]
  exit 1
}
puts [format "%s: PASS %.2f%% within %.1f%% +/- %.1f points" $check_name $utilization $target $tolerance]
