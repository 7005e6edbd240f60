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
    variable clock_rc_layer met3

    # Wire values for estimates, fitted by correlate_rc.py to this block routed and extracted with
    # the kit's rules: layer, pF/um, kohm/um. The technology LEF gives less than half this
    # capacitance, and a tree built on it came out 0.7 ns skewed once routed.
    variable layer_rc {
        max {met1 1.731e-4 1.562e-3 met2 1.692e-4 1.658e-3 met3 1.679e-4 1.926e-4 met4 1.484e-4 2.448e-4}
        nom {met1 1.604e-4 1.135e-3 met2 1.476e-4 1.232e-3 met3 1.565e-4 1.315e-4 met4 1.322e-4 1.837e-4}
        min {met1 1.440e-4 8.342e-4 met2 1.328e-4 9.315e-4 met3 1.398e-4 8.769e-5 met4 1.234e-4 1.399e-4}
    }
    # Rules of each corner: slow and fast in the flow, and the library corners of the skew report
    variable rc_kind {
        slow max fast min
        ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min
    }
    variable via_rc {via 1.17e-2 via2 2.84e-3 via3 4.22e-3}

    variable dont_use {
        sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    }

    # Corners of the skew report
    variable skew_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

    # Stream ports, whose registers the skew report follows apart
    variable stream_ports {stripe_* prev_* next_* out_*}

    # Static pins in either mode of sign-off
    variable test_pins {scan_en test_mode}
    # The raw resets, and the synchronizers' registers that they clear in the functional mode. In
    # test mode each synchronizer's bypass takes its raw reset to every register that it clears.
    variable reset_pins {rst_n reg_rst_n}
    variable reset_synchronizers {u_clk_reset_sync.* u_reg_reset_sync.*}

    # These cells abutting some others (o21ai, and3) break the kit's npc.2 rule, which only the
    # DRC deck sees (and2_0 beside o21ai in sign-off's first full run), so each keeps a site free
    # each side
    variable tie_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
}

# Floorplan
namespace eval floorplan {
    # placed standard cells and taps over the core less the macros
    variable utilization 0.44
    # placed over synthesized cell area: timing-driven placement's buffers and sizing (r05)
    variable placement_growth 1.21
    variable core_margin_x 10.12
    # Core width of the outline frozen at the RTL freeze, sized then at 44% (die 2,665.70 um). The
    # area no longer sets it, since later netlists have grown inside the same outline.
    variable core_width 2645.46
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
    # Widths come from the traffic counted along each channel, checked in global route. The read
    # channel, with two read ports and the output assembly, is the widest at 64 um. The edge
    # channels keep rows under the macro halos for the write paths. The column gaps follow no
    # rule of the kit: 20 um holds the macros' side pins and their access, and the gap between
    # columns 0 and 1 is 40 um for the output path's control.
    variable edge_channel 22.0
    variable north_channel 26.0
    variable read_channel 64.0
    variable write_channel 52.0
    # column gaps west of column 0, between columns 0 and 1, and between 1 and 2
    variable column_gaps {25.0 40.0 20.0}
    variable east_zone 6.0
    # the west zone reaches this far past the vote macro, whose unit sits in a region above it
    variable vote_room 25.0
    variable halo 5.0

    # Global-route cells are 6.9 um (15 met2 tracks) on a grid from the die corner. A macro edge
    # that covers most of a cell leaves its pins no tracks there, so each macro moves up to where
    # the larger of its two edge overlaps is least: 1.27 um for the 512x32 macros.
    variable gcell 6.9

    # West-zone regions, stacked north from the vote macro: name, cells and placed density.
    # The stripe pins face the correlation region. The block table's three banks take the
    # selector's cells from 60,000 to 144,000 um2, and the three regions fill the zone's height
    # at 66%.
    variable regions {
        vote {u_vote.*} 0.66
        corr {u_corr.*} 0.66
        select {u_select.*} 0.66
    }
    # The regions leave a strip this wide along the west pins to the input stage that registers
    # them. Covering the pins, they pushed that stage to their edges, and its port nets ran
    # 300 um up the west edge through the selector's corner.
    variable pin_strip 40.0

    # Read capture flops in a strip beside each macro's read data pins
    variable read_pins {dout1*}
    # the macro wrappers' cells, which their capture regions take
    variable wrapper_cells {*_ram*}
    variable capture_density 0.50

