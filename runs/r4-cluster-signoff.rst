r4: the cluster without reconvergence credit, its ECO and whole sign-off
=====================================================================

Run r3 ended SIGNOFF FAIL on hold at every corner (-26 ps at FF on 2,703
endpoints), a 14 ps setup miss into ``u_lane0/agg_data``, IR drop over the
receive macro, the ``ring_clk`` port buffer and unlisted crossings. This run
rebuilt the cluster from synthesis with the fixes below, added a timing ECO
stage on the routed database, and ran the whole sign-off of both levels.

Cause of the hold misses
------------------------

Sign-off reported 0.0 ps of clock reconvergence pessimism on every path of the
routed top. We reproduced it in OpenROAD and in sta outside the command: with
the cluster's extracted parasitics loaded, the credit is 0 on a path whose two
registers hang on one leaf buffer (``clknet_leaf_7_clk_strip_0_1_1_out``), and
without parasitics the same path gets -31.8 ps. Bisecting the parasitics down
to single nets showed that the leaf net's own parasitics remove it. The lane's
paths keep the credit in the same timer. The router's timer gave it on the
top, so repair in r3 aimed at a slack that sign-off does not see. We took the
timer's behaviour as given and met it: repair now runs with the credit off, at
SS, TT and FF, may add hold buffers up to half the cell count, and may use the
kit's HB delay cells in hold repair alone.

Other fixes
-----------

- IR drop: the drop analysis draws a macro's current from one point at its
  centre on each supply bar, and pdngen had given the receive macro's straps
  pins only at the die's edge. A VDDA and VSS strap pair now stands on the
  macro's centre line, every M9 strap over the macro is a pin along its length,
  and the memories have M5 straps every 1.08 um.
- ``ring_clk`` reaches its mux through a buffer of its own.
- The crossings of the top are listed in ``signoff/xtc_cluster.toml``.
- The resets' hold checks at the top are gone: they reach only synchronizer
  first stages, and their hold buffers had pushed the reset path into lane 3
  past its bound in flat timing.
- In shift the register tree is delayed on its own scan input (4 delay cells)
  to the ring tree's mean, which flat timing of r3 found 184 ps apart inside
  the lanes.
- The lanes' ``clk`` pins sit 15 ps after the strip's taps, for the crossbar's
  paths into the lanes.

