ECO dead zone, functional sign-off
==================================

Run eco_dead_zone took the frozen sources with the patches of ``eco/``
(``make -f Makefile -f eco/eco.mk eco-cases``), generated every case again
from the patched model, and ran ``signoff run signoff/slice_engine_eco.toml``
and ``signoff run signoff/similaun_tr_eco.toml`` with ``--only
design,bench,mutants,coverage`` (-j 3 each). It ran first on main at commit
134ac21 and again after the branch was moved onto commit 21ccbc0, whose chip
bench takes lists of tests; patches 03 and 07 were made again for that base.
Every run ends in SIGNOFF PARTIAL with the four checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, 134ac21 (records)
     - ECO on 134ac21
     - ECO on 21ccbc0
   * - engine runs passing
     - 12 of 12
     - 12 of 12, and the dead zone run
     - 12 of 12, and the dead zone run
   * - engine lines, branches
     - 99.94%, 99.78%
     - 99.94%, 99.78%
     - 99.94%, 99.67%
   * - engine mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 2, 18, 98)
     - 28 of 30, 19 of 20 (survivors 2, 20, 100)
   * - engine decode rate
     - 108 M codes/s
     - 108 M codes/s
     - 108 M codes/s
   * - chip runs passing
     - 12 of 12
     - 12 of 12, and the dead zone run
     - 12 of 12, the dead zone inside the twelfth
   * - chip lines, branches
     - 99.07%, 98.45%
     - 99.06%, 98.47%
     - 98.86%, 98.36%
   * - chip mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 11, 21, 95)
     - 26 of 30, 19 of 20 (survivors 2, 3, 12, 21, 96)
   * - carried rate, both inputs
     - 432 Mbit/s
     - 432 Mbit/s
     - 432 Mbit/s

The twelve runs of each design description are the frozen ones, reading the
copy's cases through ``+cases``. A design description holds at most twelve
runs (sign-off's design check failed with 13: ``fail bench/runs: 13 runs (at
most 12)``). On 21ccbc0 the chip's twelfth run holds a list of tests, and the
dead zone case is its last (``test dead_zone: pass``). The engine's bench
takes one case a run, so ``engine_dead_zone`` runs as an ``[[extra_bench]]``
entry. The bench check does not list an extra bench; coverage and mutants run
it, and every run must pass there without a mutant. It was also run by hand
from the bench's command lines and passed (``BENCH PASS``, 2,078 ring words
and 647 messages in 22,848 cycles).

Only ``engine_basic`` changes among the frozen cases. Its program 5 has
bits 14:9 of its configuration word at 0x2A, which the frozen design ignores,
so its dead zone starts at position 42 in the ECO. The other cases are
bit for bit the frozen ones.

Start lost at an initialize
---------------------------

The first engine run of the dead zone case failed on program 1:

.. code-block:: text

   error: cycle 4220: ring word 213: ring 1 data e3911e32, expected ring 1 data e39100c8
   error: cycle 4250: count 10 is 3ff858d, expected 03ff238d
   BENCH FAIL: 10 errors in dead_zone

The control unit saved the start in context word 7, which is written after
the pipeline drains. A switch to a program with the initialize mark clears the
start while the early words are loaded, before the late save, so the old
program's start was saved as zero. The start now goes into bits 31 to 26 of
word 2, which is saved before any load, as the ratio in word 1 is. Program 1
had an open slice when program 6 began with its initialize chunk.

Record split at a PCR chunk
---------------------------

The chip's dead zone case then failed on input A while the engine's passed:

.. code-block:: text

   error: 264830.5 ns: PID 00000100 packet 3: byte 4 is 7b, expected 7c
   error: 299644.4 ns: PID 00000110 packet 7: byte 4 is 51, expected 52