    # Write path of each strip in a band along its macros' write pins, so that the pixel stream,
    # the waiting even pixels and the address run along the channel that the pins face. Left free,
    # they sat between the rows and their nets crowded the column gaps on the way to the edge rows.
    variable write_pins {din0*}
    variable write_paths {
        stripe {u_regather.stripe_hold* u_regather.stripe_wr_addr* u_regather.stripe_pending* u_line_timing.stripe_wr_*}
        prev {u_regather.prev_hold* u_regather.prev_wr_addr* u_regather.prev_pending* u_line_timing.prev_wr_*}
        next {u_regather.next_hold* u_regather.next_wr_addr* u_regather.next_pending* u_line_timing.next_wr_*}
    }
    variable write_density 0.40

    # Output assembly at the east end of the read channel, between the strips' read data and the
    # out_* pins. Left free, it sat at the west end beside the selector, and every read word and
    # the whole output ran the length of the channel.
    variable output_cells {
        u_regather.stripe_part* u_regather.prev_part* u_regather.next_part* u_regather.*_chroma_last*
        u_regather.held_sample* u_regather.mean_sample* u_regather.output_* u_regather.out_*
    }
    variable output_density 0.40

    # Pins
    variable pin_order pins.order
    variable side_pin_layer met3
    variable end_pin_layer met2
    variable side_pin_tracks 6
    variable end_pin_tracks 14
    variable pin_group_gap 20.0

    # Floorplan check. The final layout's utilization as the specification gives it, the share
    # of it that placement reaches with this revision's tree and repair (cells and taps, run r19),
    # and how far under and over that the placement may lie.
    # The specification's 44% sized the outline. The netlist with the block table's three banks
    # and up to eight stripe slots fills the frozen outline to 58.4% (placed at 50.2%, run r28).
    variable final_utilization 0.584
    variable placed_share 0.860
    variable utilization_window {0.01 0.03}
    # West zone's placed density at most, from its overflow at global route and its growth to the
    # final layout (run r28, whose base layout routed with the zone placed at 71.8%)
    variable west_zone_density 0.72
}

# Soft revision: its floorplan is the base's (FLOORPLAN_FROM), with regions made for its own cells
namespace eval soft {
    # West-zone regions. The drop and the block table's three banks fill the frozen zone's
    # height at 73%.
    variable regions {
        vote {u_vote.*} 0.73
        corr {u_corr.*} 0.73
        select {u_select.*} 0.73
    }
    # Read capture strips. The ECO's balancing puts clkbuf_16 delay cells beside the macro clock
    # leaves, and in the base's strips at 50% two of them found no room in the soft layout.
    variable capture_density 0.35
    # The base's output assembly, the two blend stages between it and the out_* registers, and the
    # decision store that the blend stage reads. Left free, the store sat in the write channel and its
    # 200 outputs crossed the stripe row to the blend stage.
    variable output_cells {
        u_regather.stripe_part* u_regather.prev_part* u_regather.next_part* u_regather.*_chroma_last*
        u_regather.held_sample* u_regather.mean_sample* u_regather.output_* u_regather.out_*
        u_regather.blend_* u_regather.product_* u_regather.vector_store* u_regather.store_read*
    }
    # The blend's logic has no names to match, and left free it sat in the write channel, across the
    # stripe macros from its registers, so the logic ahead of these registers joins the region too
    variable output_cones {u_regather.blend_* u_regather.product_* u_regather.out_pixel*}
    # Spread along the whole read channel east of column 0. At 0.40 and 0.60 it stayed east of
    # column 1 and global route left 4,900 and 6,600 gcell edges over, at 0.25 some 2,000. The
    # region stops at column 0, where it comes out some 29% full.
    variable output_density 0.25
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
    # Under the west zone's 55%, since timing-driven placement adds some 13% of buffers and
    # sizing, and the channels carry the east-west traffic besides their own cells
    variable density 0.50
    variable timing_driven 1
    variable routability_driven 0
    variable seed 1
    # A buffer of this cell in the row next to each SRAM read pin, held there (macro_outputs.tcl),
    # within this distance of the macro's edge; empty for none (the soft revision sets one)
    variable macro_output_buffer ""
    variable macro_output_reach 20.0
}

# Clock tree
namespace eval cts {
    variable root_buffer sky130_fd_sc_hd__clkbuf_16
    variable buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    variable macro_leaf_buffer sky130_fd_sc_hd__clkbuf_16
    # No skew on purpose: the port budgets count from the mean arrival, and sign-off holds port
    # registers near it. With a limit above 0 the builder spent 600 ps on timing.
    variable max_skew 0
    variable ndr root_only
    # Sign-off allows 150 ps at register clock pins at tt. The builder's own aim of 163 ps at ss
    # came out at 230 ps at tt once routed in the dense west zone, and this one at 206 ps.
    variable max_sink_slew 0.16
    # Longest way between two cells of the tree: on the 44% outline the builder left a clkbuf_8
    # driving a level-3 buffer 1.3 mm away, 0.90 ns of slew at ss against sign-off's 0.5 ns (r09)
    variable buffer_distance 500
    variable macro_clock_pins {clk*}
    variable leaf_pattern macro_leaf_*

