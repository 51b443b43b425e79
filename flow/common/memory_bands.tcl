# Memory bands

# Keep every memory's own cells in a band in front of its pins: the address,
# write data and enable flops that drive it directly, the read data capture
# flops and the tie cells of its constant pins, the BIST byte mask too. A
# tie cell left outside the band was placed across the memories, and its
# long wire broke the memory's 0.38 ns input slew limit. The nets at its
# pins are also kept free of repair buffers, because no cell may sit between
# these flops and the macro. Other cells are kept out of the bands by the
# placers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]
set memory_pins {^A_(ADDR|DIN|MEN|WEN|REN|DOUT|BM|DLY|BIST_BM)(\[|$)}

foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  set box [$memory getBBox]
  set name [$memory getName]

  # The LEF has every signal pin on the south edge in R0
  if {[$memory getOrient] in {MX R180}} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $band}]
  } else {
    set y0 [expr {[$box yMin] - $band}]
    set y1 [$box yMin]
  }
  set group "NULL"
  if {$::env(MEMORY_BANDS)} {
    set region [odb::dbRegion_create $block "band_[string map {/ _} $name]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "cells_[string map {/ _} $name]"]
  }

  set cells 0
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $memory_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    $net setDoNotTouch 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$group ne "NULL" && [regexp {^sg13g2_(.*df|tie)} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr cells
      }
    }
  }
  puts "Band of $name holds $cells cells, nets at its pins kept free of buffers"
}
