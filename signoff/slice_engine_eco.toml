include = ["signoff/slice_engine.limits.toml", "signoff/slice_engine.coverage.toml"]
design = "designs/slice_engine_eco.json"

[files]
synth = "build/slice_engine_eco/1_synth.v"
odb = "build/slice_engine_eco/6_final.odb"
gds = "build/slice_engine_eco/6_final.gds"

# the dead zone is new logic between the matrix and code table SRAMs, placed around cells that stay where they are
[frozen]
start = "build/slice_engine/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the ECO adds the dead zone to the routed engine of the frozen RTL, and the chip places that engine unchanged; the cells under except are the old cones that the patch leaves without a load (flow/eco_dead_zone.tcl prints each), and the write data register whose mapping changed with its new function"
except = [
  "_20406_", "_20410_", "_20411_", "_20413_", "_20590_", "_20591_", "_20598_", "_20600_", "_20601_", "_20602_",
  "_20603_", "_20608_", "_20609_", "_20610_", "_20611_", "_20612_", "_20616_", "_20617_", "_20618_", "_20619_",
  "_20621_", "_20622_", "_20623_", "_20625_", "_20626_", "_20627_", "_20628_", "_20629_", "_25629_", "_25631_",
  "_25632_", "_25634_", "_25636_", "_25637_", "_25638_", "_25639_", "_25640_", "_26606_", "_26607_", "_26609_",
  "_26626_", "_26627_", "_26628_", "_26630_", "_26631_", "_26632_", "_26634_", "_26635_", "_26636_", "_33320_",
  "hold5203", "hold5377", "hold5380", "hold_1285522", "hold_15395", "hold_1755569", "hold_355429", "hold_385432",
  "hold_395433", "wire2849", "wire2881", "wire4018", "wire5283", "wire5284", "wire5285", "wire5286",
  "matrix_write_data*24*$_SDFF_PP0_"
]

# the ECO's own bounds: the change is a few dozen registers and their cones, with a buffer on each long net between
# them and the old logic
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[mode]]
name = "func"
sdc = ["constraints/slice_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_engine/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the top registers every port on its own side too, and each side gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 4.6295]
output_ns = [0.0, 4.6295]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after global placement"

# inputs that the engine's netlist does not read
[[allow]]
what = "unread_input"
names = ["ring_release_words[6]"]
reason = "the top releases at most one packet's 48 words at a time, so bit 6 is never set, and the 6-bit ring pointers wrap modulo 64"

# the design's twelve runs are the frozen ones; the dead zone's directed case runs beside them
[[extra_bench]]
top = "slice_engine_tb"
files = ["build/eco/src/tb/slice_engine_tb.sv"]
plusargs = ["+test=dead_zone +case=dead_zone +cases=build/eco/src/tests/cases"]
