# ============================================================================
# layout_layers.tcl : outline and layers used by the final layout
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]

set final_odb [env_or FINAL_ODB build/flow/6_final.odb]
set out_dir   [env_or OUT_DIR .]
file mkdir $out_dir

read_db $final_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc note_layer {source layer} {
  if {$layer ne "" && $layer ne "NULL"} {
    dict incr ::used [list $source [$layer getName]]
  }
}

proc note_via {source via} {
  if {$via eq "" || $via eq "NULL"} {
    return
  }
  foreach box [$via getBoxes] {
    note_layer $source [$box getTechLayer]
  }
}

set used [dict create]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE - \
      $odb::dbWireDecoder_RECT {
        note_layer wire [$decoder getLayer]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        note_via wire [$decoder getTechVia]
      } \
      $odb::dbWireDecoder_VIA {
        note_via wire [$decoder getVia]
      }
  }
}

# ----------------------------------------------------------------------------
# Supply wires
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        note_via supply [$box getTechVia]
        note_via supply [$box getBlockVia]
      } else {
        note_layer supply [$box getTechLayer]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells, macros and ports
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set source [expr {[$master isBlock] ? "macro" : "cell"}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        note_layer $source [$box getTechLayer]
      }
    }
  }
  foreach box [$master getObstructions] {
    note_layer $source [$box getTechLayer]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer port [$box getTechLayer]
    }
  }
}

# ----------------------------------------------------------------------------
# Facts
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set output [open $out_dir/layout_facts.tsv w]
puts $output "# layout $final_odb"
puts $output [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
dict for {key count} $used {
  lassign $key source layer
  puts $output [join [list used $source $layer [[$tech findLayer $layer] getType] $count] \t]
}
close $output
puts "wrote $out_dir/layout_facts.tsv"
