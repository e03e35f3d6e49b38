source flow/common/setup.tcl

set design pvc_part
set results $::env(RESULTS_DIR)
set sdc constraints/pvc_part/func.sdc
set asynchronous_inputs {rst_n}

# floorplan
set site asap7sc7p5t
set utilization [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 0.53}]
# core height fixed at RTL freeze: the synthesized cells with scan twins
# (5,056.3 um2) and the six macros (8,426.9 um2) fill 53.0% of 172.368 x 147.69 um.
# a run with UTILIZATION set sizes the core from the netlist instead
set frozen_core_height 147.69
set sram_master fakeram_256x128
set channel_width 24.0
set die_margin_x 1.08
set die_margin_y 0.54
set macro_halo 2.0
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set pin_plan [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "flow/pvc_part/pin_plan.txt"}]

# power grid
set rail_width 0.018
set strap_width(M5) 0.12
set strap_pitch(M5) 5.4
set strap_width(M6) 0.288
set strap_pitch(M6) 5.4
set pin_layer_power M6
set edge_strap_inset 0.2
set edge_strap_reach 1.35

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 4
set scan_enable scan_en
set scan_test_mode test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer BUFx2_ASAP7_75t_R
set sync_first_stage {*u_sync.stage1*}

# placement
set place_density 0.40
# spare sets: their largest grid pitch, and the farthest any row point may lie from one (um)
set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 40}]
set spare_reach 50

# clock tree
# Leaves are built to 65 ps at SS, which is about 43 ps at TT against the
# 60 ps limit there. Sharper edges cost buffers in the part of the tree that
# runs every cycle.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 60
set clock_max_slew 65
set sram_clock_pin clk
set sram_clock_levels_up 2

# repair, at both corners
set setup_margin 5
set hold_margin 20
# Hold repair keeps this much setup slack. Without it, hold buffers on the
# rec_ready and rel_ready input paths, which the record buffer and the slot
# table share, left those paths 7 ps of setup.
set hold_setup_margin 20
set eco_hold_floor 12

# routing
set route_adjustment 0.25
set route_top_layer M6
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