The engine's chunks from the chip model, run on the engine bench, showed the
same bytes in both outputs with a record boundary one byte apart: at a PCR
chunk in mid-slice, the engine closed its record with 32 bytes and the model
with 31. The model holds back macroblock_type, the motion type and dct_type
until the last of them, because its quant flag depends on the code that
follows, and the engine sends each at its own step (it reads the code from
the window of the macroblock_type step). When the decoder waits for input
between macroblock_type and the next mode step and a PCR or PES start chunk
closes the record there, the two can differ by a whole byte. This is not the
dead zone's doing. With the dead zone off, two of eight generated chip cases
gave streams on which the frozen RTL and the frozen model disagree:

.. code-block:: text

   case tests/cases/engine_latent1: 1057 chunk lines, 682 ring words, 216 messages, test dbg
   error: cycle 6276: ring word 564: ring 3 data 00000003, expected ring 3 data 00000002

The model now sends each element at its own step (``eco/00-slice_engine_model_header.patch``).
No frozen case changes with it, and the failing streams and the chip's dead
zone case pass. The specification does not say when the bits of a step are
produced; that sentence, and this patch, belong to the frozen design as well.

Changes to the dead zone logic
------------------------------

Neither mutant draw of the check (the default one, and ``--seed 7``) put a
mutant into the new lines, so six changes were made by hand in copies of the
patched RTL and the dead zone run was repeated on each. Every one failed it
(``BENCH FAIL: 10 errors in dead_zone``):

.. list-table::
   :header-rows: 1

   * - change
     - unit
   * - start compared with ``>`` instead of ``>=``
     - requantizer, stage 2
   * - one position earlier (``position + 1 >= S``)
     - requantizer, stage 2
   * - levels up to 2 zeroed instead of 1
     - requantizer, stage 9
   * - start not saved in context word 2
     - control unit
   * - start kept from the slice before when transrating is enabled
     - control unit
   * - start taken from every continuation chunk
     - control unit

The review draw ``--seed 7`` catches 22 of 30 mutants over all modules on
the patched engine, under the bar of 26, with twelve survivors (0, 3, 5, 6,
16, 19, 28, 31, 92, 95, 97, 103). The frozen engine gives exactly the same
figure and survivors with that seed, so the gap lies in the frozen bench and
not in the change.

Layout stage
------------

The patched RTL was synthesized with the frozen synthesis script (21,412
cells against the frozen 21,260, 300,203 um2 against 299,855 um2).
``eco/dead_zone_patch.py`` then compared it with the frozen synthesized
netlist. A structural comparison of the cones found 2,948 changed register
pins, because ABC maps unchanged logic differently, and a Yosys equivalence
run on the two netlists had not finished its 50,000 points after 25 minutes,
so both were dropped. The script now simulates both netlists from the same
random values at register, memory and clock gate outputs and at the ports,
with sparse and dense patterns. That found 25 changed pins. It missed
``merge_zero`` (the level of one in stage 9) and the parameters mark's bits
into ``value_token``, which random values almost never reach, and even
reused the frozen ``u_encoder.in_zero`` net for the new ``out_zero``; the
pins that the RTL change reaches are therefore named on its command line,
and a net is reused only where its cone reads the same registers. The patch
then has 33 changed pins, 18 new registers (one replacing
``matrix_write_data[24]``, whose mapping changed) and 161 copied cells.

``flow/eco_dead_zone.tcl`` laid the patch into a copy of the frozen
``6_final.odb`` as built from 134ac21; the layout stage was not repeated on
21ccbc0, whose synthesis and clock tree scripts changed. It ran through the patch, the scan chains (each new register
after a register on its clock net), the sweep and the placement:

.. code-block:: text

   eco: matrix_write_data[24]$_DFF_P_ replaces matrix_write_data[24]$_SDFF_PP0_
   eco: 179 cells added, 64 cells of the old cones removed
   6_6_dead_zone: 328 nets routed again: ...

