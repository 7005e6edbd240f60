# Layout settings of rpr, by stage

# Kit and layers
namespace eval layout {
    variable top rpr
    variable site unithd
    variable site_width 0.46
    variable row_height 2.72
    variable power_net VPWR
    variable ground_net VGND

    # layer, x offset, x pitch, y offset, y pitch
    variable tracks {
        {li1  0.23 0.46 0.17 0.34}
        {met1 0.17 0.34 0.17 0.34}
        {met2 0.23 0.46 0.23 0.46}
        {met3 0.34 0.68 0.34 0.68}
        {met4 0.46 0.92 0.46 0.92}
        {met5 1.70 3.40 1.70 3.40}
    }

    # met5 carries the supply grid alone
    variable signal_layers met1-met4
    variable clock_layers met3-met4
    variable signal_rc_layer met2
    variable clock_rc_layer met4

    variable dont_use {
        sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    }
}

# Floorplan
namespace eval floorplan {
    # placed standard cells and taps over the core less the macros
    variable utilization 0.44
    variable core_margin_x 10.12
    variable core_margin_y 10.88

    # Macros by instance name, from north to south, with each row's orientation
    variable prev_rams {u_regather.u_prev_ram*.u_macro}
    variable stripe_rams {u_regather.u_stripe_ram*.u_macro}
    variable next_rams {u_regather.u_next_ram*.u_macro}
    variable vote_ram {u_vote.u_vote_ram.u_macro}
    variable prev_orient MX
    variable stripe_orient R0
    variable next_orient R0
    variable vote_orient R0

    # Channels
    # Edge channels stay at 22 um, since the strips are written from them and rows that run the
    # full width get their taps. At 40 um between macros the read channel overflowed in global
    # route, so the column gaps take the kit's 60 um beside SRAMs. The read channel, with two read
    # ports and most of the traffic to the east, still overflowed at 80 um and is 100 um wide.
    variable edge_channel 22.0
    variable read_channel 100.0
    variable write_channel 80.0
    variable column_gap 60.0
    variable east_zone 40.0
    variable halo 5.0

    # Global-route cells are 6.9 um (15 met2 tracks) on a grid from the die corner. A macro edge
    # that covers most of a cell leaves its pins no tracks there, so each macro moves up to where
    # the larger of its two edge overlaps is least: 1.27 um for the 512x32 macros.
    variable gcell 6.9

    # West-zone regions, stacked north from the vote macro: name, cells and placed density.
    # The stripe pins face the correlation region.
    variable regions {
        corr {u_corr.*} 0.50
        select {u_select.*} 0.50
    }

    # Pins
    variable pin_order pins.order
    variable side_pin_layer met3
    variable end_pin_layer met2
    variable side_pin_tracks 6
    variable end_pin_tracks 14
    variable pin_group_gap 20.0
}

# Taps
namespace eval taps {
    variable tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
    variable endcap_cell sky130_fd_sc_hd__decap_3
    # within 15 um of a tap along both wells
    variable distance 14.0
    # taps stand every 2 x distance in a row, staggered between rows
    variable step 28.0
}

# Power grid
namespace eval grid {
    variable rail_width 0.48
    variable strap4_width 1.6
    variable strap4_pitch 40.0
    variable strap4_pair_spacing 8.4
    variable strap5_width 3.2
    variable strap5_pitch 54.4
    variable strap5_offset 13.6
    variable macro_cells {sky130_sram_.*}
    variable feed_length 10.0
}

# Scan
namespace eval scan {
    variable chains 8
    variable enable_port scan_en
    variable in_port scan_in
    variable out_port scan_out
    # plain flop prefix and its scan twin's
    variable twin_prefix {sky130_fd_sc_hd__df sky130_fd_sc_hd__sdf}
}

# Placement
namespace eval place {
    variable density 0.55
    variable timing_driven 1
    variable routability_driven 0
    variable seed 1
}

# Global route
namespace eval route {
    # met1 is mostly cell pins and met2 their access, so both keep a larger share back
    variable layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
    variable congestion_report congestion.rpt
}
