Clock leaves of the routed chip and the ECO's new registers
===========================================================

Run signoff_mends left three clock misses: the chip's clock slew at four pins
of one leaf net of the multiplexer's ring 16 (164.16 ps at the typical corner
against 150 ps), the spread of the chip's core clock tree (0.420 ns at the
slow corner against the 0.3 ns of uncertainty) and the spread of the ECO
engine's tree (0.313 ns), which the ECO's new register ``dead_zone[4]`` set.
Run clock_leaves mends the first and the third, and tried five ways of
mending the second. Every stage ran in one checkout on the build of run
signoff_mends, from the stage that its inputs changed: the chip from its
routed database (``6_3_route``), the ECO engine from its dead zone stage.

Clock slew
----------

The gated leaves of a ring's position registers span up to 1,300 um, because
placement puts each register bit beside the logic that reads it. The slowest
pins on the routed wires of run signoff_mends, measured by the flow at the
slow corner:

.. code-block:: text

   {u_core.u_mux.g_ring[16].stored[23]$_DFF_PN0_/CLK} 0.240624 {clknet_2_2_0_u_core.u_mux.g_ring[16].position_clk}
   {u_core.u_mux.g_ring[16].stored[12]$_DFF_PN0_/CLK} 0.232045 {clknet_2_2_0_u_core.u_mux.g_ring[16].position_clk}
   {u_core.u_mux.g_ring[28].stored[12]$_DFF_PN0_/CLK} 0.229333 {clknet_2_2_0_u_core.u_mux.g_ring[28].position_clk}