The patched netlist was written out before routing (the same script up to
its placement, then ``write_verilog``) and simulated with the engine
testbench in Verilator, with cell models that Yosys wrote from the kit's
Liberty, the bench's models of the SRAMs and of ``sg13g2_slgcp_1``, and
``scan_en`` low. All twelve engine runs and the dead zone run passed on it.
The frozen routed netlist, built the same way, fails the dead zone run
(``error: cycle 2797: ring word 121: ring 1 data 53f98e81, expected ring 1
data 53f98e98``) and passes ``escape``, so the runs tell the two netlists
apart. This is a simulation of the patch, not a proof; sign-off's equiv check
of the ECO database against the ECO's synthesized netlist is still to run.

The detailed route of that draft took its violations from 3,721 to 56 in fourteen
iterations (1,439, 1,345, 614, 579, 385, 317, 205, 135, 86, 73, 73, 56, 56),
from about eight minutes each at first to about 35 minutes in the stubborn
tile iterations, and was stopped in its fifteenth iteration at 56
violations, after two and a half hours, to end the run. Antenna repair,
fill, the saved database
and its reports were not reached, so no timing, DRC, LVS or frozen figure of
the ECO database exists yet. A repeat of the stage up to its placement showed
where the new cells start: 146 of the 179 lie on the edge of the sparse
region below ``u_matrix``, most of them at its southwest corner (500, 800
um), because the cells that they connect to lie outside it to the south and
west. Crowding there, and nets that run from there across the block, are the
likely cause of the slow route.

Placement in the sparse region
------------------------------

The draft placed each new cell at the mean of the cells on its nets,
clipped to the region. The old logic that the patch joins lies south and west
of the region (the control unit near 200, 600 um), so nearly every clipped
place fell on the region's west or south edge, and the legalizer packed the
cells into the rows there. Each new register also took its clock, reset and
scan enable from its reference register in its own unit, and joined the scan
chain right after it, so that six registers put six more loads on one clock
leaf (12 where the Liberty allows 8) and every scan hop crossed the block
twice. Of the nets that touched new cells, 17 were over the fanout limit.

The stage now places the new cells in four steps, all inside the region:

* Each cell goes to the mean of its nets, where a net counts as the mean of
  its other pins and new cells stand at their last place, for 40 rounds.
  The pins of a register's trees and chain pull no cell.
* The cells are spread over bins of 25 um. A bin takes new cells up to 15%
  of its area, and only while its cells stay under 70%. Each cell, registers
  first, goes to the nearest bin with room.
* Each new register takes its clock, reset and scan enable from the nearest
  net of its reference's buffer tree at the same depth with a load to spare,
  and joins the scan chain between the two linked registers nearest to it.
* A fence of the region holds the new cells while the legalizer moves them,
  since without it 24 cells of the full edge rows moved up to a row outside.

Before legalizing, the loads of a net beyond the fanout limit go behind a
sg13g2_buf_2 in the region (six nets on the current engine).

On the previous frozen engine (engine_rtl) the same patch, placed by the
first three steps, routed clean in 13 minutes:

.. code-block:: text

   6_6_dead_zone: 373 nets routed again: ...
   [INFO DRT-0199]   Number of violations = 1994.
   [INFO DRT-0199]   Number of violations = 889.
   [INFO DRT-0199]   Number of violations = 878.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 10 net violations.

One antenna round then took 9 minutes, and the stage 30 minutes in all.

Long nets
---------

On the current frozen engine (commit 4bbc0ca, with the skew stage) the patch
has the same 33 changed pins and 18 new registers, with 174 copied cells (the
synthesized ECO netlist has 21,241 cells). The stage routed clean again, and
the frozen hold and finish stages took its database to the end. Its setup then missed by 1.504 ns at the slow corner on 139
endpoints (TNS -60.457 ns), 60 of them in ``u_fetch.queue`` and 28 at the
input buffer's ``A_DIN``:

.. code-block:: text

      0.397    3.917 v _19936_/Y (sg13g2_nor2_1)
      1.596    5.513 ^ _19940_/Y (sg13g2_nor2_1)
      ...
     -1.504   slack (VIOLATED)

