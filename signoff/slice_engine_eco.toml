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
reason = "the ECO adds the dead zone to the routed engine of the frozen RTL, and the chip places that engine unchanged; the cells under except are the old cones that the patch leaves without a load (flow/eco_dead_zone.tcl prints each), and the address register whose mapping changed with its new function"
except = [
  "_20152_", "_20153_", "_20154_", "_20376_", "_20377_", "_20378_", "_20382_", "_20383_", "_20384_",
  "_20385_", "_20386_", "_20722_", "_20723_", "_20724_", "_20725_", "_20726_", "_20727_", "_20728_", "_20729_",
  "_20737_", "_20738_", "_20740_", "_20741_", "_20742_", "_20743_", "_20744_", "_20745_", "_20746_", "_20747_",
  "_20748_", "_20750_", "_20752_", "_20753_", "_20754_", "_20755_", "_20756_", "_25456_", "_25458_", "_25459_",
  "_25461_", "_25462_", "_25463_", "_25464_", "_25465_", "_25466_", "_25467_", "_26103_", "_26105_", "_26419_",
  "_26420_", "_26421_", "_26422_", "_26424_", "_26425_", "_26426_", "_26427_", "_33237_", "hold5385", "wire3095",
  "wire3120", "wire3121", "wire3122", "wire3130", "wire4034", "matrix_write_data*24*$_SDFF_PP0_"
]

# the ECO's own bounds: the change is a few dozen registers and their cones
[[goal]]
figure = "cells_added"
max = 300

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
names = ["test_mode"]
reason = "the engine has no clock mux or reset bypass: its scan flops shift on its own clock under scan_en, and test_mode stays a port so that the block's test controls match the top's"

[[allow]]
what = "unread_input"
names = ["ring_release_words[6]"]
reason = "the top releases at most one packet's 48 words at a time, so bit 6 is never set, and the 6-bit ring pointers wrap modulo 64"

# the design's twelve runs are the frozen ones; the dead zone's directed case runs beside them
[[extra_bench]]
top = "slice_engine_tb"
files = ["build/eco/src/tb/slice_engine_tb.sv"]
plusargs = ["+test=dead_zone +case=dead_zone +cases=build/eco/src/tests/cases"]
