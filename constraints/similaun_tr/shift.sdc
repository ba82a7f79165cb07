# scan clock on the core clock pad, selected into every domain by test_mode
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

# the output byte clock's mux passes the scan clock too, so its pin carries it inverted
create_generated_clock -name ts_out_pin -source [get_ports core_clk] -combinational -invert [get_ports ts_out_clk]

source constraints/variation.sdc

# shift mode: the test clock in every domain and the scan enable on
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/similaun_tr/board.sdc

# tester timing: inputs driven 10 ns after the scan clock's edge, outputs strobed 5 ns before the next
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay -clock scan_clk -max 10.0 $inputs
set_input_delay -clock scan_clk -min 10.0 $inputs
set outputs [delete_from_list [all_outputs] [get_ports ts_out_clk]]
set_output_delay -clock scan_clk -max 5.0 $outputs
set_output_delay -clock scan_clk -min 0.0 $outputs