The copied cones reuse nets of the old logic, and a nor2_1 sized for a few
local loads now also drove several hundred micrometres of wire into the
region. The cones' own cells drove wires of the same length back to the
changed registers and memory pins (``A_DIN[29]`` at 1.45 ns of slew against
0.6). A placement estimate of the stage read -1.97 ns, where the frozen
database reads +0.48 ns as at sign-off.

Where a net crosses between old and new cells and a load on the far side lies
more than 100 um from the driver, those loads now go behind a sg13g2_buf_4
next to the driver (134 nets). For an old driver this buffer lies outside the
region, beside the old logic, because there it takes the wire off the old
cell. The copied cones' own buffers become sg13g2_buf_4, and new registers
take clock nets as deep in the tree as their references'. An early clock
net, higher in the tree, had come 0.8 ns early to the requantizer's new
registers. The placement estimate then read +0.18 ns.

Final database
--------------

``make eco-final`` (``eco/eco.mk``) runs the ECO's own stages and then the
frozen engine's last stages on its database: the hold stage on the routed
wires (which reads the database by the skew stage's name), the final
database with its extraction, the GDS streamed and filled as the frozen
engine's, and the views at each corner. The hold stage's router would take
eight threads, so the target holds its thread count to four. On the current
frozen engine the whole target took 40 minutes: the ECO stage 22.5, the hold
stage 13, the rest 4.

.. code-block:: text

   eco: 192 cells added, 68 cells of the old cones removed
   eco: 134 long nets of new cells driven by buffers
   6_6_dead_zone: 505 nets routed again: ...
   [INFO DRT-0199]   Number of violations = 2129.
   [INFO DRT-0199]   Number of violations = 0.
   hold: func slow u_matrix.u_macro/A_DIN[24] -0.219 ns, 1 cells
   hold: 9 delay cells ahead of 9 pins
   worst slack setup 0.193 ns
   worst slack hold 0.100 ns

The hold stage's cells went ahead of the matrix's new write data bit, the
input buffer's ``A_DIN`` and three scan inputs next to new registers. Every
cell of the frozen engine that the patch keeps stays in its place and size
(69 removed, none moved or resized). Apart from the buffers beside old
drivers (123) and three antenna diodes, which lie at the gates that they
protect, every new cell lies inside the region.

.. list-table::
   :header-rows: 1

   * - figure
     - draft, engine of 134ac21
     - engine_rtl, before the long-net buffers
     - current engine, before the long-net buffers
     - current engine, final
   * - cells placed by the ECO stage
     - 179
     - 200
     - 200
     - 332
   * - nets routed again
     - 328
     - 373
     - 374
     - 505
   * - violations after the first iteration
     - 3,721
     - 1,994
     - 2,079
     - 2,129
   * - detailed route
     - 56 violations left after 14 iterations, 2.5 h
     - clean after 5 iterations, 13 min
     - clean after 5 iterations, 13 min
     - clean after 5 iterations, 10 min
   * - antenna nets, then after one round
     - not reached
     - 10, then 0
     - 12, then 0
     - 7, then 0
   * - ECO stage in all
     - not finished
     - 30 min
     - 28 min
     - 22.5 min
   * - setup, slow corner, final database
     - none
     - none
     - -1.504 ns (139 endpoints)
     - +0.193 ns
   * - hold, final database
     - none
     - none
     - +0.100 ns (7 delay cells)
     - +0.100 ns (9 delay cells)

Sign-off of the ECO database
----------------------------

``signoff run signoff/slice_engine_eco.toml -j 4 --record`` on that database
(run eco_layout, 37 minutes) ended in SIGNOFF PASS with 29 checks passed, and
its figures went into ``runs/signoff.csv``. Its lock check found no locked
copy beside the checkout it ran in and was not applicable, as were rebuilt,
levels, faults and record. A first start failed structure on an
unread-input allowance for ``test_mode``, which the frozen engine reads since
its reset registers' bypass, and the allowance was taken out.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       5 of 5 items passed, 241 s
   PASS  slack        42 of 42 items passed, 656 s
   PASS  drc          3 of 3 items passed, 2132 s
   SIGNOFF PASS slice_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen engine, its sign-off at 4bbc0ca
     - ECO (eco_layout)
   * - setup, slow corner, both modes
     - +0.488 ns
     - +0.194 ns (``encoded_token[58]`` to ``u_requantizer.dead_zone[4]``)
   * - hold, fast corner
     - +0.093 ns
     - +0.092 ns
   * - recovery, slow corner
     - met
     - +2.733 ns
   * - clock skew (sign-off's figure)
     - 0.213 ns
     - 0.220 ns
   * - static IR drop, VDD
     - 0.14%
     - 0.14% (1.71 mV)
   * - DRC, LVS, router
     - clean
     - clean
   * - cells added, removed, moved, resized
     - none
     - 341, 69, 0, 0
   * - nets routed again (sign-off's count)
     - none
     - 879
   * - lines, branches, mutants (all, control)
     - 99.94%, 99.67%, 28 of 30, 19 of 20
     - 99.94%, 99.67%, 28 of 30, 19 of 20
   * - power, workload run
     - 27.85 mW
     - 28.06 mW

Sign-off counts more nets routed again (879) than the stage prints (505),
since the antenna round and the hold stage route more nets, and the router
moves neighbours' wires.

The chip's ECO (run eco_chip)
-----------------------------

The chip's own logic needs no change for the dead zone: its input parsers
already store bits 14:0 of each program's configuration word and write them
into every chunk header (specification, section Chunk header word), so bits
14:9 reach the engines as they are. ``make eco-chip`` therefore builds the
chip's ECO database as a check, not as a layout stage:

* the top is synthesized again from the patched copy of the sources, and
  ``cmp`` finds its netlist equal to the frozen one (36,866 cells);
* the ECO engine's LEF abstract is equal to the frozen engine's, byte for
  byte, so the engines keep their outline, pins and pin order;
* the frozen chip's ``6_final.odb``, DEF, netlist, SPEF and scan chain
  report are copied unchanged, and the GDS is streamed, sealed and filled as
  the frozen chip's is, with the ECO engine's GDS in the engines' places.

On this machine the synthesis took 1 minute and the GDS 19 minutes, 16 of
them in the kit's metal fill.

``signoff run signoff/similaun_tr_eco.toml -j 6 --record`` ran twice on it.
The first run (beside the chip's own sign-off and a full-deck DRC) failed
gate simulation in all 24 runs at the first clock edge:

.. code-block:: text

   fail synth/test=workload,case=workload,cases=cases: fails from seed1: %Error: engine_packer.sv:496:
     Assertion failed in similaun_tr_tb.dut.u_u_core.u_engine1.u_packer: 'assert' failed.
   SIGNOFF FAIL similaun_tr_eco (not signed off): 27 passed; failed: gatesim, frozen, routing, goals

The patched copy of the sources in that build folder had been made before
the chip testbench's reset fix (rst_n high at time zero, falling at 1 ns,
runs/top_routed.rst), and its date kept ``make`` from making it again. The
testbench of the copy was replaced by the one that ``make eco-src`` makes
from the current sources, and the second run read it, with the pending rows
below in place:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  lvs          25 of 25 items passed, 3682 s
   PASS  drc          3 of 3 items passed, 4131 s
   OPEN  frozen       0 of 1 items passed, 14 s
   OPEN  routing      5 of 6 items passed, 1388 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN similaun_tr_eco (not signed off): 28 passed; open: frozen, routing, goals; not applicable: rebuilt, faults, record

In both runs setup
was +0.013 ns and hold +0.085 ns, as on the frozen chip, since the ECO
engine's Liberty views give the top the same boundary timing; power on the
workload rose from 99.03 to 99.44 mW.

Two checks cannot judge this database, and stand in ``signoff/pending`` as
'tool:' rows:

* ``frozen`` stops with ``error run: frozen.start is the final layout
  itself``, because the ECO database is the frozen chip's byte for byte.
  ``make eco-chip`` stands in: it stops unless the top's netlist and the
  engine's abstract are equal to the frozen ones, and it copies the
  database unchanged.
* ``goals`` finds no ``cells_moved`` figure, which the frozen check gives.

Routing's top layer fails as on the frozen chip (the bond pads' TopMetal2),
and stays pending with it.

Own checks on the ECO
---------------------

``make own-checks-eco`` runs the project's own checks on the ECO engine and
the ECO chip (``build/own_checks_eco``), but utilization, whose figures are
the frozen placement's. The scan shift reads the ECO engine's chains from
``scripts/eco_chains.py``, which puts each new register where the ECO
stage's log says that it joined a chain or replaced a register (17 joined,
one replaced, 2,857 registers in two chains). Its first run read the frozen
chains and failed (``chain flop matrix_write_data[24]$_SDFF_PP0_ is not in
the netlist of slice_engine``), since the ECO replaced that register.

.. code-block:: text

   PASS flat_timing.slice_engine.slow setup_wns=0.193ns,setup_tns=0.000ns,hold_wns=0.268ns,hold_tns=0.000ns
   PASS flat_timing.slice_engine.fast setup_wns=3.737ns,setup_tns=0.000ns,hold_wns=0.100ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.slow setup_wns=0.005ns,setup_tns=0.000ns,hold_wns=0.226ns,hold_tns=0.000ns
   PASS flat_timing.similaun_tr.fast setup_wns=2.242ns,setup_tns=0.000ns,hold_wns=0.089ns,hold_tns=0.000ns
   PASS clock_tree.slice_engine.slow core_clk_skew=0.234ns,core_clk_insertion=1.756ns
   PASS clock_tree.slice_engine.fast core_clk_skew=0.098ns,core_clk_insertion=0.715ns
   FAIL clock_tree.similaun_tr.slow core_clk_skew=1.008ns,core_clk_insertion=4.385ns,ts_a_clk_skew=0.876ns,...
   PASS clock_tree.similaun_tr.fast core_clk_skew=0.457ns,core_clk_insertion=1.878ns,...
   PASS scan_shift.slice_engine chain0=1434,chain1=1423,falling=0/0 cycles, each pattern out after exactly that many edges
   PASS scan_shift.similaun_tr chain0=3002,chain1=2990,chain2=3002,chain3=2988,falling=0/1/0/0 cycles, ...
   PASS four_state.slice_engine 0/4 outputs unknown over 1000 cycles after reset
   PASS four_state.similaun_tr 0/15 outputs unknown over 1000 cycles after reset

The chip's clock spread at the slow corner misses as on the frozen chip
(1.021 ns there), and for the same reason (``signoff/pending``, row
``clock_tree.similaun_tr``). The scan shift through the new registers
closes the gap that the equivalence check leaves (it compares with
``scan_en`` low). After the ECO chip's sign-off, the checks that read its IR
reports pass too:

.. code-block:: text

   PASS ir_sum VDD=12.81mV,VSS=13.18mV limit 32.4 mV
   PASS current_density.slice_engine 0.121 of the limit at worst, on Metal1
   PASS current_density.similaun_tr 0.350 of the limit at worst, on Metal1

The ECO engine was also signed off again in the main checkout
(``signoff run signoff/slice_engine_eco.toml -j 4``), on the same database as
run eco_layout: SIGNOFF PASS with 31 checks, its lock and record checks now
applicable, setup +0.194 ns and hold +0.092 ns.

Not run
-------

The region's use was judged from a picture of the new cells over the placed
block, which is not committed. The chip's views other than its GDS were not
written for the ECO, since its database is the frozen one.
