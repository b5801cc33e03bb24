# ============================================================================
# settings.tcl : layout flow settings by stage
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

set build_dir     [env_or BUILD_DIR     build/flow]
set netlist       [env_or NETLIST       build/synth/hlb.v]
set sdc_flow      [env_or SDC_FLOW      constraints/flow.sdc]
set dont_use_file [env_or DONT_USE_FILE build/cells/dont_use.txt]
set threads       [env_or THREADS       8]
set top           hlb

file mkdir $build_dir

# Options that only the router of the make include takes, empty for OpenROAD
set extract_timing_options {}
set setup_repair_options   {}
set hold_repair_options    {}
set pnr_options [env_or PNR_OPTIONS ""]
if {$pnr_options ne ""} {
  source $pnr_options
}

# ----------------------------------------------------------------------------
# Platform, read in place
# ----------------------------------------------------------------------------

set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours  {R L SL}
set vt_names     {R RVT L LVT SL SLVT}
set macro_cells  {fakeram_256x128 fakeregfile_128x64}
set site         asap7sc7p5t
set row_height   0.27
set site_width   0.054

# Corner name and Liberty tag; SS is the setup corner, FF the hold corner.
set corners      {ss SS ff FF}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.46
set core_aspect      1.25
set core_margin      2.16

# Core fixed at RTL freeze, die 235.44 x 190.08 um
set core_frozen      {231.12 185.76}

# Bank row: four mirrored pairs, pins facing a shared channel. Macros sit on
# a grid of rows and M4 tracks in y, and of sites and M5 tracks in x.
set bank_channel     12.0
set macro_halo_x     2.0
set macro_halo_y     3.0
set macro_grid       2.16
set macro_x_grid     0.432

# A strip holds a counter macro, its halo and rows of 14 um for taps.
set least_strip      24.0

# The now-serving macro sits at the centre of the south band. A drop in um
# moves it south, which widens the gap to the bank row. Release 1.0 has 0.
set now_serving_drop 0.0

# Taps every 25 um in a checkerboard keep every cell within the kit's 30 um.
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Pins alternate between the two layers of their edge.
set pin_layers {
  north {M5 M7}
  south {M5 M7}
  west  {M4 M6}
  east  {M4 M6}
}
set pin_corner_keepout 3.5
set pin_depth          0.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Offsets count from the core edge to the first strap's centre. The mesh
# pitch must stay a multiple of the M6 pitch.
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m5_strap_offset  1.5
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   4.32
set m6_strap_offset  1.5
set m7_strap_width   0.544
set mesh_width       1.6
set mesh_spacing     1.6
set mesh_pitch       21.6
set mesh_offset      4.0

# Dense M5 straps of their own over the macros named here, where a pitch is
# set. Release 1.0 sets none.
set macro_m5_strap_cells  {}
set macro_m5_strap_pitch  {}
set macro_m5_strap_offset 0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about a third of the core outside the macros. A target
# density of 0.62 packed them into clusters, where the global routes
# overflowed.
set place_density     0.50

# Partial blockages over the channel mouths and beside the counter macros,
# and a strip without cells along each bank's pin edge
set mouth_depth       12.0
set mouth_side        6.0
set mouth_density     30
set pin_keepout       1.0

# Registers held to a region each: name, instance pattern, and a strip along
# pins or a margin round a macro (see place.tcl). Release 1.0 has none.
set unit_regions      {}

set scan_chains_clk   15
set scan_clock        clk
set scan_reg_clock    reg_clk
set async_inputs      {rst_n reg_rst_n}
set port_buffer       BUFx4_ASAP7_75t_R

# A fanout limit of 24 builds the scan_en tree, which reaches every flop
# and would otherwise be one net of 12,000 loads.
set max_fanout        24

# Spare clusters for metal-only changes, about 1% of the instances, on a
# grid over the bands and strips. Each cluster has one tie cell.
set spare_pitch_x       18.0
set spare_pitch_y       16.2
set spare_cluster_width 5.4
set spare_clearance_x   4.0
set spare_clearance_y   4.0
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_cells {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AO22x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer   BUFx24_ASAP7_75t_L
set cts_max_skew      20
set memory_clock_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer  M5

# Leaf options of the tree builder, each left to the builder while empty:
# the cells that drive the sink clusters, the sinks in a cluster, its
# largest span in um and the slew aimed at on the register pins in ps.
set cts_leaf_buffers     {}
set cts_cluster_size     {}
set cts_cluster_diameter {}
set cts_max_slew         {}

# Memory clock pins behind a clock gate of their own. The gate takes its
# clock from the nearest register's leaf net (leaf), or from the net that
# drives that leaf (early), and a buffer after it drives the pin. Release
# 1.0 has no such gates.
set memory_clock_gates  0
set memory_gate_clock   leaf
set memory_gate_buffer  BUFx4_ASAP7_75t_L

# Scan chains reordered by clock-tree leaf once the tree stands
set scan_reorder      0
set hold_margin       10
set setup_margin      0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# Only M2 keeps a reserve for detailed routing. The gcells over the banks'
# pin columns hold a few tracks outside the macro, and a reserve on the
# upper layers rounded their capacity below the wires to the pins.
set route_adjustments {M2 0.1 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# Hold is padded to the clock stage's margin on placement estimates and to
# a smaller one on each global route.
set route_hold_margin 5

# With 1 the hold repairs on the global routes change only the ends under
# their margin.
set route_hold_missed_only 0

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. With 1 the routing, finish,
# recovery and ECO stages read them on wired parasitics and then read the
# parasitics again, as the sign-off does. With 0 the routed stages choose
# that register on a clock tree without wires.
set port_timing_parasitics_first 0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Each threshold flavour needs its own fill, to continue its implant.
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Share of the paths with slack that the built-in recovery downsizes or
# moves to a higher threshold, in percent, and a swap by slack of its own.
# With neither, the stage leaves every cell as it is. Margins in ps, at SS
# for setup and at SS and FF for hold, and in percent of each slew and
# capacitance limit.
set recover_power_share  0
set recover_swap         0
set recover_setup_margin 0
set recover_hold_margin  0
set recover_slew_margin  0

# With 0 a swap keeps the cell's size and only raises its threshold, so no
# pin moves and no net is routed again.
set recover_resize       1

# The kit's Liberty gives every output a slew limit of 320 ps.
set recover_slew_limit   320

# With 1 the stage takes its cell power, equivalent cells and worst limit
# figures from report commands instead of the timer's internal functions.
set recover_public_commands 0

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own settings follow, where the Makefile names them.
# Without them every value above is that of release 1.0.
set grade_settings [env_or GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
