# Top layout settings

# Design
set design cce_top
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_func constraints/cce_top_func.sdc
set_thread_count $::env(THREADS)

# Kit at the slow corner, and the slice's views
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $::env(SLICE_LEF)
set libs [concat $::env(LIBERTY) $::env(SLICE_LIBERTY)]
set rc_script $platform/setRC.tcl
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

# Floorplan
# The core spacing is a whole number of rows, sites and M5 tracks, so that slices placed
# on the joint grid of 0.432 um bring their pins onto the top's tracks.
set slice_master cce_slice
set slice_clock_pin clk
set slice_regexp {^u_slice(\d+)$}
set slice_columns 4
set channel_max 12.0
set west_region 30.0
set edge_strip 7.0
set core_space 2.16
set joint_grid 0.432
set slice_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_pin_heights {32 0.75 33 0.25 34 0.625}

# Power grid
# Over the slices the grid has M7 to M9 alone, since the slices hold M1 to M6. M7 joins
# their M6 straps, closer over their SRAM columns, and the M8 and M9 mesh feeds M7.
set rail_width 0.018
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set slice_core_space 1.08
set sram_column_width 8.36
set sram_strap_pitch 2.7
set strap_m8_width 1.6
set strap_m8_pitch 10.8
set strap_m9_width 1.6
set strap_m9_pitch 20.0
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114

# Scan
# Chains 32 and 33 carry the core domain and chain 34 the APB domain alone. Reset
# synchronizers and synchronizer first stages stay off the chains.
set scan_flop_pattern {^DFFHQN(x[1-3])_ASAP7_75t_(R|L|SL)$}
set scan_flop_twin {SDFH\1_ASAP7_75t_\2}
set scan_exclude {*_reset_sync.* *.first_stage*}
set core_chains {32 33}
set apb_chain 34
set core_clock clk
set apb_clock apb_clk
set scan_band 2.16
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
# The west region holds the west block and the port counters by module, and each port's
# region the registers on its slice's pins. With the counters in the central channel, their
# own wiring and their read words took the horizontal tracks that the buses to the slices
# need, and global routing overflowed the channel.
set west_cells {u_apb_slave.* u_access_port.* u_register_file.* u_command_sequencer.* u_profile_store.*
                u_time_base.* u_core_reset_sync.* u_apb_reset_sync.* {g_port\[*\].u_port_counters.*}}
set group_fanout 16
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin 20

# Fast corner for hold, and the slice's model at each corner
set fast_libs [concat $::env(FAST_LIBERTY) $::env(SLICE_FAST_LIBERTY)]
set slice_models [dict create slow $::env(SLICE_LIBERTY) fast $::env(SLICE_FAST_LIBERTY)]

# Clock tree
# The trunk and the H to the slice clock pins are built by script, a repeater at most every
# 70 um. The tree builder adds only the registers' tree, behind a tap at the middle of the
# H, which is then delayed until the registers meet the slices' internal latency. SLVT
# buffers keep the routed trunk well inside its 300 ps budget, which LVT ones reached with
# 4 ps to spare.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_repeater_distance 70
set clock_trunk_ndr clock_trunk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_ndr root_only
set clock_delay_buffer BUFx4_ASAP7_75t_R
# Latest sink at the slow corner that the root delay may reach on the placement estimate
# The routed tree comes out about 30 ps faster than that estimate, which is the margin to
# the 600 ps limit. Each delay step brings the registers nearer the port engines' trees,
# and with one step fewer the late kit update's slower input paths missed the port budget.
set root_delay_target 600.0
set slice_clock_budget 300
set insertion_limit 600
set skew_limit 100
set skew_plan 80

# Repair behind the tree
# The setup margin keeps room for routing and the late kit update.
set repair_setup_margin 60
set hold_margin 15

# ECO on the routed top
# On its extraction the routed tree comes out faster at the fast corner than estimated at
# global route, and the port budgets, which follow the registers' mean arrival, move with
# it. The ECO repairs what that and the extraction leave, setup with room for the late
# kit update and hold with the route's margin.
set eco_setup_margin 30
set eco_hold_margin $hold_margin
# Sign-off read the scan enable's slew at 326 ps against the 320 ps limit on a buffer
# with 40 scan flops, which the functional SDC holds constant for the flow
set eco_slew_margin 10
set eco_cap_margin 10
set eco_held_inputs {scan_en 0}

# Routing
# The central channel carries every bus between the west block and the slices and needs all
# of its tracks, so the global router gets their full capacity.
set routing_adjustment 0.0
set congestion_iterations 100
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# Final netlist and parasitics
set views $build/views
set view_remove_cells {TAPCELL* FILLER* DECAP*}

# Picture
set picture_width 800
