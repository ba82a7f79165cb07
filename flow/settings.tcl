# synthesis
set clock_period_ps 9259
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synthesis_dont_use {sg13g2_dlygate* sg13g2_antennanp}

# views by corner
set corner_views {
  slow {cells sg13g2_stdcell_slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C io sg13g2_io_typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C io sg13g2_io_fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set flow_corners {slow fast}

# floorplan
set site CoreSite
set row_height 3.78
# scan chains are stitched up and down vertical strips of this width (flow/stitch.tcl)
set scan_strip_width 100
set site_width 0.48
set macro_halo 40
set signal_layers {Metal2 Metal5}

# scan
set core_clock core_clk

# placement
set place_density 0.60
set routability_driven 0
# repair buffers on long nets can land over a block, a full block width from the nearest row
set max_displacement {2500 400}
set hold_margin 0.05
set setup_margin 0.0

# checks
set max_row_utilization 0.70
set max_outline_utilization 0.60
