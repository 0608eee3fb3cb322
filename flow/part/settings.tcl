# ----------------------------------------------------------------------------
# settings.tcl: partition layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set design_name        hge_part
set macro_masters      {fakeregfile_128x64 fakeram7_256x32}
set hard_blocks        {}
set block_views        {}

set netlist            [setting_from_env NETLIST build/hge_part/synth/hge_part.v]
set sdc_file           [setting_from_env SDC     constraints/hge_part_func.sdc]
set result_dir         [setting_from_env PNR_DIR build/hge_part/pnr]
set report_dir         $result_dir/reports
set thread_count       [setting_from_env THREADS 4]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core utilization counts cells and macros, with every flop at its scan twin's size.
# Port buffers, timing repair, the clock tree and hold buffers then add to the
# cell area: in the route-2 run it grew from 7,783 um2 (scan netlist) to 8,166
# placed, 8,527 with the tree and 8,737 routed, so utilization read 63.7%,
# 65.4% and 66.3%. The outline was sized at RTL freeze for 62% at the tree
# stage, midway, and is now fixed: the floorplan stage fails when the
# netlist's estimate leaves 62% by more than 2 points.
set core_utilization   0.62
set area_growth        1.095
set die_width          149.688
set die_height         159.840
set core_margin        1.08
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.27

# Banks: two rows of eight on the south and north core edges, pins west
set bank_master        fakeregfile_128x64
set bank_columns       8
set bank_orient        R0

# Transfer tables: two stacks of two at the east edge, under banks 6 and 7
set table_master       fakeram7_256x32
set table_orient       R0
set table_stack_gap    1.08
set table_clearance    0.54

# Layer of the macro pins, whose tracks the macro origins follow, and the
# depth of the pin stubs from the west edge
set macro_pin_layer    M4
set macro_pin_depth    0.024

# Row keep-out around every macro, and a wider one at its pin edge
set macro_halo_x       1.08
set macro_halo_y       1.08
set pin_access_width   1.62

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the west edge, bottom to top in this order. The clock pin
# sits at mid-height, in the middle of the kernel row bus.
set pin_layer          M4
set pin_pitch          0.192
set clock_port         clk
set pin_center_group   kr_data*
set pin_order {
  scan_in*   scan_en    test_mode  rst_n
  cfg_*      pt_*
  kr_req     kr_bin*    kr_row*    kr_valid   kr_data*
  smp_*      st_*       scan_out*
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
set scan_chains        {clk {0 1 2 3 4 5 6 7}}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_column_width  6.0
set sync_first_stage   *meta*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

#                      layer  width  spacing  pitch  offset
set rail_m1            {M1    0.018  -        0.54   0}
set rail_m2            {M2    0.018  -        0.54   0}
set strap_m5           {M5    0.12   0.072    2.7    0.300}
set strap_m6           {M6    0.288  0.096    5.4    0.513}
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set route_adjustment   0.25
set place_density      0.65
set placement_seed     1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is estimated on M5, which it mostly runs on, rather than the
# platform's mean clock wire, which has nearly three times the resistance.
set clock_wire_layer   M5
set clock_buffers      {BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     30
set sram_clock_lead    40
set sram_clock_reach   60
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set repair_corners     {slow fast}
set setup_margin       5
# Hold inside the partition reads a few ps worse in flat timing than alone,
# so the partition keeps 15 ps of hold margin.
set hold_margin        15
# Slew and capacitance are repaired 10% inside the constraints' limits, since
# the extracted wires of the SRAM pin nets exceed their global-route estimate.
set slew_margin        10
set cap_margin         10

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
set spare_groups           40

# Every register has a free spare flop within spare_reach. Groups are aimed
# at a smaller radius, because the search for free rows and legalization move
# them by up to about 10 um.
set spare_reach            40.0
set spare_cover            28.0
set spare_bin              5.0
set spare_search           6.0

# Blocks that get a group at the center of their registers
set spare_blocks {
  splat_control  {^u_point\.}                           1
  bank_arbiters  {^u_xbar\.}                            1
  pass_control   {^u_pass\.|^u_fft\..*(count|valid)}    1
  port_registers {^[^.]+$}                              1
}

# Gates and flops that every register of a block must have within reach
set spare_block_need {}

# Boxes (um) where groups stand only for reach
set spare_avoid        {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_top_layer    M6
set route_bottom_layer M2
# Fill of every threshold flavour, decaps first
set fill_cells         {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
                        FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set extraction_rules   rcx_patterns.rules

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Stage whose database gives the LEF and timing views
set abstract_source    6_route
