# Partition settings

# Hardened blocks inside this level
set hardened_blocks {}

# Floorplan
set utilization   0.54
set aspect        1.333
set core_margin   2.16
set site          asap7sc7p5t
set sram_master   fakeram_256x128
set macro_halo    0.54
set pair_channel  7.56
set pair_gap      2.2

# Supply straps
# M5 pairs every 2.7 um, VDD first. The bank pairs stand 16 straps apart, placed so that a VDD
# strap runs channel_strap_inset inside the halo at the west edge of every pair channel, where
# the clock buffers of the channel's registers sit.
set m5_pitch            2.7
set m5_offset           0.3
set channel_strap_inset 0.3
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# Port strip
# Rows between the south edge and the bank row hold the buffers and registers of the south
# pins. Without them those nets run sideways under the SRAMs to reach the pair channels.
set port_strip    8.1

# Bank pairs
# Each bank's two macros share their address nets. The macro whose name matches
# low_half_pattern holds bits 127:0 and is mirrored to face its partner.
set low_half_pattern {*low*}

# Pins
# Edges are listed west to east, and the interfaces along them in this order.
# The scan pins sit near the middle of the south edge, so that the scan enable
# tree reaches the whole partition within its port budget.
set pin_layer  M5
set pin_depth  0.5
set north_pins {alu_issue_* alu_src0* alu_src1* alu_ctrl* alu_result_valid alu_result_ready alu_result_data* alu_result_be*}
set south_pins {rst_n cfg_enable inst_* eot_* err_* clk ret_* scan_in* scan_en scan_out* send_*}

# Routing and supply
set min_layer        M2
set max_layer        M6
set supply_pin_layer M6

# Global routing capacity kept back on each layer
# Over the SRAMs only M5 and M6 are free, and M6 is the one horizontal layer there. At 0.25 on
# every layer, 20,191 tracks stood over the cut capacity though every gcell edge had free tracks,
# and the incremental route after the repairs sent three SRAM read nets round the whole die
# (-146.7 ps at func SS after routing). At 0.10 on M5 and M6 the overflow fell to 2,566 tracks and
# the routed layout met setup by 21.7 ps with no router violation.
set grt_adjustment {M2-M4 0.25 M5-M6 0.10}

# Placement
set place_density 0.55

# Scan
set scan_chains       6
set scan_chain_first  0
set scan_pin_edge     south
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_band_height  5.4
set sync_first_stage  {*.first_stage*}
set unscanned_flops   {}

# Timing ECO
# The top times the partition flat, where its hold reads 4 to 6 ps worse than alone, and sign-off
# read 1.6 ps less hold than the ECO stage on the same layout. The margin keeps both in hand.
set eco_hold_margin 12
