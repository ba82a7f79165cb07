# Similaun-TR

Similaun-TR is a two-input MPEG-2 transrater for edge video remultiplexers, in
IHP SG13G2. It takes two DVB parallel transport streams, lowers the bit rate of
up to 16 video programs in the compressed domain (variable-length decode,
requantization with each program's weighting matrix, re-encode), and sends one
27 Mbyte/s transport stream. Other packets pass unchanged apart from a
restamped PCR. The core runs at 108 MHz, with two hardened slice engines
(`slice_engine`, placed twice in the chip `similaun_tr`), ten single-port
SRAMs, an SPI host interface and 68 pads.

![routed chip (run macro_diodes, final GDS with its fill hidden): engine 0 west, engine 1 east over the strip, the empty notch to the northeast](runs/similaun_tr_routed.png)

**Status: release 1.0 (tag `v1.0`), then thirteen functional faults mended,
antenna diodes added at the SRAMs' and engines' pins, and both levels laid
out again. The engine is signed off; the chip is not.** The RTL was frozen at
commit e054d46 and has since changed only for the reasons listed in
runs/rtl_freeze.rst (section Changes after the freeze), the last of them the
mends of thirteen faults found by driving the chip at its pins
(runs/pin_faults.rst, runs/mark_arrival.rst). The chip's GDS then broke the
kit's antenna rule on eight nets from an engine's outputs, which the sign-off
command's antenna check cannot see, since it reads the engines and SRAMs only
through their LEFs. Every SRAM and engine input and every gate that an SRAM or
engine drives now has a diode of its own, and run macro_diodes
(runs/macro_diodes.rst) laid out both levels from synthesis with them,
applied the dead zone ECO, and signed off both levels and both ECO databases.
The project's own antenna check, the kit's antenna deck with a driver or
diode counted only from the metal that joins it, finds no gate at or over
the ratio of 200 on the final GDS of the chip and of its ECO. The engine
passes its whole sign-off (SIGNOFF PASS, setup +0.298 ns, hold +0.092 ns)
and every own check. The chip meets setup and hold in both modes at every
corner, clock slew, the slew, capacitance and fanout limits, gate
simulation, DRC, LVS, antenna and flat timing across both levels, and its
sign-off reads SIGNOFF OPEN (29 checks pass, routing open). It misses its
core clock's tree spread (0.689 ns) and its starting utilization (54.71%),
both own checks. It cannot reach SIGNOFF PASS while the locked routing limit
stands: it allows no signal above Metal5, and the kit's pad cells join their
bond pads on TopMetal2. The engine's dead zone ECO passes its whole sign-off
(SIGNOFF PASS) and every own check; the chip's ECO changes no cell of the top
and carries the frozen chip's misses. Every miss stands in `signoff/pending`
with its figure. The dead zone ECO is the only ECO, and it runs on this
layout. Release 1.0 is the clean-checkout `make signoff` of commit bf75083
(run release_1_0, runs/release_1_0.rst). Figures below name their runs
(records in `runs/`): those of macro_diodes come from commit cce16a4 (the
ECO engine's from commit 251aae0), those of mark_arrival from commit 967dc5f,
those of clock_leaves from commit 5f3550f and those of signoff_mends from
commit 4e8d434, all four on the RTL after the first eleven mends or all
thirteen; those of top_lifts come from commit 169d2f4 and those of
signoff_clean from commit 8638af5, both on the RTL before the mends, and the
older ones from the commits that their records give.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, setup, after placement | within 5% of 9.259 ns (0.46 ns), 0.3 ns uncertainty, 5% OCV | engine +0.024 ns; chip's core clock met at detail placement (the stream output pins read -1.656 ns with both corners in one session, before their clock has a tree) | engine_rtl, top_routed |
| core clock, slow corner, setup, at global route | 9.259 ns | engine 0.000 ns after two repair rounds; chip +0.003 ns after one (mark_arrival: 0.000 ns after two) | macro_diodes |
| core clock, setup, routed | 9.259 ns | engine +0.298 ns, chip +0.074 ns (sign-off, both modes at every corner; mark_arrival: +0.310 and +0.024 ns); chip +0.070 ns in flat timing at the slow corner | sign-off and `flat_timing` of macro_diodes |
| recovery, slow | met | engine +2.740 ns (a register path inside the engine since its reset registers) | sign-off of engine_skew |
| hold, slow and fast | 50 ps uncertainty | engine +0.092 ns and chip +0.086 ns at the fast corner (sign-off); chip +0.089 ns in flat timing | sign-off and `flat_timing` of macro_diodes |
| clock skew | within the 0.3 ns of uncertainty | engine 0.273 ns at the slow corner; chip, from each clock pad's core-side pin: core clock 0.689 ns (missed, from `g_ring[1].counter[4]` in the multiplexer to the falling edge of the lockup latch `lockup_3_12`; mark_arrival: 0.581 ns; top_lifts before the mends: 0.281 ns), byte clocks 0.207 and 0.135 ns, `spi_sclk` 0.102 ns, output clock 0.058 ns; the pads add 0.65 to 0.66 ns of duty-cycle skew | `clock_tree` on macro_diodes |
| clock slew at clock pins | 150 ps at the typical corner (sign-off) | met at both chips (signoff_mends: 164.16 ps at four pins of one ring leaf) | sign-off of macro_diodes |
| engine decode rate | 108 M codes/s | 108.0 (extra codes over extra cycles); 103.7 over all cycles of 60-bit macroblocks | engine bench `+test=throughput`, `+test=short_mb` |
| both inputs at 27 MHz | 432 Mbit/s carried, no loss | 432.0 | chip bench `+test=workload` |
| code to packer latency | 16 cycles | 12 cycles, RTL assertion | engine bench, every run |
| macroblock count to rate controller | 20 cycles | within 20, RTL assertion | engine bench, every run |
| stream output | within 3 ns of the falling edge of `ts_out_clk`, 10 pF | checked on one edge (multicycle 0/-1) against the forwarded clock in sign-off, one corner a session | sign-off of top_routed |
| stream input, SPI | 8 ns setup and 2 ns hold; MISO 15 ns after SCLK falls | timed by sign-off in mode func; in mode shift every port against the tester's timing (inputs 10 ns into the 40 ns cycle, outputs strobed 5 ns before its end) | sign-off of top_routed |
| starting utilization of the L | 52%, to two figures (51.5% to 52.5%, doc/plan.rst) | chip 54.71% (40,170 cells of the top's own after the mends against 35,396 at the freeze), outline kept as frozen; 54.32% before the last two mends, 52.72% before the mends, 51.99% at RTL freeze | `utilization` on macro_diodes |
| routing | no violation, no signal above Metal5 | engine 0; chip 0 router violations, and 50 port nets on TopMetal2 where the pads join their bond pads | macro_diodes |
| DRC, LVS | clean | engine clean with its fill, LVS clean; chip DRC 3 of 3 items with the main deck and LVS 25 of 25; the kit's full deck with its extra rules, 3 of 3 items, on the final chip GDS of signoff_mends (not run on the later ones) | sign-off of macro_diodes; full deck in runs/signoff_mends.rst |
| antennas | the kit's rules, ratio 200 by the technology LEF | sign-off (router's check on the LEFs) passes at both levels; the kit's deck with the metal inside the SRAMs and engines, a driver or diode counted only from the metal that joins it: no gate at or over 200 on the chip's and the ECO chip's final GDS (eight nets at 263 to 387 on the GDS of commit 14ef83a) | `antenna` on macro_diodes |
| static IR drop | 3% a rail, shared by the levels | both levels added 13.08 mV on VDD and 13.90 mV on VSS against 32.4 mV | sign-off and `ir_sum` of macro_diodes |
| DC electromigration of the grid | technology LEF limits | engine 0.118 and chip 0.349 of the limit at worst, on Metal1 | `current_density` on macro_diodes |
| cells | about 32,000 (plan) | engine 21,332 and the top's own 40,170 after synthesis (21,256 and 35,396 frozen) | macro_diodes |
| line and branch coverage | 90% | engine 99.94% and 99.57%; chip 98.92% and 98.10% | test command (`.ci/run`) on commit 5b31b09 (engine) and the chip's check in run macro_diodes |
| mutants | 26 of 30, 14 of 20 | engine 28 of 30 and 19 of 20; chip 26 of 30 and 19 of 20 | chip's and engine's checks in run macro_diodes; runs/engine_mutants.rst, runs/chip_mutants.rst |
| dead zone ECO of the engine | signed off against the frozen engine | SIGNOFF PASS, 30 checks, setup +0.165 ns, hold +0.100 ns, 313 cells added and 67 removed, none moved, 871 nets routed again; own checks pass, clock tree 0.281 ns (mark_arrival: setup +0.235 ns, 313 added, clock tree 0.292 ns; release_1_0: `--release` SIGNOFF PASS) | macro_diodes |
| dead zone ECO of the chip | signed off against the frozen chip, with the ECO engine's views | no cell of the top changed; SIGNOFF OPEN with `--record`, 28 checks passed (setup +0.074 ns and hold +0.086 ns as the frozen chip's, clock slew, gate simulation, DRC 3 of 3, LVS 25 of 25); frozen and goals stay open as 'tool:' rows, routing's top layer as for the frozen chip; own checks pass but the core clock's tree (0.689 ns, as the frozen chip's); flat timing +0.070 and +0.085 ns; IR sum 13.09 and 13.98 mV | macro_diodes |
| `make signoff` from a clean checkout | within 5 hours | 160 minutes for commit 4e8d434, with the engine's ECO stopped and finished afterwards in the same checkout (runs/signoff_mends.rst); 137 minutes for commit 8638af5 with every part run | signoff_mends, signoff_clean |

## Open items

- The chip's sign-off: the locked routing limit allows no signal above
  Metal5, and the pad cells' bond connections need TopMetal2 (50 port nets).
  This limit misstates the requirements for a chip with a pad ring, and the
  item stays pending, for the chip and for its ECO.
- The chip's starting utilization is 54.71%, over the 52% of the
  specification to two figures, because pipelining and the mends of the
  faults found at the pins added 4,774 cells and the outline stays as frozen.
- The chip's core clock tree spreads 0.689 ns at the slow corner against
  the 0.3 ns of uncertainty (0.581 ns in run mark_arrival). The balance stage
  times the buffers that it adds without their wires, and every way of
  lifting single registers that was tried brought lifted ring registers up to
  0.25 ns late (runs/clock_leaves.rst). The latest sink is the lockup latch
  `lockup_3_12`, which stays on its leaf, since the net above it has eight
  loads already (runs/mark_arrival.rst).
- Run macro_diodes rebuilt every level from an empty build folder in one
  checkout, but through several make invocations: the chip's and the ECO's
  stages and the ECO's sign-offs were started again after the mends that
  runs/macro_diodes.rst lists. No uninterrupted clean-checkout `make signoff`
  has run on the current sources.
- The diodes at the SRAMs' and engines' pins stand in the rows past each
  halo, up to 124 um from their pins where a memory's 158 pins share those
  rows, and at the nearest free site beside a register, up to 75 um away
  among the packed registers by the packet FIFO. The own antenna check on
  the GDS judges them; it runs for about half an hour on the chip.
- The chip's ECO database is the frozen chip's byte for byte, since the top
  already carries the configuration bits that the dead zone uses. The sign-off
  command stops its frozen check on such a database ("frozen.start is the
  final layout itself"), and so measures no cells_moved for its goal; both
  stand as 'tool:' rows in `signoff/pending`, and `make eco-chip` stands in
  by comparing the top's netlist and the engine's abstract with the frozen
  ones (runs/eco_dead_zone.rst).
- One chip sign-off takes about 13.5 GB: on this machine (47 GB) nothing
  chip-sized should run beside `make signoff`'s two chip sign-offs. In
  release 1.0 a full-deck DRC run beside them took the last memory and the
  kernel stopped the ECO chip's sign-off (runs/release_1_0.rst).
- The clock tree stage's own lifts (`flow/cts.tcl`) still lift whole nets,
  subtrees included; that script also builds the engine's tree, so it was
  left as it is.
- The router's antenna repair stops with a segmentation fault on the mended
  engine's ECO, so the ECO stages place their own diodes (flow/eco_diodes.tcl).
- The clock tree check's bad input is the engine's, which has no pad, so its
  measure from a pad's core-side pin has not been seen to fail on a bad input
  of its own.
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
insertion delay, the IR drop of both levels added together, the grid's
current density against the technology LEF (runs/own_checks.rst), and the
antenna ratios of the chip's GDS with the metal inside the SRAMs and engines.
The sign-off command's antenna check reads each SRAM and engine only through
its LEF, so it cannot see a net that breaks the rule inside them; the
project's `antenna` check runs the kit's antenna deck on the whole GDS, with a
driver or diode counted only from the metal that joins it to the gate
(doc/floorplan.rst, section Antennas).
