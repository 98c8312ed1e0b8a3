# Top settings

# Hardened blocks inside this level
set hardened_blocks {eu_partition}
set partitions      {u_eu0 u_eu1 u_eu2 u_eu3}

# Floorplan
# The outline follows from the partitions, their channels, the ALU strip and the spine.
set utilization     0.54
set core_margin     4.32
set site            asap7sc7p5t
set sram_master     fakeram_256x128
set macro_halo      0.54
set partition_halo  1.08
set channel_width   10.8
set alu_strip       5.4
set spine_height    86.4
set pair_channel    7.56
set sram_west_room  21.6
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# Spine regions
# Logic is kept where its data flow lies: fetch and the APB registers beside the instruction
# buffer at the west end; each EU's queue and send buffer in the north half of the spine under its
# partition; the data-port paths in the south half at the centre, where their pins are. Regions
# must not overlap, or legalization fails.
set spine_regions {
  west      {u_fetch_sequencer.* u_instruction_buffer.* u_apb_registers.*}  west
  eu0       {u_queue0.* u_send_buffer0.*}  under0
  eu1       {u_queue1.* u_send_buffer1.*}  under1
  eu2       {u_queue2.* u_send_buffer2.*}  under2
  eu3       {u_queue3.* u_send_buffer3.*}  under3
  data_port {u_send_port.* u_return_port.*} centre
}
set west_region_width  120.0
set pin_strip_height   8.1
set port_register_pins {dp_*}
set centre_region_half 120.0

# Data-port pins span the middle third of the south edge, and their registers sit in a
# strip right above them, since the port budgets leave them little time.
set data_port_span 0.333

# Clock hub
# The clock multiplexers and the group clock gates are fixed by the clk pin. The test control ring
# stays with the gates that it enables, so only test_clk crosses the spine. The APB multiplexer is
# fixed by the pclk pin, beside the APB registers.
set clock_hub_cells {u_core_clock_mux.* u_eu*_clock_mux.* u_test_control.u_*_gate.* u_test_control.*}
set apb_clock_cells {u_apb_clock_mux.*}
set hub_width       6.48
set apb_mux_offset  10.8

# Instruction buffer pair
set low_half_pattern {*sram_even*}

# Pins
# The ALU pins follow their partition's pins. Other edges take their interfaces in this order,
# west to east on the south edge and north to south on the west edge.
set alu_pin_layer  M5
set pin_layer      M5
set west_pin_layer M4
set pin_depth      0.5
# test_clk takes the south end of the west edge, level with the hub, so that its trunk runs straight.
set west_pins  {dispatch_* apb_* pclk presetn rst_n test_mode scan_en scan_in* scan_out* test_clk}
set south_west {fill_*}
set south_pins {dp_send_* clk dp_ret_*}

# Unread inputs
# APB decodes word addresses only and no register has bits above 7, so these ports end
# nowhere. They are left out of the unconstrained endpoint check.
set unread_inputs {apb_addr[0] apb_addr[1]}
for { set bit 8 } { $bit < 32 } { incr bit } {
  lappend unread_inputs "apb_wdata\[$bit\]"
}

# Clock tree
# Trunks are laid by hand on M6 and M7, whose resistance is about 60% of that of M4 and M5, and
# the tree builder builds only the register trees below them. Pads are buffers of about 17 ps.
set trunk_buffer      BUFx12f_ASAP7_75t_L
set trunk_layers      M6-M7
set trunk_step        150.0
set leaf_buffer       BUFx4f_ASAP7_75t_L
set pad_buffer        BUFx4f_ASAP7_75t_L
set pad_limit         48
set balance_tolerance 8.0
set clock_buffers     BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    40
set clock_max_slew    55
set partition_sync_cells *.u_partition_reset_sync.*

# Routing and supply
set min_layer        M2
set max_layer        M7

# Global routing capacity kept back on each layer
set grt_adjustment {M2-M7 0.25}
set supply_pin_layer M9

# Bumps
# A 50 um grid of 16 um pads over the outline, VDD and VSS alternating by row and by column
set bump_pitch       50.0
set bump_pad         16.0

# Placement
set place_density 0.45

# Scan
# The stagger ring and the synchronizers stay out of the chains: the ring makes the shift
# clocks, and a synchronizer's flops have an asynchronous reset that no scan flop has.
set scan_chains       4
set scan_chain_first  6
set scan_pin_edge     west
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_band_height  5.4
set sync_first_stage  {*.first_stage*}
set unscanned_flops   {u_test_control.* *.first_stage* *.second_stage*}
set lockup_master     DLLx1_ASAP7_75t_R

# Timing ECO
set eco_hold_margin 5
