# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# The kit's scan replacement crashes on ASAP7, so the swap is done on the
# database. DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, in the same
# threshold flavour, with SE on scan_en and SI left open for the stitcher.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$} $master_name -> edge drive flavour]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  # Keep the nets, place and name of the flop
  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$placed} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$origin
    $scan_flop setPlacementStatus PLACED
  }
  dict incr swapped "$master_name -> [$twin getName]"
}

dict for {pair count} $swapped {
  puts [format "scan swap  %-48s %6d" $pair $count]
}
