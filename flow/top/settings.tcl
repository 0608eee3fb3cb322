# ----------------------------------------------------------------------------
# settings.tcl: top-level layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set design_name        hge_top
set macro_masters      {fakeram_256x64 fakeram7_256x256}
set hard_blocks        {hge_part}
set block_views        [dict create hge_part [setting_from_env PART_DIR build/hge_part/pnr]]

set netlist            [setting_from_env NETLIST build/hge_top/synth/hge_top.v]
set sdc_file           [setting_from_env SDC     constraints/hge_top_func.sdc]
set shift_sdc_file     constraints/hge_top_shift.sdc
set result_dir         [setting_from_env PNR_DIR build/hge_top/pnr]
set report_dir         $result_dir/reports
set thread_count       [setting_from_env THREADS 4]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is two partitions wide plus the spine and two high plus the plain
# channel. The partition size comes from its LEF.
set spine_width        90.0
set plain_channel      10.0
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.27

# Partitions: tile n goes to u_part(n mod 4), lower pair first, west column mirrored
set partition_master   hge_part
set partition_orients  {MY R0}

# Kernel store: 2 x 2 at the die centre, pins facing the channel between columns
set kernel_master      fakeram7_256x256
set kernel_channel     13.5
set kernel_stack_gap   10.0
set kernel_orients     {MY R0}

# Share of the M5 and M7 signal tracks in the kernel channel kept free for
# metal-only changes, about a ninth of the channel's derated vertical
# tracks. M3 stays whole for the pins of the cells in the channel: with a
# seventh of M3 held too, the router left a horizontal edge over capacity
# in the channel when a clock gate moved at the clock tree stage. A quarter
# of M5 and M7, with the grid's straps in place, left three edges over in an
# incremental route of the ECO stage (run record kernel-1).
set channel_reserve        0.20
set channel_reserve_layers {M5 M7}
# Half-width of the H-tree bar's corridor, free of reserved tracks (um)
set htree_corridor         1.0
set htree_bar_layer        M7

# Sites of padding on each side of the kernel server's cells
set kernel_cells           u_kernel.*
set kernel_cell_padding    2

# Each kernel macro's 530 pins leave its channel edge on M4 at 0.14 um pitch
# and turn within the first gcells. Rows stop this far beyond the halo on
# that edge, so that no cell takes those gcells' tracks.
set kernel_pin_strip   2.0

# Source FIFOs: one beside each partition's spine edge, pins toward the spine centre
set fifo_master        fakeram_256x64
set fifo_edge_gap      8.0
set fifo_die_margin    20.0
set fifo_orients       {MY R0}
# Width of the FIFO logic's region on the macro's pin side
set fifo_logic_strip   8.0

# Layer of the macro pins, whose tracks the macro origins follow
set macro_pin_layer    M4