    # Trunk of clk by script (flow/trunk.tcl), 0 to leave the whole tree to the builder. Arm
    # repeaters stand every arm_step um along each channel, a channel's tap gathers its sinks over
    # tap_stretch um, and a west-zone tap or a large gate's tap at most tap_sinks registers. A
    # clock gate of more than direct_gate_fanout registers gets taps of its own. On for the base:
    # balanced from the root down, with the macro leaves' loads of other channels on their own
    # channel's taps and the ECO's repairs held off the tree, it read 264 ps of skew at ss and a
    # mean insertion delay of 4.338 ns, against 329 ps and 5.083 ns for the builder's tree (run
    # s5); in run s4, padded at the taps, no trial after the first held 300 ps. The soft
    # revision takes it too since its nets are typed as clock nets before global routing: on
    # the drop's netlist of release 1.5 it read 442 ps at ss against 690 ps with the builder's
    # tree, and the flow's setup +0.79 against +0.02 ns (runs s8 and r20).
    variable trunk 1
    variable trunk_clock clk
    variable trunk_buffer sky130_fd_sc_hd__clkbuf_16
    variable tap_buffer sky130_fd_sc_hd__clkbuf_16
    variable arm_step 800
    variable tap_stretch 350
    variable tap_sinks 128
    variable leaf_flops 18
    variable cluster_fanout 4
    variable cluster_near_fanout 40
    variable cluster_near_span 150
    variable feed_step 1000
    variable direct_gate_fanout 100
    variable strong_gate sky130_fd_sc_hd__sdlclkp_4
    # The buffer that a clock gate's output drives alone goes beside the gate (1), or stays where
    # the tree builder put it, amid the gate's leaves (0, the base). In the soft layout of run
    # r26 the block table's vector gates sat 150 to 250 um south of their registers and drove
    # 300 to 370 um of wire at 0.40 to 0.46 ns of slew at ss: their leaves were the 100 latest,
    # up to 0.15 ns later than any other. Moving the buffers in the ECO found no room near the
    # gates for 91 of 94 (run r27).
    variable gate_roots 0
    variable tap_tolerance 0.05
    # Below the taps every tree is small: the builder's rule for root nets would give one to
    # each of them (419 nets in a trial, against 4 for the builder's own tree), and the channels
    # could not take the wider wires
    variable tap_ndr none
    # Cells that pad the trunk's nodes from the root down (balance_tree), with a first guess of
    # their delay at ss in ns, and the rounds of it. Chains of clkbuf_4 came out 2.3% slower
    # routed per ns of padding, against 3.9% for the delay cells (one chain of four spread along
    # the south channel, +21%) (run s4).
    variable tap_delay_cells {sky130_fd_sc_hd__clkbuf_4 0.31}
    variable tap_rounds 14
    # Balancing counts a delay cell by how much later its leaf came, not by its own delay; on
    # with the trunk (run s4), off for the builder's tree, whose layouts were closed without it
    variable measure_effect 1

    # Leaf balancing: delay cells with a first guess of their delay at ss in ns, the spread
    # left at the leaves, and the rounds of insertion
    variable delay_cells {
        sky130_fd_sc_hd__clkbuf_16 0.30 sky130_fd_sc_hd__clkbuf_4 0.31 sky130_fd_sc_hd__clkbuf_1 0.24
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.55 sky130_fd_sc_hd__clkdlybuf4s25_1 0.75
        sky130_fd_sc_hd__clkdlybuf4s50_1 1.10
    }
    variable balance_tolerance 0.03
    variable balance_rounds 6
    # leaf drivers from small to large, for steps finer than a cell; a clkbuf_4 on a full leaf
    # passed the slew limit once routed, so the smallest is clkbuf_8
    variable driver_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    # A leaf driver shrunk to clkbuf_8 gave up to 204 ps at tt once routed, so only small leaves
    # shrink. On the 44% outline a shrunk leaf of 7 flops spread along a write band reached 159 ps
    # at tt against sign-off's 150 (r10).
    variable shrink_fanout 4
    # delay cells whose output edge is too slow to drive another of them
    variable slow_delay_cells sky130_fd_sc_hd__clkdlybuf4s*
}

