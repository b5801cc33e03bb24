# ============================================================================
# writeback_held_spares.tcl : STATUS bit 14 and ID revision 3 on spares
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sources on the release 1.1 database
# ----------------------------------------------------------------------------

# Address bits of the register request, inverted at the register outputs
for {set bit 0} {$bit < 6} {incr bit} {
  set address_n($bit) [true_nets [pin_net [register "u_regs.request_address\[$bit\]"] QN]]
}

# Read values of bits 0 and 14 as they enter the read data registers
foreach bit {0 14} {
  set read_register($bit) [register "u_regs.core_read_data\[$bit\]"]
  set read_value($bit) [pin_net $read_register($bit) D]
}

# Release unit: frame open and hold release, both inverted
set frame_open_n   [true_nets [pin_net [register u_egress.frame_open] QN]]
set hold_release_n [true_nets [pin_net [register u_egress.hold_release] QN]]

# The issue condition of release 1.0: of the gates on the frame-open output
# whose cones hold the done marks, the first one, which no other has in its
# cone, gives "frame closed and next done mark missing". Release 1.1 joined
# it into the hold's gates.
set candidates [dict create]
foreach iterm [[lindex $frame_open_n 0] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set gate [$iterm getInst]
  if {[regexp {^(SDF|ICG)} [[$gate getMaster] getName]]} {
    continue
  }
  if {[llength [lsearch -all -glob [fanin_registers $gate 12] {u_egress.done_marks*}]] > 0} {
    dict set candidates $gate $::fanin_cells
  }
}
set no_issue {}
dict for {gate cone} $candidates {
  set first 1
  foreach other [dict keys $candidates] {
    if {$other ne $gate && [lsearch -exact $cone $other] >= 0} {
      set first 0
    }
  }
  if {$first} {
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal]} {
        lappend no_issue [$output getNet]
      }
    }
  }
}
if {[llength $no_issue] != 1} {
  error "[llength $no_issue] gates on the frame-open output read the done marks, not one"
}

# ----------------------------------------------------------------------------
# Write-back held, sampled once
# ----------------------------------------------------------------------------

# held = frame closed, next header done, hold closed
#      = NOR2(no_issue, NAND2(frame_open_n, hold_release_n))
gate held_frame_hold NAND2 [list A [list net $frame_open_n] B [list net $hold_release_n]]
gate held            NOR2  [list A [list net $no_issue] B {gate held_frame_hold}]

# The sampled bit is a spare scan flop on the core clock tree. QN holds its
# complement.
gate held_sampled SDFH [list D {gate held}]
scan held_sampled
implements held_sampled {u_regs.sampled_writeback_held$_DFF_P_}

# ----------------------------------------------------------------------------
# Read value
# ----------------------------------------------------------------------------

# Address bits 5:1 at 0, shared by ID (0x00) and STATUS (0x01)
gate address_21   NAND2 [list A [list net $address_n(1)] B [list net $address_n(2)]]
gate address_43   NAND2 [list A [list net $address_n(3)] B [list net $address_n(4)]]
gate address_41   NOR2  [list A {gate address_21} B {gate address_43}]
gate address_51   AND2  [list A {gate address_41} B [list net $address_n(5)]]

# ID bit 0 reads 1, revision 3: read_value[0] | (address == 0x00)
gate read_bit_0   AO22  [list A1 {gate address_51} A2 [list net $address_n(0)] \
                              B1 [list net [list $read_value(0)]] B2 [list net [list $read_value(0)]]]
drive read_bit_0  [list [$read_register(0) findITerm D]]

# STATUS bit 14: read_value[14] | (address == 0x01 & held_sampled)
gate status_held  NOR2  [list A [list net $address_n(0)] B {gate held_sampled}]
gate read_bit_14  AO22  [list A1 {gate address_51} A2 {gate status_held} \
                              B1 [list net [list $read_value(14)]] B2 [list net [list $read_value(14)]]]
drive read_bit_14 [list [$read_register(14) findITerm D]]
