# ============================================================================
# lef_abstract.tcl : the block abstract read with the kit tech LEF
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set out_dir     [env_or OUT_DIR .]
set tech_lef    [env_or TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef]
set tracks_file [env_or TRACKS_TCL $platform_dir/openRoad/make_tracks.tcl]
set abstract    [env_or ABSTRACT_LEF $handoff_dir/hlb.lef]
set top         hlb
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Fresh database
# ----------------------------------------------------------------------------

# The messages of both reads are kept, since a warning in an abstract is a
# finding of its own.
tee -quiet -variable tech_messages [list read_lef -tech $tech_lef]
tee -quiet -variable lef_messages  [list read_lef -library $abstract]
set messages [concat [split $tech_messages \n] [split $lef_messages \n]]

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]

set output [open $out_dir/lef_facts.tsv w]
puts $output "# abstract $abstract"
puts $output "# tech $tech_lef"
foreach line $messages {
  if {[regexp {\[(WARNING|ERROR|CRITICAL)[^\]]*\]} $line]} {
    puts $output "message\t$line"
  }
}
if {$master eq "NULL" || $master eq ""} {
  puts $output "master\tmissing"
  close $output
  error "no macro $top in $abstract"
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

foreach layer [$tech getLayers] {
  set direction [$layer getDirection]
  puts $output [join [list layer [$layer getName] [$layer getType] $direction [um [$layer getWidth]]] \t]
}

# The kit's track script is read with its command caught, so the pitches
# and offsets come from the platform itself.
namespace eval kit_tracks {
  proc make_tracks {layer args} {
    puts $::output [join [concat [list track $layer] $args] \t]
  }
  source $::tracks_file
}

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

puts $output [join [list size [um [$master getWidth]] [um [$master getHeight]] \
  [$master getType] [lindex [$master getOrigin] 0] [lindex [$master getOrigin] 1]] \t]

foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
      puts $output [join [list pin $name [$mterm getSigType] [$mterm getIoType] $layer_name \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      incr boxes
    }
  }
  if {$boxes == 0} {
    puts $output [join [list pin $name [$mterm getSigType] [$mterm getIoType] none] \t]
  }
}

foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  puts $output [join [list obs $layer_name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $output
puts "wrote $out_dir/lef_facts.tsv"
