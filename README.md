# Similaun-TR

Similaun-TR is a two-input MPEG-2 transrater for edge video remultiplexers, in
IHP SG13G2. It takes two DVB parallel transport streams, lowers the bit rate of
up to 16 video programs in the compressed domain (variable-length decode,
requantization with each program's weighting matrix, re-encode), and sends one
27 Mbyte/s transport stream. Other packets pass unchanged apart from a
restamped PCR. The core runs at 108 MHz, with two hardened slice engines
(`slice_engine`, placed twice in the chip `similaun_tr`), ten single-port
SRAMs, an SPI host interface and 68 pads.

![routed chip (run top_routed, final GDS with its fill hidden): engine 0 west, engine 1 east over the strip, the empty notch to the northeast](runs/similaun_tr_routed.png)

**Status: release 1.0 (tag `v1.0`). The engine and its ECO are signed off;
the chip and its ECO are not.** The RTL was frozen at commit e054d46 and has
since changed only for the reasons listed in runs/rtl_freeze.rst (section
Changes after the freeze). Release 1.0 is the clean-checkout `make signoff`
of commit bf75083 (run release_1_0, runs/release_1_0.rst); the commits after
it up to the tag change records and documents, and one make rule that a
clean build could not reach (no database changes). In that run the engine
came out byte for byte equal to run engine_skew and passes its whole
`signoff run` with SIGNOFF PASS, `--release` too, and every one of the
project's own checks; the engine's dead zone ECO passes its whole sign-off
(SIGNOFF PASS, 339 cells added) and `--release`. The chip, laid out on the
pipelined RTL against that engine and routed clean, ends SIGNOFF OPEN with 29
checks passed and routing open: setup +0.030 ns and hold +0.095 ns in both
modes at every corner, DRC, LVS, antenna and electrical clean, and flat
timing across both levels met. It cannot reach SIGNOFF PASS while the locked
routing limit stands: it allows no signal above Metal5, and the kit's pad
cells join their bond pads on TopMetal2. Its clock spread and its starting
utilization also miss. The chip's ECO changes no cell of the top; its
sign-off (run eco_chip, and again in release_1_0) ends SIGNOFF OPEN with 28
checks passed, two of its open items being checks that the sign-off command
cannot make on a database equal to the frozen one. `make signoff` ran in 278 minutes but did not end
clean: the ECO chip's sign-off was stopped by the kernel when a full-deck DRC
run beside it took the machine's last memory. Every miss stands in
`signoff/pending` with its figure. Figures below name their runs (records in
`runs/`): those of run release_1_0 come from commit bf75083; the engine's
earlier runs from commit 24db5d9, the chip's top_routed and top_signoff from
commit 20aa3e6 (layout flow of commit 0809335, fill of commit e71644a), and
the ECO's eco_engine and eco_chip from commits ee28f12 and f629673.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, setup, after placement | within 5% of 9.259 ns (0.46 ns), 0.3 ns uncertainty, 5% OCV | engine +0.024 ns; chip's core clock met at detail placement (the stream output pins read -1.656 ns with both corners in one session, before their clock has a tree) | engine_rtl, top_routed |
| core clock, slow corner, setup, at global route | 9.259 ns | engine +0.005 ns; chip +0.005 ns after two repair rounds (-0.018 ns after the first; top_routed: +0.002 ns after one) | engine_rtl, release_1_0 |
| core clock, setup, routed | 9.259 ns | engine +0.488 ns, chip +0.030 ns (sign-off, both modes at every corner; top_signoff +0.013 ns; was -2.930 ns on the frozen RTL); chip +0.018 ns in flat timing at the slow corner | sign-off and `flat_timing` of release_1_0 |
| recovery, slow | met | engine +2.740 ns (a register path inside the engine since its reset registers) | sign-off of engine_skew |
| hold, slow and fast | 50 ps uncertainty | engine +0.093 ns and chip +0.095 ns at the fast corner (sign-off; top_signoff +0.085 ns); chip +0.098 ns in flat timing | sign-off and `flat_timing` of release_1_0 |
| clock skew | within the 0.3 ns of uncertainty | engine 0.225 ns at the slow corner (was 0.322 ns); chip's core clock 1.130 ns at the slow corner with its lockup latches (top_routed 1.021 ns, and 0.350 ns without them; not measured without them on release_1_0); byte clocks 0.889 and 0.867 ns (top_routed without their lockup latches: 0.213 and 0.204 ns) | `clock_tree` on release_1_0 and top_routed |
| engine decode rate | 108 M codes/s | 108.0 (extra codes over extra cycles); 103.7 over all cycles of 60-bit macroblocks | engine bench `+test=throughput`, `+test=short_mb` |
| both inputs at 27 MHz | 432 Mbit/s carried, no loss | 432.0 | chip bench `+test=workload` |
| code to packer latency | 16 cycles | 12 cycles, RTL assertion | engine bench, every run |
| macroblock count to rate controller | 20 cycles | at most 17, RTL assertion | engine bench, every run |
| stream output | within 3 ns of the falling edge of `ts_out_clk`, 10 pF | checked on one edge (multicycle 0/-1) against the forwarded clock in sign-off, one corner a session | sign-off of top_routed |
| stream input, SPI | 8 ns setup and 2 ns hold; MISO 15 ns after SCLK falls | timed by sign-off in mode func; in mode shift every port against the tester's timing (inputs 10 ns into the 40 ns cycle, outputs strobed 5 ns before its end) | sign-off of top_routed |
| starting utilization of the L | 52%, to two figures (51.5% to 52.5%, doc/plan.rst) | chip 52.72% on the pipelined RTL (36,866 cells of the top's own against 35,396 at the freeze), outline kept as frozen; 51.99% at RTL freeze | `utilization` on top_routed |
| routing | no violation, no signal above Metal5 | engine 0; chip 0 router violations, and 50 port nets on TopMetal2 where the pads join their bond pads | release_1_0 |
| DRC, LVS | clean | engine clean with its fill, LVS clean; chip DRC 3 of 3 items with the main deck and LVS 25 of 25 (was M4Fil.h in four 800 um windows before Metal4 joined the chip's own fill); the kit's full deck with its extra rules, 3 of 3 items, on the rehearsal's chip GDS (same flow and netlist, another floorplan order), stopped on the release's own GDS | sign-off of release_1_0; full deck in runs/release_1_0.rst |
| static IR drop | 3% a rail, shared by the levels | engine 0.14% (1.74 mV); chip 0.92% on VDD and 1.04% on VSS at the engines' pins; both levels added 12.82 and 13.16 mV against 32.4 mV | sign-off and `ir_sum` of release_1_0 |
| DC electromigration of the grid | technology LEF limits | engine 0.121 and chip 0.350 of the limit at worst, on Metal1 | `current_density` on release_1_0 |
| cells | about 32,000 (plan) | engine 21,153 and the top's own 36,866 after synthesis (21,256 and 35,396 frozen) | engine_skew, top_routed |
| line and branch coverage | 90% | engine 99.94% and 99.67%; chip 98.86% and 98.36% | sign-off of engine_skew and top_routed |
| mutants | 26 of 30, 14 of 20 | engine 28 of 30 and 19 of 20; chip 27 of 30 and 19 of 20 | runs/engine_mutants.rst, runs/chip_mutants.rst |
| dead zone ECO of the engine | signed off against the frozen engine | SIGNOFF PASS, 30 checks, setup +0.294 ns, hold +0.092 ns, 339 cells added and 69 removed, none moved; `--release` SIGNOFF PASS (run eco_engine: setup +0.194 ns, 341 added) | release_1_0, eco_engine (runs/eco_dead_zone.rst) |
| dead zone ECO of the chip | signed off against the frozen chip, with the ECO engine's views | no cell of the top changed; SIGNOFF OPEN, 28 checks passed (setup +0.013 ns, hold +0.085 ns, gate simulation 24 of 24, DRC, LVS); frozen and goals open as 'tool:' rows, routing's top layer as for the frozen chip; own checks as on the frozen chip, IR sum 12.81 and 13.18 mV | eco_chip (runs/eco_dead_zone.rst) |
| `make signoff` from a clean checkout | within 5 hours | 278 minutes, exit status 2: the ECO chip's sign-off was stopped by the kernel when memory ran out, with a full-deck DRC run beside it, and the ECO's own checks were not reached (a rule a clean build could not make, now fixed); the ECO chip's sign-off then ran alone (71 min, SIGNOFF OPEN, 28 passed) and the ECO's own checks by hand, all passing but the chip's clock spread | release_1_0 (runs/release_1_0.rst) |

## Open items

- The chip's sign-off: the locked routing limit allows no signal above
  Metal5, and the pad cells' bond connections need TopMetal2 (50 port nets).
  This limit misstates the requirements for a chip with a pad ring, and the
  item stays pending, for the chip and for its ECO.
- The chip's clock spread at the slow corner is 1.130 ns in the release
  build (1.021 ns in run top_routed, 0.350 ns there without the lockup
  latches), against 0.3 ns. The late sinks are the scan chains' lockup
  latches; the median arrivals of the top's own registers and of each engine's
  lie within 9 ps of each other. In top_routed the routed wires moved the
  trunk's taps 0.45 ns apart, and the balance stage on the routed wires
  brought the top's registers within 0.27 ns (runs/top_routed.rst).
- The chip's starting utilization is 52.72%, over the 52% of the
  specification to two figures, because pipelining added 1,470 cells and the
  outline stays as frozen.
- The chip's ECO database is the frozen chip's byte for byte, since the top
  already carries the configuration bits that the dead zone uses. The sign-off
  command stops its frozen check on such a database ("frozen.start is the
  final layout itself"), and so measures no cells_moved for its goal; both
  stand as 'tool:' rows in `signoff/pending`, and `make eco-chip` stands in
  by comparing the top's netlist and the engine's abstract with the frozen
  ones (runs/eco_dead_zone.rst).
- Release 1.0's `make signoff` (runs/release_1_0.rst) ran in 278 minutes
  but ended with exit status 2: a full-deck DRC run started beside it took
  the machine's last memory, the kernel stopped the ECO chip's sign-off, and
  the ECO's own checks were not reached. The ECO chip's sign-off ran again
  alone in the same build (runs/release_1_0.rst gives its outcome). One chip
  sign-off takes about 13.5 GB: on this machine (47 GB) nothing chip-sized
  should run beside the target's two chip sign-offs.
- The chip does not rebuild byte for byte: its floorplan script places the
  stream output's cells in the order of their database handles, which carry
  memory addresses, so each build's chip differs from the floorplan on, and
  its timing by some tens of picoseconds (sign-off setup +0.030 ns in the
  release, +0.013 ns in the rehearsal and in top_signoff). Sorting that group
  by instance name would fix it; it changes the chip's layout and is left for
  the next revision.
- The kit's full deck with its extra rules ran to its end (3 of 3 items,
  116 minutes) on the chip GDS of the clean-checkout rehearsal, a build of the
  same flow and netlist whose floorplan order differs; on the release's own
  GDS it was stopped after 48 minutes to free memory. The main deck passes on
  the release's GDS.
- The engine's GDS has no seal ring of its own: a ring round it would join
  the chip's wires and straps that cross its edge, and the chip's ring on the
  die's edge serves both levels.
- No video output packet reaches the 184 payload bytes that the
  specification allows, because 48 ring words carry at most 172 bytes; this
  costs 7.0% to 9.5% of output rate for video (doc/plan.rst, section Output
  packets).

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
| `make signoff` | every level to its GDS and `signoff run` on each, the project's own checks (`own-checks`), and the ECO of both levels with its sign-off and own checks (`own-checks-eco`); the engine's sign-off and ECO run beside the chip's layout (`make -j 3` inside), and the target prints its wall time; takes hours |
| `make own-checks-bad` | shows each of the project's own checks failing on its bad input |
| `make eco-bench`, `make eco-final`, `make eco-chip` | the dead zone ECO: the sources patched by `eco/` in `build/eco/src`, their functional sign-off, the ECO engine laid into the frozen engine's routed database through its hold and finish stages to GDS and views, and the chip's ECO GDS (the frozen chip with the ECO engine, after checking that the top's netlist and the engine's abstract are unchanged) |

The project's own checks cover what the sign-off command does not measure:
flat timing across both levels, a scan shift through every chain, a
four-state simulation after reset, the utilization of the L, clock skew and
insertion delay, the IR drop of both levels added together, and the grid's
current density against the technology LEF (runs/own_checks.rst).
