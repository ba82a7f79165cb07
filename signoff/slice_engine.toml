include = ["signoff/slice_engine.limits.toml", "signoff/slice_engine.coverage.toml"]
design = "designs/slice_engine.json"

[files]
synth = "build/slice_engine/1_synth.v"
odb = "build/slice_engine/6_final.odb"
gds = "build/slice_engine/6_final.gds"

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