# Repair after the tree
namespace eval repair {
    # Global routes read some 0.6 ns worse than the placement's estimates on the longest paths, so
    # the repair after the tree keeps that in hand, and the one on the routes needs no margin. The
    # soft revision keeps 0.3: at 0.6 its repair sized 10,320 cells up or down and still ended at
    # -0.10 ns, and its global route at -0.15 ns; at 0.3 they read +0.40 and +0.39 ns, with its
    # gate buffers beside their gates (run r27).
    variable setup_margin_placed 0.6
    variable setup_margin_routed 0.0
    variable hold_margin 0.10
}

# Global route
namespace eval route {
    # met1 is mostly cell pins and met2 their access, so both keep a larger share back
    variable layer_adjustments {met1 0.40 met2 0.30 met3 0.10 met4 0.10}
    # After the tree the detailed router gets the design, and it closes with less held back: the
    # first route of this block went clean in five passes
    variable detail_layer_adjustments {met1 0.30 met2 0.25 met3 0.05 met4 0.05}
    variable congestion_report congestion.rpt
    variable congestion_iterations 50

    # Antennas, with a margin under the kit's ratios
    variable diode_cell sky130_fd_sc_hd__diode_2
    variable antenna_margin 30
    # rounds of repair and detailed route once routed, since rerouted nets can break the rule again
    variable antenna_rounds 3

    # Detailed route: layers, threads, and what global route must reach first
    variable bottom_layer met1
    variable top_layer met4
    # A shared machine can pin fewer with DETAIL_THREADS; results then differ from the 8-thread runs
    variable detail_threads [expr {[info exists ::env(DETAIL_THREADS)] ? $::env(DETAIL_THREADS) : 8}]
    variable end_iteration 64
    # nearly met: 2% of the clk period, which the repair on extracted wires after routing takes up
    variable least_setup -0.25
    variable least_hold -0.02
    # Global route reads the gcells that macro edges and met4 straps cut as nearly full. On the
    # 44% outline it left 301 edges (r08) and then 1,405 (r09) over by one to five tracks at the
    # channel and gap mouths, and each time the detailed router closed them in under a minute with
    # no violation. The soft revision with the block table's second bank left 3,125 (run r24), which
    # it closed in 750 s with no violation. Past this many, the detailed route is not started.
    variable most_overflow 3500
}

# Nets routed far round their pins, routed again after the detailed route and each ECO route: a
# net is detoured when its routed length passes ratio times the longer of its box's half perimeter
# and its global route, plus excess microns, on nets of at most most_pins pins. r13's worst net
# was 35 times its box.
namespace eval detour {
    variable ratio 2.0
    variable excess 100
    variable most_pins 6
    variable rounds 3
}

