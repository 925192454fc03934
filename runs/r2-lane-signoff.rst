r2: the lane's whole sign-off passes
====================================

The layout of run r1 was signed off again after the crossings were listed
(commit f0df011) and the lane bench printed its throughput figure (commit
of this record's predecessor, "Benches: checks for the surviving mutants").
The command was ``signoff run signoff/xtc_lane.toml --record``, which also
wrote ``runs/signoff.csv``.

::

   PASS  crossings    6 of 6 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: bench_lane_symbols_per_cycle=24 synth_cells=23573 die_area_um2=10150
   cell_area_um2=4190.1 power_mw=42.232 setup_slack_ns=0.033832 hold_slack_ns=0.012026
   SIGNOFF PASS xtc_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r1
     - r2
   * - crossings
     - 4,438 unlisted
     - pass
   * - gatesim, mutants
     - the resets run failed (a bench check in progress)
     - pass
   * - goals
     - no throughput figure
     - 24 symbols a cycle
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The three lane mutants that survive change nothing at the ports: a search
clock gate held open while idle, a search sum cleared one cycle later inside
the minimum reset, and an idle search read that nothing uses.

The lane is signed off at its own level. It still has to be timed flat inside
the routed cluster, where the notes expect hold to read 4 to 6 ps worse than
the lane's +12.0 ps.
