# ============================================================================
# writeback_hold_binding.tcl : delta ports on the release database
# ============================================================================

set block [ord::get_db_block]

# Clock, reset and scan enable
bind clk      [clock_leaf_nets clk]
bind gate_clk [list [pin_net [instance u_regs.u_control_gate.u_icg] CLK]]
bind reset    [branch_nets [pin_net [register u_core_reset_sync.stage2] QN]]
bind scan_en  [branch_nets [[$block findBTerm scan_en] getNet]]

# Register block
bind request_seen_n  [true_nets [pin_net [register u_regs.u_request_sync.stage2] QN]]
bind ack_level_n     [true_nets [pin_net [register u_regs.ack_level] QN]]
bind request_write_n [true_nets [pin_net [register u_regs.request_write] QN]]
for {set bit 0} {$bit < 6} {incr bit} {
  bind "request_address_n\[$bit\]" [true_nets [pin_net [register "u_regs.request_address\[$bit\]"] QN]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  bind "request_data_n\[$bit\]" [true_nets [pin_net [register "u_regs.request_data\[$bit\]"] QN]]
}

# The read value of bits 15:0 enters each read data register through the
# delta.
for {set bit 0} {$bit < 16} {incr bit} {
  set read_register [register "u_regs.core_read_data\[$bit\]"]
  set read_value [pin_net $read_register D]
  bind   "read_value_old\[$bit\]" [list $read_value]
  splice "read_value_new\[$bit\]" $read_value [list [$read_register findITerm D]]
}

# Release unit
bind header_in_n  [true_nets [pin_net [register u_ingress.header_in] QN]]
for {set bit 0} {$bit < 9} {incr bit} {
  bind "ring_occupancy_n\[$bit\]" [true_nets [pin_net [register "u_ingress.ring_occupancy\[$bit\]"] QN]]
}
set frame_open_n [pin_net [register u_egress.frame_open] QN]
bind frame_open_n [true_nets $frame_open_n]

# The issue condition: of the gates on the frame-open output whose cones hold
# the done marks, the first one, which no other has in its cone, gives "frame
# closed and next done mark missing".
set candidates [dict create]
foreach iterm [$frame_open_n getITerms] {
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
set no_issue [lindex $no_issue 0]
set no_issue_loads {}
foreach iterm [$no_issue getITerms] {
  if {[$iterm isInputSignal]} {
    lappend no_issue_loads $iterm
  }
}
bind   no_issue_old [list $no_issue]
splice no_issue_new $no_issue $no_issue_loads
