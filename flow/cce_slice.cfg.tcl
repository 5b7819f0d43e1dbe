# Slice layout settings

# Design
set design cce_slice
set connections $::env(CONNECTIONS)
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_func constraints/cce_slice_func.sdc
set_thread_count $::env(THREADS)

# Kit at the slow corner
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef
set libs $::env(LIBERTY)
set rc_script $platform/setRC.tcl
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

# Floorplan
# The allowance is the area that taps, port buffers and repair add to the cells with
# scan, 4.3% on the first placement (taps 0.8%, port buffers 0.4%, repair 3.1%).
set utilization 0.54
set layout_allowance 0.04
set aspect 1.35
set max_aspect 2.0
set core_space 1.08
set sram_master fakeregfile_128x64
set state_sram_regexp {g_bank\[(\d+)\]}
set ring_sram_regexp {ring.*g_sram\[(\d+)\]}
set column_gap 1.08
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_edge_pins {ev_valid ev_data* ev_ready gr_valid gr_data* gr_ready scan_in* scan_out*}
set channel_edge_pins {clk rst_n cfg_valid cfg_op* cfg_addr* cfg_data* cfg_ready rsp_valid rsp_data*
                       time_now* stat_events* scan_en}

# Power grid
# M5 straps 2.7 um apart keep every row's rails within 1.35 um of a strap of each net, and
# over the SRAMs they stand 1.08 um apart. The M6 straps are the slice's supply pins.
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 2.7
set strap_m6_width 0.544
set strap_m6_pitch 5.4
set sram_strap_m5_width 0.12
set sram_strap_m5_pitch 1.08

# Scan
# The exclusions keep reset synchronizer flops and synchronizer first stages off the chains.
set scan_chains 4
set scan_flop_pattern {^DFFHQN(x[1-3])_ASAP7_75t_(R|L|SL)$}
set scan_flop_twin {SDFH\1_ASAP7_75t_\2}
set scan_exclude {*u_reset_sync.* *.first_stage}
set scan_band 2.16
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M5
set clock_layers M4-M5

# Fast corner for hold
set fast_libs $::env(FAST_LIBERTY)

# Clock tree
# LVT buffers keep the slow-corner insertion delay under its 250 ps budget, which RVT ones miss.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_ndr root_only
set sram_clock_pins {rclk wclk}
set sram_clock_window 30
set setup_margin 60
set hold_margin 15

# Routing
set routing_adjustment 0.25
set congestion_iterations 100
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# Picture
set picture_width 500

# Hand-off views
set views $build/views
set corner_libs [dict create slow $libs fast $fast_libs typical $::env(TYPICAL_LIBERTY)]
set view_remove_cells {TAPCELL* FILLER* DECAP*}
# Layers that the abstract leaves open to the top, where the slice has only its straps
set open_layers {M6}