The slow corner's slew is about 1.47 times the typical corner's there. A new
stage on the routed chip (``flow/leaf_split.tcl``, ``6_3_split``) cuts each
leaf whose slowest pin is over 0.17 ns at the slow corner into parts of at
most 300 um, moves the leaf's buffer to the centre of the part nearest it and
gives each other part a copy of the buffer, fed from the same net. Its first
version cut every leaf over 300 um (98 leaves, 171 copies); the copies loaded
the nets above them, and the rings' trees came up to 0.14 ns later
(the top's latest register 4.035 ns against 3.901 ns), so it was stopped at
the balance stage. Cut by slew, 22 leaves took 38 copies:

.. code-block:: text

   leaves: clknet_2_2_0_u_core.u_mux.g_ring\[16\].position_clk from clkbuf_2_2_0_u_core.u_mux.g_ring\[16\].position_clk, 7 loads, slew 0.239 ns, in 4 parts
   leaves: 38 buffers added, 0 of them one level down, since the buffer's input net was full

A copy first took the name of its net as well, and readers of the SPEF took
the net's nodes (``clkspan_22:10``) for the cell's pins, so the nets are now
named apart.

Core clock tree spread
----------------------

The balance stage lifts a whole clock net whose earliest register lies more
than 0.26 ns before the 99th percentile, if its latest register stays before
the top's latest one. In run signoff_mends it left the top's registers from
3.531 to 3.894 ns as it timed them, and the final chip spread 0.420 ns with
the engines and latches. Four other lifts were tried on the cut leaves. Each
places buffers whose wires the stage cannot time, since the routed wires are
extracted before the stage, and the new nets have none:

.. list-table::
   :header-rows: 1

   * - trial
     - lift
     - tree spread (ns)
     - worst clock slew, typical (ps)
     - flat setup, slow (ns)
   * - signoff_mends
     - whole nets, leaves not cut
     - 0.420
     - 164 (sign-off)
     - +0.016
   * - 2
     - the early registers of a net alone, one buffer at their centre, a
       chain of as many as the gap takes
     - not measured (net names), top's registers 3.700 to 4.034 as the flow
       read them
     - 125
     - not measured
   * - 3
     - as 2, one buffer a round
     - 0.477
     - 148
     - -0.013
   * - 4
     - early registers in parts of at most 150 um, up to two buffers a round
       at each part's centre
     - 0.591
     - 121
     - -0.017
   * - 5
     - as 4, one buffer a round beside the net's driver, and early lockup
       latches lifted too
     - 0.732
     - 136
     - -0.043
   * - 6
     - whole nets, as in signoff_mends
     - 0.427
     - 154
     - +0.032
   * - 7 (kept)
     - as 6, with a ``sg13g2_buf_16`` lift on a ``sg13g2_buf_16`` leaf
     - 0.450
     - 145
     - +0.006

Trials 2 to 5 brought the early registers in (the first percentile at
3.70 ns in trial 4 against the 99th at 4.01 ns), but the lifted parts of the
rings came up to 0.25 ns later than the stage timed them, and those set the
spread. Trial 6 kept the balance stage as it was, on the cut leaves, and its
``sg13g2_buf_8`` lifts of the rings' ``sg13g2_buf_16`` leaves brought the
slew back over the limit (``clkroutelift_1_120``, 154 ps at the typical
corner as the flow extracts it). Trial 7 lifts such a leaf with a
``sg13g2_buf_16``. The spread stays pending (``signoff/pending``).

ECO registers' clock
--------------------

The dead zone stage hung each new register on the nearest clock leaf of its
depth with room. It now reads each clock net's mean register arrival on the
frozen engine's routed wires, in a session of its own
(``flow/eco_clock_leaves.tcl``), and takes the leaf nearest the registers'
median among those with room up to 100 um further than the nearest one. The
first try timed each candidate in the stage's own session with placement's
parasitics, and ``insert_buffer`` then stopped on them (``EST-0104``). The
next took a net that also feeds a leaf buffer for five registers, and that
leaf's registers of the packer came 0.06 ns later (spread 0.330 ns). With
such nets left out:

.. code-block:: text

   core_clk: tree skew 0.292 ns (u_packer.pack_valid$_DFFE_PN0N_/CLK to u_packer.accumulator[1]$_SDFFE_PP0P_/CLK)
   PASS clock_tree.slice_engine.slow core_clk_skew=0.292ns,core_clk_insertion=1.808ns

Sign-off
--------

The ECO engine was signed off with ``--record`` in the same checkout:

.. code-block:: text

   SIGNOFF PASS slice_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It adds 313 cells (11 of them antenna diodes, 8 in the dead zone stage and 3
in the hold stage) and removes 67,
moves none and routes 845 nets again, setup +0.235 ns and hold +0.097 ns.

The chip's first sign-off in that checkout failed DRC, LVS and levels
besides the stale row of its clocks check, because the engine's report there
was a copy whose paths name the build of run signoff_mends: the run did not
take it as the engine's own, checked inside the engines, and counted them
without power. The chip was therefore signed off with ``--record`` in the
checkout of run signoff_mends, on commit 5f3550f with the new chip build:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 188 s
   PASS  lvs          25 of 25 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN similaun_tr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Setup +0.012 ns and hold +0.092 ns in both modes at every corner (run
signoff_mends: +0.020 and +0.096 ns), 104.01 mW. Every check passes but
routing, whose top layer stays pending as before (50 port nets on TopMetal2
where the pad cells join their bond pads).

The ECO chip, the frozen chip with the ECO engine's views and GDS, was signed
off with ``--record`` in the first checkout. Its first run, beside the
chip's and two ``--only clocks`` runs, was stopped by the kernel for memory
(``Out of memory: Killed process 2122 (python3)``) after its clocks check
had failed only on the stale pending row of the clock slew. The check alone,
run without the row (``--only clocks``), passed 22 of 22 for both chips. The
second run, after the rows were removed:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 367 s
   PASS  lvs          25 of 25 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 2073 s
   SIGNOFF OPEN similaun_tr_eco (not signed off): 28 passed; open: frozen, routing, goals; not applicable: rebuilt, faults, record

Own checks on the new databases: flat timing setup +0.006 ns at the slow
corner and hold +0.091 ns at the fast corner; the chip's core clock tree
0.450 ns (fail, pending) and 0.220 ns at the fast corner; scan shift and
four-state pass; the ECO engine's tree 0.292 ns, the ECO chip's 0.450 ns,
and its IR sum 12.94 mV on VDD and 13.76 mV on VSS. The frozen and goals
checks stop as before (``frozen.start is the final layout itself``).
The drops of both levels add up to 12.84 mV on VDD and 13.69 mV on VSS
(``ir_sum``), and the chip's grid reaches 0.367 of the current density
limit.

Not done
--------

The stages before the cut of the clock leaves were not run again, nor the
ECO chip's synthesis from the patched sources, whose inputs did not change;
the kit's full deck was not run on the new chip GDS. The whole
``make signoff`` was not run from a clean checkout on this commit.
