include = ["signoff/similaun_tr.limits.toml", "signoff/similaun_tr.coverage.toml"]
design = "designs/similaun_tr_eco.json"
patience = 4

[vars]
gds = "build/similaun_tr_eco/6_final.gds"

[files]
synth = "build/similaun_tr_eco/1_synth.v"
odb = "build/similaun_tr_eco/6_final.odb"
gds = "$gds"

# the chip's own logic is untouched by the ECO, and the engines keep their outline, pins and places
[frozen]
start = "build/similaun_tr/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement", "netlist"]
reason = "the dead zone lies inside the engine, so the chip takes the ECO's engine views in the frozen engines' places"

[[goal]]
figure = "cells_moved"
max = 0

# the core supply pads feed the ring, whose outer band is VDD and inner band VSS; each feed point lies on the
# ring's side in front of its pad
[power]
sources.VDD = [["TopMetal1", 358.68, 490.0], ["TopMetal1", 358.68, 2400.0], ["TopMetal2", 430.0, 357.0], ["TopMetal2", 2050.0, 357.0], ["TopMetal2", 2560.0, 357.0], ["TopMetal1", 2752.68, 490.0]]
sources.VSS = [["TopMetal1", 370.68, 400.0], ["TopMetal1", 370.68, 2490.0], ["TopMetal2", 520.0, 369.0], ["TopMetal2", 2140.0, 369.0], ["TopMetal2", 2650.0, 369.0], ["TopMetal1", 2740.68, 400.0]]

# the kit's corners, with the pad cells' views beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/similaun_tr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/similaun_tr/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the chip is checked with the kit's main rules, as at a release of over 10,000 cells; the extra rules on the
# whole die take over an hour
[decks]
extra_rules = false

# the ECO's engine, hardened at its own level
[[macro]]
name = "slice_engine"
lef = "build/slice_engine_eco/slice_engine.lef"
gds = "build/slice_engine_eco/6_final.gds"
lib = { slow = "build/slice_engine_eco/slice_engine_slow.lib", typical = "build/slice_engine_eco/slice_engine_typ.lib", fast = "build/slice_engine_eco/slice_engine_fast.lib" }
report = "build/signoff/slice_engine_eco/report.json"

# ports that the specification leaves to the design: half the core period outside, and a 2 pF board load
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.2, 4.63]

# the interrupt is a level that the host samples on its own clock, and the scan outputs carry nothing in mode
# func: both settle within a core period
[[timing.port]]
name = ["irq_n", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 2000

# MOSI changes up to 5 ns after SCLK falls
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 5.0]

# scan shift at 25 MHz, half the period outside
# the tester drives inputs 10 ns into the scan clock's cycle and strobes outputs 5 ns before its end
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ts_out*", "spi_miso"]
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = ["irq_n", "scan_out*"]
modes = ["shift"]
load_ff = 2000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# a 10 pF board load is beyond the output pads' Liberty limits, though inside their tables
[[timing.macro_pin]]
name = ["*ts_out*/pad", "*spi_miso*/pad"]
reason = "the 16 mA output pads drive the 10 pF board load of the specification, beyond the Liberty capacitance limit and within its tables"

[[timing.macro_pin]]
name = ["u_pad_north_irq_n/pad", "u_pad_north_scan_out*/pad"]
reason = "the 4 mA output pads of the interrupt and the scan outputs drive the 2 pF board load of the specification, beyond their Liberty capacitance limit of 661 fF at the slow corner and within their tables; the interrupt settles within one core period and the scan outputs switch only in mode shift"

[[inserted]]
hold = { scan_en = 0, "*u_engine*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after global placement; each engine's scan inputs, which the RTL joins to the scan input pads, are then fed by the top's segment of their chains, and are read only while scan_en is high"

# lockup latches where a scan chain passes from one clock tree to another (flow/stitch.tcl)
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "each holds a scan bit through the launching clock's high phase, so the next tree may clock up to half a period late; the latch is transparent while that clock is low and its reset is tied off"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_spi_miso", "*u_spi.*"]
reason = "the SPI slave's registers are reset by rst_n alone and released while SCLK is idle, since SCLK runs only during frames"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted at once and released through reset_sync in every domain with a running clock"


[[crossing]]
scheme = "reset"
from = ["u_core.soft_reset"]
modes = ["func"]
reason = "an input's soft reset is asserted at once and released through reset_sync in its byte clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset comes straight from the pad, so that scan controls it"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "chip select holds the SPI bit counter and shift register while high, and the master's 40 ns lead to the first SCLK edge is their recovery margin"

[[crossing]]
scheme = "synchroniser"
from = ["*_pointer_sync.d", "*request_toggle*", "*answer_toggle*", "*byte_edge_toggle*"]
reason = "Gray pointers of the input FIFOs (registered at the synchroniser's input, d), the SPI request and answer toggles and each input's byte clock edge toggle, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*stored*", "*held_*", "*answer_data*"]
reason = "a FIFO word stays still while the Gray pointer that announces it is synchronised; the SPI request words change only on the SCLK edge that toggles the request, 9 SCLK periods or 1 us before the next one; the SPI answer word is loaded in the core cycle in which its toggle changes, and SCLK takes it only once that toggle has passed both synchroniser stages, on the edge that launches the next request, so it changes again five core cycles after it is taken at the earliest"
