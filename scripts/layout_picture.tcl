# Layout outline dump for the picture

set db_file $::env(DESIGN_DB)
set out_file $::env(PICTURE_DUMP)
read_db $db_file
set block [ord::get_db_block]
puts "layout_picture: reading $db_file"

# write the die, instances, blockages, rows and signal pins
set out [open $out_file w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isFiller] || [$inst isFixed]} {
    set kind fixed
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "layout_picture: wrote $out_file"
