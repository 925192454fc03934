Run r20: scan capture with scan_en after the falling edge
=========================================================

The checks of commits ``7801fbe`` to ``91ace43`` on copies of run r18's routed
netlists, parasitics and chain orders (``final.v``, ``final.spef`` and
``reports/scan_chains_ordered.txt`` of both levels). No layout was rebuilt.

Design review row 26 had stayed open since release 1.0. The scan shift check
only shifted, so it could not see what a capture does at the join between a
chain's falling-edge head and its rising-edge body. We gave
``scripts/scan_shift.py`` a capture mode that loads a random pattern, pulses
one capture in a given edge order, prints every register from the netlist's
own simulation and unloads (see the verification notes). With release 1.1's
program it fails exactly where the review said, on the last falling-edge flop
of every chain that falling-edge flops head::

   FAIL  chain 0 u_input.capture_data[48]$_DFF_N_: not controllable, loads the same bit as u_ring.u_node.status_copy[20]$_DFFE_PP_
   FAIL  chain 0 u_input.capture_data[48]$_DFF_N_: not observable, its captured bit is overwritten from u_input.capture_data[28]$_DFF_N_ at the first falling edge of the unload, before u_ring.u_node.status_copy[20]$_DFFE_PP_ takes it
   INFO  5071 flops on 4 chains: 5067 controllable, 5067 observable, 1808 changed by the capture

The fix is in the test program alone. With ``scan_en`` changed after falling
edges every cycle is a rising edge followed by a falling edge, so the first
rising-edge flop takes the last falling-edge flop's bit before that flop is
loaded again, in the load and in the unload alike. The same check passes on
the same netlists::

   INFO  capture program rise-fall: scan_en changes after falling edges, capture = rising edge then falling edge; 1268 load cycles, 1 capture cycle, 1267 unload cycles
   INFO  23223 flops on 20 chains: 23223 controllable, 23223 observable, 9204 changed by the capture

The capture constraints now budget ``scan_en`` 500 ps after the falling edge
of ``scan_clk``, and the flat timing lists ``scan_en``'s paths into the
falling-edge registers apart. The setup bound moves from the falling-edge
heads to the rising-edge registers and the clock gates, which now get half a
period, and the hold bound moves to the falling-edge heads. Hold there passes
with the change at the edge itself, so no minimum delay was put into the
constraints.

.. list-table::
   :header-rows: 1

   * - Figure (r18's layouts)
     - Release 1.1 program
     - Release 1.2 program
   * - Lane registers not controllable, not observable
     - 4, 4 (one in each chain)
     - 0, 0 of 5,071
   * - Cluster registers not controllable, not observable
     - 17, 17 (16 in the lanes, ``sample_valid[2]`` in chain 18)
     - 0, 0 of 23,223
   * - ``scan_en`` setup at SS, TT, FF (ps)
     - +826.1, +1184.2, +1384.4, into the falling-edge heads
     - +158.5, +748.8, +1073.7, into the rising-edge registers
       (``u_history.aligned[355]`` at SS)
   * - ``scan_en`` hold at SS, TT, FF (ps)
     - +133.1, +87.4, +57.8, into rising-edge registers
     - +158.7, +103.6, +70.2, into the falling-edge heads
       (``u_lane0/u_input.capture_data[42]``)
   * - ``scan_en`` into the falling-edge registers, setup and hold at SS (ps)
     - +826.1, +2643.1
     - +3308.2, +158.7
   * - Whole capture mode, setup at SS and hold at FF (ps)
     - +202.2, +9.8
     - +158.5, +9.8

Commands, in the clone with ``build/`` holding the copies::

   make scan-capture-lane-final scan-capture-cluster-final SIMULATION_THREADS=3 \
     LANE_FINAL_V=$PWD/build/xtc_lane/final.v CLUSTER_FINAL_V=$PWD/build/xtc_cluster/final.v
   make -k scan-capture-lane-final scan-capture-cluster-final CAPTURE_PROGRAM=fall-rise ...
   FLAT_SDC=<1.1 capture constraints> make flat-timing-tables FLAT_MODES=capture FLAT_THREADS=3 FLAT_RUN=r20
   make flat-timing-tables FLAT_MODES=capture FLAT_THREADS=3 FLAT_RUN=r20
   make probe-checks PROBES=scan-capture-lane-final SIMULATION_THREADS=3

The absolute netlist paths keep make from rebuilding the layouts. The capture
checks took 10 s for the lane and 37 s for the cluster at three simulator
threads, and each flat session about 30 s. Both flat sessions passed, and
``flat-timing-tables`` then stopped with ``FLAT TABLES FAIL:
constraints/xtc_lane.capture.sdc is missing``, because the tables cover func
and shift alone. The probe failed as expected with the messages above.

Not checked: the shift checks, the four-state checks and the sign-off command
were not run again, since nothing they read changed. Flat timing ran in
capture alone. No joined chain across clusters was simulated (see the
integration notes), and the capture check drives the functional inputs and
the macros' outputs with constants, so it says nothing about transfers from
the receive macro in test.
