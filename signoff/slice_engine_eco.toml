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
  "_20040_", "_20043_", "_20044_", "_20047_", "_20146_", "_20155_", "_20156_", "_20157_", "_20158_", "_20309_",
  "_20313_", "_20314_", "_20315_", "_20316_", "_20318_", "_20319_", "_20320_", "_20324_", "_20325_", "_20326_",
  "_20327_", "_20328_", "_20329_", "_20330_", "_20331_", "_20332_", "_20333_", "_20334_", "_20335_", "_20336_",
  "_20338_", "_20339_", "_20340_", "_25397_", "_25398_", "_25400_", "_25401_", "_25402_", "_25403_", "_25404_",
  "_25405_", "_25406_", "_25407_", "_25408_", "_25409_", "_26370_", "_26372_", "_26384_", "_26385_", "_26386_",
  "_26387_", "_26388_", "_26389_", "_26390_", "_26391_", "_26392_", "_33082_", "hold5230", "hold_165413",
  "hold_395436", "hold_875484", "wire2990", "wire3020", "wire3031", "wire4061", "wire5287", "wire5288", "wire5290",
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
