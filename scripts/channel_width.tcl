# Channels between partitions

set check_name channel_width
source [file join [file dirname [info script]] check_common.tcl]

set limit [env_value CHANNEL_LIMIT_UM 12.0]
set partition_master [env_value PARTITION_MASTER mcr_lane*]
if {![string is double -strict $limit]} {
  check_fail "CHANNEL_LIMIT_UM ($limit) must be a number"
}
set block [load_design]

# split the blocks into partitions and plain macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_block $master]} {
    continue
  }
  if {[string match $partition_master [$master getName]]} {
    lappend partitions [list [$inst getName] {*}[box_um [$inst getBBox]]]
  } else {
    lappend macros [box_um [$inst getBBox]]
  }
}
puts "$check_name: [llength $partitions] partitions ($partition_master), [llength $macros] other macros"
if {[llength $partitions] < 2} {
  check_fail "fewer than two partitions, so there is no channel to measure"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# The gap between two partitions is a channel when their facing edges
# overlap and no third partition stands between them. A gap that holds a
# macro (the spine) is not a plain channel and is reported only.
set plain 0
set failures 0
set widest 0.0
foreach first $partitions {
  lassign $first name_a ax0 ay0 ax1 ay1
  foreach second $partitions {
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    if {$ax1 <= $bx0 + 1e-6 && min($ay1, $by1) > max($ay0, $by0)} {
      set direction vertical
      set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      set width [expr {$bx0 - $ax1}]
    } elseif {$ay1 <= $by0 + 1e-6 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set direction horizontal
      set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      set width [expr {$by0 - $ay1}]
    } else {
      continue
    }

    set between 0
    foreach third $partitions {
      if {[lindex $third 0] ni [list $name_a $name_b] && [overlaps [lrange $third 1 4] $gap]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set held 0
    foreach macro $macros {
      if {[overlaps $macro $gap]} {
        incr held
      }
    }

    lassign $gap gx0 gy0 gx1 gy1
    set where [format "x %.2f to %.2f, y %.2f to %.2f" $gx0 $gx1 $gy0 $gy1]
    if {$held} {
      puts [format "%s: %s | %s %s gap %.2f um holds %d macros, not a plain channel (%s)" \
        $check_name $name_a $name_b $direction $width $held $where]
      continue
    }
    incr plain
    set widest [expr {max($widest, $width)}]
    set verdict ok
    if {$width > $limit + 1e-6} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s: %s | %s %s channel %.2f um, limit %.1f um, %s (%s)" \
      $check_name $name_a $name_b $direction $width $limit $verdict $where]
  }
}

if {$plain == 0} {
  check_fail "no plain channel found between the partitions"
}
puts [format "FIGURE channel_max_um %.2f" $widest]
if {$failures} {
  puts "$check_name: FAIL $failures of $plain channels are wider than $limit um"
  exit 1
}
puts "$check_name: PASS $plain channels within $limit um"
