# Similaun-TR

Similaun-TR is a two-input MPEG-2 transrater for edge video remultiplexers, in
IHP SG13G2. It takes two DVB parallel transport streams, lowers the bit rate of
up to 16 video programs in the compressed domain (variable-length decode,
requantization with each program's weighting matrix, re-encode), and sends one
27 Mbyte/s transport stream. Other packets pass unchanged apart from a
restamped PCR. The core runs at 108 MHz, with two hardened slice engines
(`slice_engine`, placed twice in the chip `similaun_tr`), ten single-port
SRAMs, an SPI host interface and 68 pads.

![routed chip (run top_views, final GDS with its fill hidden): engine 0 west, engine 1 east over the strip, the empty notch to the northeast](runs/similaun_tr_routed.png)

**Status: not signed off.** The RTL was frozen at commit e054d46 and has since
changed only for the reasons listed in runs/rtl_freeze.rst (section Changes
after the freeze): the chip's dispatcher, packet FIFO control, output stage,
multiplexer, host registers and rate controller were pipelined for the core
clock, four functional faults were fixed (matrix loads with the packet FIFO
full, the SPI read's first word, the rate controller's queues and switch
order, code table writes in soft reset), and the engine's packer and reset
were restructured. The engine (run engine_rtl) was laid out again from
synthesis and passed its whole `signoff run` with SIGNOFF PASS (29 checks,
runs/engine_rtl_closure.rst); of the project's own checks its clock spread
misses by 0.022 ns. The chip was placed again on the new RTL
and meets the core clock at detail placement (+0.008 ns at the slow corner,
was -2.095 ns, runs/top_pipelined.rst), and it was taken through a designed
clock trunk and global route with repair (core clock -0.044 and -0.542 ns),
but it has not been routed or signed off again: its routed figures below still
come from top_views, laid out on the frozen RTL against an older engine.
Every miss stands in `signoff/pending` with its figure. Figures below come
from the runs named with them (records in `runs/`): the engine's from commit
871d35b, the chip's placement, tree and global route from the RTL of commit
494ccb5, and the chip's routed ones from top_views (commit eddfe07).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, setup, after placement | within 5% of 9.259 ns (0.46 ns), 0.3 ns uncertainty, 5% OCV | engine +0.024 ns; chip +0.008 ns on the pipelined RTL (was -2.095 ns on the frozen RTL), with every wire estimate at sign-off's corner scaling; the chip's stream output pins -1.789 ns before their forwarded clock has a tree | engine_rtl, top_pipelined_detail, top_rc_detail |
| core clock, slow corner, setup, after the clock tree and at global route | 9.259 ns | engine -0.094 ns and +0.005 ns; chip with the designed trunk -0.044 ns and -0.542 ns (into engine 1's `rst_n` against the previous engine's view) | engine_rtl, top_pipelined_cts, top_pipelined_grt |
| core clock, slow corner, setup, routed | 9.259 ns | engine +0.489 ns (sign-off, both modes at every corner); chip on the frozen RTL -2.930 ns (1,018 endpoints), not routed since | sign-off of engine_rtl and top_views |
| recovery, slow | met | engine met (a register path inside the engine since its reset registers; -0.140 ns in engine_incremental) | sign-off of engine_rtl |
| hold, slow and fast | 50 ps uncertainty | engine +0.093 ns at the fast corner after its hold stage on the routed wires (-0.047 ns before it); chip on the frozen RTL met in both modes at every corner (+0.085 ns) | sign-off of engine_rtl and top_views |
| clock skew | within the 0.3 ns of uncertainty | engine 0.322 ns at the slow corner (1.416 to 1.738 ns); chip's core clock 0.55 ns at its clock tree stage with the designed trunk (1.043 ns routed on the builder's tree), byte clocks and SCLK within 0.22 ns there | `clock_tree` on engine_rtl, top_pipelined_cts, top_views |
| engine decode rate | 108 M codes/s | 108.0 (extra codes over extra cycles); 103.7 over all cycles of 60-bit macroblocks | engine bench `+test=throughput`, `+test=short_mb` |
| both inputs at 27 MHz | 432 Mbit/s carried, no loss | 432.0 | chip bench `+test=workload` |
| code to packer latency | 16 cycles | 12 cycles, RTL assertion | engine bench, every run |
| macroblock count to rate controller | 20 cycles | at most 17, RTL assertion | engine bench, every run |
| stream output | within 3 ns of the falling edge of `ts_out_clk`, 10 pF | checked on one edge (multicycle 0/-1) against the forwarded clock; met after routing at every corner on the frozen RTL | runs/top_stream_output.rst, sign-off of top_rows |
| stream input, SPI | 8 ns setup and 2 ns hold; MISO 15 ns after SCLK falls | met in mode func after routing on the frozen RTL; in mode shift every port meets the tester's timing (inputs 10 ns into the 40 ns cycle, outputs strobed 5 ns before its end) | top_rows |
| starting utilization of the L | 52%, to two figures (51.5% to 52.5%, doc/plan.rst) | chip 52.01% with the stream output's eleven pad drivers (box of 2,412 um), run top_rows; 51.99% without them at RTL freeze; not measured on the pipelined RTL's final database | `utilization`, doc/plan.rst, section Outline at RTL freeze |
| routing | no violation | engine 0 (engine_rtl); chip 1 Metal3 short (VDD with a signal net) and 2 Metal2 spacing errors at the router's markers on the frozen RTL (top_views) | engine_rtl, top_views |
| DRC, LVS | clean | engine clean with its fill, LVS clean (engine_rtl); chip LVS 24 of 25 items and DRC 3 of 4 items at the router's markers (top_views) | sign-off of engine_rtl and top_views |
| static IR drop | 3% a rail, shared by the levels | engine 0.14% (1.74 mV, engine_rtl); the chip and both levels added stand as in top_views, with the previous engine; chip 1.06% (12.7 mV, fed at the supply pads, top_views) | sign-off of engine_rtl and top_views |
| DC electromigration of the grid | technology LEF limits | engine 0.121 of the limit at worst, on Metal1 (engine_rtl); chip 0.340, on Metal1 (top_views) | `current_density` |
| cells | about 32,000 (plan) | engine 21,157 and the top's own 36,866 after synthesis of the current RTL (21,256 and 35,396 frozen) | engine_rtl, top_pipelined_detail |
| line and branch coverage | 90% | engine 99.94% and 99.67%; chip 98.86% and 98.36% | sign-off of engine_rtl, chip functional sign-off |
| mutants | 26 of 30, 14 of 20 | engine 28 of 30 and 19 of 20; chip 27 of 30 and 19 of 20 | runs/engine_mutants.rst, runs/chip_mutants.rst |