# ECO on the routed database: the spread of clock leaves at ss that it leaves alone, and its
# rounds of balancing
namespace eval eco {
    variable leaf_spread 0.20
    # On the 44% outline two rounds left the sinks 303 ps apart at ss (r10); a third, on measured
    # delays, takes the last of it. With the trunk the rounds also swap or take out the cells of
    # leaves that came out late; five rounds (run s4).
    variable balance_rounds 5
    # With the trunk, the leaves are balanced to the latency at this quantile of them; the
    # later ones lose a delay cell of their chain where one fits. Routing left one tap of the
    # south channel 0.65 ns after the rest in a trial, and the latest as target would have padded
    # every other leaf to it.
    variable target_quantile 0.97
    # With the trunk, rounds of balancing from the root down before the leaves' rounds, each
    # against the quantile above; in run s5 the three rounds took the routed leaves from 3.914 -
    # 4.469 ns to 4.060 - 4.469 ns with 128 nets routed again, before the leaves' rounds
    variable tree_rounds 3
    # Routed delay cells come out slower than the guess, and on the 44% outline also slower than
    # their measured twins, so every round inserts against the delay scaled by this much. Round 2
    # at 1.0 took the leaves from 5.573-5.883 to 5.706-6.196 ns (r09).
    variable caution 1.3
    # Rounds of repair on the extracted wires once the rest is done, and the slew they hold to,
    # under the constraints' 0.5 ns, since sign-off's extraction reads a few percent off the flow's
    variable repair_rounds 2
    variable max_slew 0.45
    # Capacitance held this many percent under each limit in the ECO's repairs: sign-off's
    # extraction read an SRAM read pin of the base at 27.68 fF against its 27.56 where the flow's
    # read 24.9 fF, 11% less (trial c11); at 2% it stayed over (c12), at 12% it passed (c13)
    variable cap_margin 12
    # Setup (ns) that a repair step may end under zero, or under its start where that was a
    # miss. In the soft revision's trial s8 the first repair took setup from +0.96 to -1.68 ns;
    # in s5 a round that fixed 15 slew misses went from -0.079 to -0.143, and in run r20's first
    # attempt the first repair fixed 40 of 44 misses for +0.333 to -0.038 ns, the flow's own
    # figures, which read some 0.2 ns under sign-off's.
    variable round_loss 0.2
    # The ECO holds slew to max_slew from its start, or from its repair rounds. The base's SRAM
    # and timing steps repair to the constraints' 0.5 ns and the soft revision's to max_slew, as
    # both were closed in r19.
    variable max_slew_from repair
    # The east zone keeps no rows beside the out_* pins, so each output buffer drives up to 260 um
    # of wire to its pin: at the smallest size the ports reached 1.1 ns at ss (r10). The ECO makes
    # each output buffer this strong in place. Placed that strong from the start, the placement
    # moved and repair buffers in the column gaps went round them (r10).
    variable output_buffer sky130_fd_sc_hd__buf_8
    # Buffers and inverters into the SRAMs' inputs are made at least this strong where the pin has
    # this much hold slack (ns) to give; hold buffers sit near the repair's 0.10 ns margin
    variable macro_input_drive 8
    variable macro_input_hold 0.20
    # Such a driver keeps its old cell where legalizing would move the stronger one further than
    # this, in um. A move adds up to its length to the driver's input net, which a size-1 cell or
    # flop often drives. On r19's final layouts those nets (inv_1, buf_1, sdfxtp_1) gained 0.023
    # to 0.036 ns of slew at ss per 10 um of wire and stood at 0.26 ns on average, 0.19 ns under
    # max_slew, so the weakest use up that margin in some 50 um. In r19 the legalizer moved 55 of
    # the base's 260 drivers and 33 of the soft revision's 234 further than that, up to 254 um.
    variable macro_input_reach 50.0
    # A register that a repair resized keeps its old cell where legalizing would move it further
    # than this, in um, since its clock leaf is balanced and routed. In r21's soft ECO two
    # registers made stronger were moved 554 and 785 um along the south channel, and their leaf's
    # wire reached 962 um (309 ps of clock slew at tt at sign-off). The base's 299 resized cells
    # moved 49.5 um at most. Other cells move freely: held to 50 um too, a slew driver that the
    # repair would have moved 76 um stayed at 0.76 ns of slew (trial t1).
    variable resize_reach 50.0
    # Routes again after a route of the ECO that leaves violations, before the stage stops
    variable close_rounds 3
    # Clock drivers whose net misses eco::max_slew are made this cell, before balancing and after
    # it; empty for none (the soft revision sets one)
    variable clock_slew_driver ""
    # A net that misses eco::max_slew and whose wire runs more than detour_ratio times the way
    # from its driver to its furthest load, and at least detour_length um, gets a buffer of this
    # cell at the point of its wire furthest from both; empty for none (the soft revision)
    variable detour_buffer ""
    variable detour_ratio 1.5
    variable detour_length 400.0
    # A net still over eco::max_slew after the repair rounds, and again after the output buffers
    # are made stronger, gets a detour_buffer at the far point of its wire where that runs at
    # least this many um; empty for none (the soft revision sets it)
    variable split_length ""
    # An output port that misses eco::max_slew behind a cell that is no buffer, such as a delay
    # cell that hold repair put there, gets a buffer of this cell between them; empty for none
    variable port_buffer ""
    # Balancing's delay cells that legalizing moves further than this, in um, come out again; 0
    # keeps them. With the trunk, one in front of a tap in the south channel went 152 um from it
    # and made the tap 0.92 ns late (run s4).
    variable delay_cell_reach 50.0
    # Legalizations of a round, each after taking out the delay cells that the last one found no
    # place for, before the round's delay cells all come out again
    variable legalize_attempts 3
}

# Final
namespace eval final {
    variable fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}

# The soft revision's own values where its layout needs others than the base's. The base's
# database is built from the values above alone, so that it stays as signed off; the soft
# layout's make passes LAYOUT_REVISION=soft, and the flow sets these over the above.
namespace eval revision {
    variable soft {
        place::macro_output_buffer sky130_fd_sc_hd__buf_4
        eco::clock_slew_driver sky130_fd_sc_hd__clkbuf_16
        eco::detour_buffer sky130_fd_sc_hd__buf_8
        eco::port_buffer sky130_fd_sc_hd__buf_8
        eco::repair_rounds 3
        cts::gate_roots 1
        eco::split_length 100.0
        repair::setup_margin_placed 0.3
        eco::max_slew_from start
        floorplan::final_utilization 0.57
        floorplan::placed_share 0.863
        floorplan::west_zone_density 0.69
    }
}