The tree after repair, at SS from ``u_rx/clk_out`` (router's figures):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - top registers (2,576)
     - 410.1
     - 417.6
     - 443.1
   * - top memories (22)
     - 409.3
     - 417.6
     - 433.6
   * - lane clk pins with the lanes' insertion (8)
     - 421.8
     - 433.2
     - 443.5
   * - ring_clk, all (367)
     - 433.6
     - 449.8
     - 468.2

Hold repair after the tree first stopped at its cap of 5,362 buffers with
5,589 ends failing. With the higher cap and the delay cells it met hold in all
six scenes. Routing ended with 0 router markers, and the router's own slack
was -19.7 ps at func SS, hold +9.7 ps at worst.

First whole sign-off of r4
--------------------------

::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 7 pins over; worst u_lane0/test_mode 0.4135 ns (at most 0.2905)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.01891 ns (at least 0), sample_valid[3]$_DFF_N_/QN to
         u_history.fill_count[2]$_DFFE_PP_/D; 8 of 7842 endpoints miss
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail xtc_lane: no run of its own has judged this GDS
   SIGNOFF FAIL xtc_cluster (not signed off): 26 passed; failed: slack, electrical, levels

Hold passes at every corner in both modes, and so do ir, drc, lvs, crossings,
coverage, mutants and the benches. The remaining misses:

- A quick run (``--only slack,electrical,clocks``) before the ECO had found
  0.55 ns of slew on 47 scan enable pins. ``scan_en`` and ``test_mode`` are
  constants in both modes, so the router's timer computes no slew on their
  nets and repair never buffers them.
- The four falling-edge ``sample_valid`` registers' half-cycle paths into the
  history's fill count and copy memories miss by 19 ps. The falling edge
  travels the root's delay chain about 10% slower than the rising one.
- The lane's GDS had been streamed again from an unchanged layout, so the
  lane's own run had to judge it again. It did: SIGNOFF PASS, 29 checks.

The ECO stage
-------------

``flow/xtc_cluster.eco.tcl`` works on the routed database before fill: it
splits every scan enable net of more than 16 loads among new buffers (90 nets,
212 buffers), gives the far ``test_mode`` loads a buffer each and a larger
driver, moves the four falling-edge registers one clock level up the tree,
legalizes only the new and resized cells, reroutes the changed nets, and runs
a repair round on extracted wires that aims 25 ps past setup.

Its own figures after the ECO: setup +7.0 ps at func SS, hold +10.1 ps at
worst (shift FF), 0 router markers. Before it: setup -19.7 ps, hold +9.7 ps.

Final whole sign-off of r4
--------------------------

``signoff run signoff/xtc_cluster.toml --record`` on the layout after the ECO
(commit 1a57385), after the lane's own run had passed on its GDS:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.015716 hold_slack_ns=0.015089 power_mw=324.64
   SIGNOFF PASS xtc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r3
     - r4 first
     - r4 after the ECO
   * - setup, func SS (ps)
     - -14
     - -18.9
     - +15.7
   * - hold, worst corner (ps)
     - -26 (FF)
     - pass
     - +15.1 (func FF)
   * - slew
     - pass (ring_clk port unbuffered)
     - 7 pins over (test_mode)
     - 0 over, worst 0.267 ns
   * - IR drop VDD / VSS / VDDA
     - 3.64% / 5.93% / 6.53%
     - pass
     - 1.65% / 1.89% / 0.78%
   * - crossings
     - 4,494 unlisted
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

Coverage on that run: 99.7% of lines and 97.7% of branches; mutants 30 of 30
and 18 of 20 control mutants caught, as in r3. Power on the workload: 324.6 mW,
of which the lanes count 42.2 mW each from their own run.

The project's own checks on the same layout
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing`` func
     - FAIL: setup -0.3 ps (``scan_in[8]`` to ``u_lane2``'s falling-edge
       capture register, a path that only shift uses), hold +12.2 ps at FF,
       sample capture setup +35.7 ps and hold +64.7 ps at SS
   * - ``flat-timing`` shift
     - FAIL: setup -130.8 ps on ``ring_rst_n`` into lane 3's synchronizers,
       hold -32.3 ps (SS) and -32.1 ps (FF) on the lanes' clk-to-ring_clk
       paths
   * - ``clock-insertion``
     - FAIL: clk 381.7 to 438.7 ps at SS with 57.0 ps of skew, inside the
       window; ring_clk 428.2 to 452.3 ps, 0.3 ps past it at lane 0
   * - ``vdda-drop``
     - FAIL: 10.95% (76.7 mV) fed from the four VDDA bumps alone
   * - ``scan-shift-lane-final``, ``scan-shift-cluster-final``
     - PASS: all 4 lane chains and all 20 cluster chains, 0 mismatches
   * - ``xcheck``, ``xcheck-final``
     - PASS: no unknown control output after the resets, RTL and routed
   * - ``slvt-share-final``
     - PASS: lane 10.2%, top 16.1%, cluster 11.4%

The shift misses in flat timing are the next work. In shift the lanes'
ring_clk pins arrive about 37 ps after their clk pins, because the tree
balance compares the means of the whole trees, and the lanes' clk-to-ring_clk
paths are not visible to the top's repair. The balance in shift should compare
each lane's two pins. The reset's bound in shift counts from scan_clk's mean
arrival of about 590 ps, which leaves 300 ps for a path that crosses the die;
its input delay should not take the mean arrival. Both need a new clock tree,
which this run did not have time for. The VDDA figure comes from the drop
analysis drawing the macro's whole current at its centre, 30 um of the macro's
own M8 from the nearest VDDA bump.

Not run on this layout: the equivalence check of the router's netlist by the
team's own tool (sign-off's equiv and rtl checks passed).
