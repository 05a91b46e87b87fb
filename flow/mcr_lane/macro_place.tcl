# Lane bank placement

# Each bank macro is found by its master, and this expression takes its
# phase and bank indices from the instance name, such as
# u_banks.g_phase\[1\].g_bank\[5\].u_sram.g_128.u_macro. The indices must
# be in brackets, so that the macro's own name (g_128) is not taken.
set bank_regexp {phase\\?\[(\d+)\\?\][^\[]*bank\\?\[(\d+)\\?\]}
if {[info exists ::env(LANE_BANK_REGEXP)]} {
  set bank_regexp $::env(LANE_BANK_REGEXP)
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]

# find the banks
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeregfile_* [$master getName]]} {
    continue
  }
  if {![regexp $bank_regexp [$inst getName] -> phase bank]} {
    error "macro_place: no phase and bank in [$inst getName] (pattern $bank_regexp)"
  }
  if {[dict exists $banks $phase $bank]} {
    error "macro_place: phase $phase bank $bank twice: [$inst getName]"
  }
  dict set banks $phase $bank $inst
  set width [expr {[$master getWidth] / double($unit)}]
  set height [expr {[$master getHeight] / double($unit)}]
}
if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 8 || [dict size [dict get $banks 1]] != 8} {
  error "macro_place: expected 8 banks in each of 2 phases, found [dict map {p b} $banks {dict size $b}]"
}

# The banks of a pair face each other across a pin channel, since the macro
# pins are all on its west edge (M4). Pairs stand back to back and the row
# ends flush with the east edge of the core, which leaves the port register
# strip at the west.
set site_width 0.054
set channel 10.8
set row_length [expr {8 * $width + 4 * $channel}]
set row_start [expr {$core_right - ceil(($row_length + 4 * $site_width) / $site_width) * $site_width}]
set row_start [expr {$core_left + round(($row_start - $core_left) / $site_width) * $site_width}]
puts [format "macro_place: bank rows from x %.3f, port strip %.3f um, channel %.2f um" \
  $row_start [expr {$row_start - $core_left}] $channel]

# Phase 0 runs along the north (outer) edge and phase 1 along the south
# edge. place_macro moves each bank by up to one M4 track (0.048 um) to put
# its pins on the tracks, so the north row is asked for one track lower.
set row_y(1) $core_bottom
set row_y(0) [expr {$core_top - $height - 0.048}]

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

foreach phase {0 1} {
  set x $row_start
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $banks $phase [expr {2 * $pair}]]
    set east [dict get $banks $phase [expr {2 * $pair + 1}]]

    # place the west bank mirrored, its pins facing the channel
    place_macro -macro_name [$west getName] -location [list $x $row_y($phase)] -orientation MY
    set x [snap_up [expr {$x + $width + $channel}] $core_left $site_width]

    # place the east bank upright
    place_macro -macro_name [$east getName] -location [list $x $row_y($phase)] -orientation R0
    set x [snap_up [expr {$x + $width}] $core_left $site_width]
  }
}

# report and fix the banks
foreach phase {0 1} {
  foreach bank {0 1 2 3 4 5 6 7} {
    set inst [dict get $banks $phase $bank]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro_place: phase %d bank %d %-6s at (%.3f, %.3f) %s" $phase $bank \
      [$inst getOrient] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [$inst getName]]
  }
}
