Release bars on the engine and its ECO
======================================

``signoff run --release`` applies the release bars, under which nothing may
be open. It ran once on each level that passes its whole sign-off, each with
its own ``--out`` so that the recorded reports stay:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - time
     - result
   * - ``signoff run signoff/slice_engine.toml -j 4 --release``
     - the engine of run engine_skew
     - 13 min (14:10 to 14:23)
     - SIGNOFF PASS, 30 checks; not applicable: frozen, rebuilt, levels,
       faults
   * - ``signoff run signoff/slice_engine_eco.toml -j 4 --release``
     - the engine's ECO of run eco_engine
     - 20 min (14:29 to 14:49)
     - SIGNOFF PASS, 31 checks; not applicable: rebuilt, levels, faults

Both print ``the kit's extra rules were not run: this is a release of over
10,000 cells``. They are not the release of version 1.0: that needs the
clean-checkout ``make signoff`` on the release commit first
(runs/clean_rehearsal.rst), and the chip, which stays open on its routing
limit, gets no ``--release`` run.