## Open items

- The chip has not been routed or signed off on the current RTL. Its
  pipelined RTL meets the core clock at detail placement and reaches global
  route at -0.542 ns against the previous engine's views
  (runs/top_pipelined.rst); routing, the stages on the routed wires and
  sign-off are the next run, against the engine of engine_rtl. Until then the
  chip's routed figures come from top_views on the frozen RTL, with its
  Metal3 short, its two Metal2 spacing errors and its two antenna nets.
- The chip's core clock registers spread 0.55 ns at the clock tree stage
  with the designed trunk, from gated branches in the dispatcher's entries and
  the multiplexer's ring counters that stay late (runs/top_clock_trunk.rst).
  The engine's spread 0.322 ns after routing, from the 91 registers behind one
  clock gate of the requantizer.
- The engine's GDS has no seal ring of its own: a ring round it would join
  the chip's wires and straps that cross its edge, and the chip's ring on the
  die's edge serves both levels.
- No video output packet reaches the 184 payload bytes that the
  specification allows, because 48 ring words carry at most 172 bytes; this
  costs 7.0% to 9.5% of output rate for video (doc/plan.rst, section Output
  packets).
- The dead zone ECO is drafted (eco/, runs/eco_dead_zone.rst): its patched
  copy passes the functional sign-off at both levels, but its layout stage has
  not finished routing, and the frozen databases it starts from are not the
  current ones.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), floorplan and clocking (`floorplan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `model/` | bit-exact reference model and stream generators (Python 3, standard library) |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates, clock muxes, synchronizers and the forwarded clock's inverter behind wrappers |
| `tb/` | chip and engine testbenches |
| `tests/cases/` | generated test streams and expected outputs (`make cases`), and bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `designs/`, `signoff/` | design descriptions and sign-off configuration; `signoff/pending` lists what is not met |
| `scripts/` | the project's own checks, the GDS stream, the chip's own fill and the layout pictures |
| `runs/` | run table, run records, layout pictures |

## Use

The project needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of sources, benches, coverage and mutants at both levels, early sign-off of each level's constraints on its placed database, the flow through placement at both levels (the chip against the placed engine's views, `ENGINE_VIEWS_FROM=6_detail`), and the floorplan and scan check on both |
| `make cases` | regenerates `tests/cases/` from the model |
| `make slice_engine`, `make similaun_tr` | each level's flow through detailed placement; a stage reruns only when its inputs' content changes |
| `make check` | floorplan and scan check of both placed levels |
| `make engine_layout` | the engine's clock tree, routing, final database, GDS and views |
| `make signoff` | every level to its GDS, then `signoff run` on each and the project's own checks (`own-checks`); takes hours |
| `make own-checks-bad` | shows each of the project's own checks failing on its bad input |
| `make eco-bench`, `make eco-layout` | the dead zone ECO: the sources patched by `eco/` in `build/eco/src`, their functional sign-off, and the draft layout stage on the frozen engine |

The project's own checks cover what the sign-off command does not measure:
flat timing across both levels, a scan shift through every chain, a
four-state simulation after reset, the utilization of the L, clock skew and
insertion delay, the IR drop of both levels added together, and the grid's
current density against the technology LEF (runs/own_checks.rst).
