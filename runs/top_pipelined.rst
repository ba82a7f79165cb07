Chip RTL pipelined for the core clock
=====================================

With every wire estimate scaled to sign-off's corners, the chip's detail
placement of the frozen RTL read -2.095 ns at the slow corner (run
top_rc_detail, 807 endpoints below -0.19 ns). The synthesized netlist met
timing with 0.72 ns to spare when its wires were taken as zero, so the
misses came from long and heavily loaded nets across the die, not from logic
depth alone. The worst started at one register, each input's engine ready
flag, which had 395 failing loads across the 1.2 mm of the dispatcher; the
next came from the output stage's fetch index into the packet FIFO's
completion queue (105 endpoints), the parsers' byte registers into the chunk
queue, the free-slot search, the multiplexer's ring counters and the host's
request decode.

Each unit was then pipelined where its paths ran (runs/rtl_freeze.rst, section
Changes after the freeze, and doc/design_review.rst, section Changes after RTL
freeze): local copies of the ready flag in every parser and in the
multiplexer, registers on the engine command port and on slot releases, the
free-slot search and the congestion flag a cycle ahead, the multiplexer's slot
grant and the output stage's requests from registers, the host request decode
a cycle ahead, and the rate controller's context port from registers.

Every run below placed the chip from synthesis to detail placement against
the same copy of the engine's views (engine_incremental), with scan, clock
gates, 5% OCV and 0.3 ns of uncertainty, ideal clocks apart from the stream
output's forwarded clock.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - worst slack, core clock (ns)
     - worst slack, stream output pins (ns)
     - TNS (ns)
     - endpoints below -0.19 ns
   * - top_rc_detail
     - frozen
     - -2.095
     - -1.502
     - -596.5
     - 807
   * - top_baseline_detail
     - frozen, placed again
     - -1.637
     - -1.528
     - -163.2
     - 300
   * - top_disp_detail
     - dispatcher and parsers
     - met, dispatcher +0.009
     - -1.578
     - -11.08
     - 10
   * - top_fifo_detail
     - packet FIFO, output, multiplexer, arbiter
     - -0.013 (a dispatcher path)
     - -1.761
     - -11.89
     - 10
   * - top_host_detail
     - host registers, rate controller (after the dispatcher's change)
     - met in its own units, +0.408
     - -1.558
     - -18.36
     - 21
   * - top_pipelined_detail
     - all of them (commit 494ccb5)
     - +0.008 (``u_parser.queue[51]``)
     - -1.789
     - -12.27
     - 10, all stream output pins

The same frozen RTL placed twice read -2.095 and -1.637 ns, so a single
placement differs by up to about 0.45 ns on these paths. The pipelined chip
meets the core clock at detail placement, the target for building its clock
tree again. The paths end near zero because repair stops there, so the margin
is small: 36,866 cells of the top's own logic after synthesis, against 35,396
frozen.

The stream output pins are timed against the forwarded clock, which has no
tree at detail placement; after the clock tree and routing they met at every
corner in the earlier passes (runs/top_stream_output.rst). They are judged
there, not here.

Clock tree and global route (runs top_pipelined_cts, top_pipelined_grt)
-----------------------------------------------------------------------

The detail-placed database of top_pipelined_detail was taken on through the
clock tree stage with the designed trunk (runs/top_clock_trunk.rst) and
through global route with its repair rounds, at the flow of commit f5a08da,
still against the engine views of engine_incremental.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack, core clock (ns)
     - TNS (ns)
     - notes
   * - clock tree
     - -0.044
     - -39.31
     - taps balanced to 3.633 to 3.719 ns, the engines' pins plus latency to
       3.632 and 3.681 ns; 62 clock gates moved up, 211 leaves lifted; the
       top's registers 3.53 to 4.08 ns
   * - global route, two repair rounds
     - -0.542
     - -37.95
     - no overflow (Metal2 32% used); 42 buffers and 180 resized cells in
       repair; the worst path runs from input B's engine reset register into
       engine 1's ``rst_n`` pin, timed against the old engine view, whose
       ``rst_n`` was a reset tree with half a period of budget; the next is
       a parser's queue at -0.293 ns

Most of the TNS lies on the stream output pins, where the layout flow, with
both corners loaded, times the launching divided clock at the slow corner
against the forwarded clock at the fast one (-4.057 ns); sign-off times one
corner at a time. The repair's stop rule reads the worst slack, which those
pins hold, so both rounds ran. The top's registers still spread 0.55 ns at the
clock tree stage: the late tail (353 registers after 3.95 ns) lies in gated
branches of the dispatcher's entries and the multiplexer's ring counters that
the clock gates' step could not lift further, since the nets above them were
full.

Not run on the pipelined RTL: detailed routing and sign-off of the chip. The chip benches pass on it apart from the directed run's last test,
``matrix_full`` (runs/directed_tests.rst).
