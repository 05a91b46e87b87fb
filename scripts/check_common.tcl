# Common procedures of the placement checks

# Every check stops at the first thing that keeps it from running, with a
# non-zero exit, so that a missing input never reads as a pass.
proc check_fail {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read DESIGN_DB, either a database or a DEF. A DEF needs the kit LEFs, to
# which EXTRA_LEFS adds the abstracts of hardened blocks.
proc load_design {} {
  set path [env_value DESIGN_DB ""]
  if {$path eq ""} {
    check_fail "DESIGN_DB is not set"
  }
  if {![file exists $path]} {
    check_fail "no database at $path"
  }
  puts "$::check_name: reading $path"
  if {[string match *.odb $path]} {
    if {[catch {read_db $path} message]} {
      check_fail "cannot read $path: $message"
    }
  } elseif {[string match *.def $path] || [string match *.def.gz $path]} {
    set kit [env_value FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
    set default_lefs [list \
      $kit/asap7_tech_1x_201209.lef \
      $kit/asap7sc7p5t_28_R_1x_220121a.lef \
      $kit/asap7sc7p5t_28_L_1x_220121a.lef \
      $kit/asap7sc7p5t_28_SL_1x_220121a.lef \
      $kit/fakeregfile_128x64.lef \
      $kit/fakeregfile_64x64.lef]
    foreach lef [concat [env_value LEF_FILES $default_lefs] [env_value EXTRA_LEFS ""]] {
      if {![file exists $lef]} {
        check_fail "no LEF at $lef"
      }
      if {[catch {read_lef $lef} message]} {
        check_fail "cannot read $lef: $message"
      }
    }
    if {[catch {read_def $path} message]} {
      check_fail "cannot read $path: $message"
    }
  } else {
    check_fail "$path is neither .odb nor .def"
  }

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    check_fail "$path holds no block"
  }
  set ::dbu [$block getDbUnitsPerMicron]
  puts "$::check_name: block [$block getName], [llength [$block getInsts]] instances"
  return $block
}

# cell classes
proc is_block {master} {
  return [string match BLOCK* [$master getType]]
}

# ASAP7 marks both filler and decap CORE SPACER.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}]
}

proc is_std_cell {master} {
  set type [$master getType]
  return [expr {([string match CORE* $type] || [string match ENDCAP* $type]) && ![is_filler $master]}]
}
