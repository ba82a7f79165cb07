# synthesis
set top slice_engine
set blackboxes {}

# floorplan
set io_ring 0
set block_views {}
set die_area {0 0 1000.32 1353.24}
set core_area $die_area
set outline_box $die_area
set macro_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
# one memory in each corner, pins facing the middle band, so that vertical routes cross the block's full width
set macro_places {
  u_input_buffer  0.0    1016.78 R0
  u_matrix        583.68 1161.90 R0
  u_code_table    0.0    0.0     MX
  u_output_buffer 583.68 0.0     MX
}
set pin_span {420 580}
set pin_pitch 0.96
set sparse_region {500.0 800.0 1000.32 1121.90}
set sparse_density 60

# power grid
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set memory_strap_pitch 20.0
set memory_strap_offset 10.0

# placement
# the cells fill under half of the rows that the memories leave, so a lower target spreads their pins over all
# of them, and the placer inflates cells where the router would be crowded
set place_density 0.50
set routability_driven 1

# scan
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}

# checks
# half of the block is SRAM, so its outline is fuller than the chip's L; its rows are held as everywhere
set max_outline_utilization 0.70

# clock tree: the builder's own from the clock port
set clock_trunk {}
set clock_regions {}
set clock_block_points {}