# Row keep-out around every macro and partition
set macro_halo_x       1.08
set macro_halo_y       1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Source, APB, clock, reset and test pins on the south edge at the spine, the
# phase stream on the north edge. The clock pin is at the spine centre, where
# the H-tree trunk starts.
set pin_layer          M5
set pin_pitch          0.192
set clock_port         clk
set south_pin_order {
  apb_*       pclk         presetn
  scan_in[35] scan_out[35] test_mode  scan_en
  scan_in*    scan_out*
  clk         rst_n        s_axis_*
}
set north_pin_order {
  m_axis_*
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain numbers of each clock domain, by the port at the clock tree's root
set scan_chains        {clk {32 33 34} pclk {35}}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_column_width  6.0
# Chains run through one clock gate's registers after another
set scan_chain_by_clock_net 1
set sync_first_stage   *meta*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M8 and M9 carry the bumps' current across the die at a 10 um pitch: at
# 20 um the top's first IR run read 2.43% of drop against its 1.5% share.
#                      layer  width  spacing  pitch  offset
set rail_m1            {M1    0.018  -        0.54   0}
set rail_m2            {M2    0.018  -        0.54   0}
set strap_m5           {M5    0.12   0.072    5.4    0.300}
set strap_m6           {M6    0.288  0.096    5.4    0.513}
set strap_m7           {M7    0.544  0.544    10.8   1.0}
set strap_m8           {M8    1.6    1.6      6.4    2.0}
set strap_m9           {M9    1.6    1.6      6.4    2.0}
# Over each partition the M7 straps stand at half the core pitch, with a VDD
# and a VSS strap on either side of the partition's vertical centre line: a
# partition's M6 pins (0.38 ohm a square) then carry their current at most
# 2.7 um to a via, against 5.4 um at the core pitch.
set partition_strap_m7 {M7    0.544  0.544    5.4}
set supply_pin_layer   M9

# Via cut pitches that keep the V6 and V8 arrays legal
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# M8 and M9 have no resistance in the platform's estimates, so they get the
# extraction rules' values for the grid analysis.
#                      layer  resistance
set upper_layer_rc     {M8    8.4e-3
                        M9    8.9e-3}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set route_adjustment   0.25
set place_density      0.60
set placement_seed     1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group: kind, master and count. A holding tie-low cell of the group takes
# every input, at most spare_tie_fanout inputs a cell.
set spare_prefix           spare_
set spare_group {
  inv        INVx2_ASAP7_75t_R      4
  buf        BUFx4_ASAP7_75t_R      2
  nand2      NAND2x1_ASAP7_75t_R    2
  nor2       NOR2x1_ASAP7_75t_R     2
  aoi22      AOI22x1_ASAP7_75t_R    1
  oai22      OAI22x1_ASAP7_75t_R    1
  xor2       XOR2x2_ASAP7_75t_R     1
  ao22       AO22x1_ASAP7_75t_R     2
  flop       SDFHx1_ASAP7_75t_R     2
  tiehi      TIEHIx1_ASAP7_75t_R    1
  tielo      TIELOx1_ASAP7_75t_R    1
}
set spare_tie_master       TIELOx1_ASAP7_75t_R
set spare_tie_fanout       20
set spare_tie_rise         0.27
set spare_register_masters {SDFH* DFF*}
set spare_groups           36

# Every register has a free spare flop within spare_reach. Groups are aimed
# at a smaller radius, because the search for free rows and legalization move
# them by up to about 10 um.
set spare_reach            40.0
set spare_cover            28.0
set spare_bin              5.0
set spare_search           6.0

# Blocks that get groups at the center of their registers. A change of about
# 40 gates and 8 flops must find its spares within reach of every register of
# the APB bridge and of the frame registers, so each of those two takes four
# groups (two flops a group), and both are checked register by register.
set spare_blocks {
  apb_bridge       {^u_apb\.}                                                              4
  frame_registers  {^u_regs\.(cmd_|run|idle|error_flag|tiles_|kernel_)}                    4
  distributor      {^u_src\.}                                                              1
  kernel_command   {^u_kernel\.(pending|index_in|req_in|slot|read_|mem_|access_(row|word|state|is_write|done)|row_(part|valid|access)|kr_valid)} 1
  output_cordic    {^u_out\.u_cordic\.}                                                    1
}

# Gates and flops that every register of these blocks must have within reach
set spare_block_need {
  apb_bridge       {40 8}
  frame_registers  {40 8}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# H-tree: trunk and vertical bar on M7, horizontal bars on M6, under a wide
# rule. Every bar ends at a buffer, so that no H-tree net reaches a register
# or block clock pin and the clock layer range applies to it.
set htree_layers        M6-M7
set htree_ndr           htree_double
set htree_ndr_layers    M6:M7
# M6 and M7 accept only the widths of their width table (0.032, 0.16, 0.288 um
# and up), so the router drops a rule at twice the width. The tree takes the
# next legal width above the minimum, with twice the spacing.
set htree_ndr_width     0.16
set htree_ndr_spacing   *2
set htree_buffer        BUFx16f_ASAP7_75t_R
set htree_end_buffer    BUFx12f_ASAP7_75t_R
set tap_buffer          BUFx12f_ASAP7_75t_R
set partition_clock_pin clk

# Partition taps must arrive within this spread at each corner (ps).
set tap_spread_limit    15

# The partition's insertion from its clock pin to its registers, used while
# its timing view gives no clock tree delay (placed view).
set partition_insertion 300

# The top's registers are delayed to the partition's registers within this
# window (ps), and each SRAM clock pin arrives the lead ahead of the registers
# at its inputs.
set insertion_tolerance 8
set delay_chain_limit   16
set delay_buffers       {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set sram_clock_buffer   BUFx4_ASAP7_75t_R
set sram_clock_lead     40

# Local trees below the taps
set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew        30
set cts_cluster_size    24
set cts_cluster_span    40

# A clock gate whose registers spread further than this on either axis (um)
# is copied once for each group of them. The placer spread the upper kernel
# row register over 195 um of the spine, and the tree behind its one gate
# came in 64 ps after the target (run record release-6).
set gate_group_span     100

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# Port paths between the levels clock from different branches below the bar
# ends, so their registers get the plan's extra hold margin as uncertainty.
set hold_uncertainty    8
set port_hold_margin    40
set hold_margin         5
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Sign-off read an input path 11 ps worse than the flow's last report (its
# 5% OCV on the routed wires), so setup is repaired with 15 ps in hand.
set setup_margin        15
# Slew and capacitance are repaired 10% inside the limits after routing; the
# test_mode fan-out read 9 ps over the slew limit at sign-off.
set slew_margin         10
set cap_margin          10
# Timing ECO rounds on the routed database, each with its own extraction
set eco_rounds          3
set eco_setup_target    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M1 serves pin access only. Over the kernel macros M6 is the only free
# horizontal layer, and the wires that leave the kernel channel to run
# vertically over the macros cross the macro edges on it; a derating of 0.10
# leaves 8 of its 9 tracks a gcell there (run record route-6).
set route_signal_layers  M2-M7
set route_lower_layers   M2-M5
set route_upper_layers   M6-M7
set route_adjustment_low 0.25
set route_adjustment_up  0.10
set route_bottom_layer   M2
set route_top_layer      M7

# Every global route of the stages below must leave the kernel channel's
# busiest row at or below this share of its derated vertical tracks, so that
# a metal-only change through the channel can still route.
set channel_use_limit    0.85

set extraction_rules     rcx_patterns.rules

# Fill of every threshold flavour, decaps first
set filler_masters       {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
                          FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
