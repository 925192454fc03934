Run r5: bump-fed supplies and the shift balance of the two trees
=================================================================

Run r5 takes the cluster from r4's misses to a layout built from a clean
checkout. It changes the power grid and the bump map, the receive macro's
supply pins, the shift constraints of the resets and the clock tree's
delivery of ``scan_clk`` to the lanes. The lane is unchanged. The whole build,
``make signoff`` from a clean clone into an empty build folder
(``/var/cache/xtc-r5``), runs at commit ``e5aa79e``, and its figures go into
this record once it ends. Four earlier starts of the same build stopped at or
after the cluster's tree stage and were mended by the commits between: a Tcl
fault in placing the lanes' select inverters (``9851204``), global routing
that failed between the strip's memory pairs with four times the core's M6 and
M7 density over the memories (``c1f76c7``, now twice), 24 delay cells that the
balance of the top's two register means in shift put on every shift path
(``68185fa``, now reported only), and, with the ring's strip taps padded to the
lanes' ring branches, the top's ring registers 98 ps after its clk registers in
shift (505.9 against 604.0 ps), so that hold repair filled the top's status
crossings and the tree stage read -143 ps of setup at SS on their 888 ps bound
(``e5aa79e``: the taps stay within 60 ps of the lane branches). The lane's stages
were built once, at ``5335d08``, whose lane inputs are those of ``e5aa79e``. What follows are the analyses that decided the changes.

Supplies fed from the bumps
---------------------------

With r4's bump map (60 um pitch) given to sign-off as ``[power]`` sources, and
nothing else changed, sign-off's ir check on the r4 layout read::

   fail drop/VDD: 8.2236 % (at most 2), 57.6 mV at u_history.g_copy[5].u_ram.u_ram
   fail drop/VDDA: 13.215 % (at most 2), 92.5 mV at u_rx (145.44, 20.196)
   fail drop/VSS: 8.5901 % (at most 2), 60.1 mV at u_xsearch.g_memory[1].u_ram.u_ram

(``signoff run --only ir`` with a copy of the configuration that held the
sources, ``build/signoff/ir-r4``). Cells beside a bump dropped 4 to 6 mV and the
median cell 19 mV, so the drop is the spread through the M8 and M9 mesh, which
sign-off takes at 0.4 ohm a square, not the vias under the bumps. Feeding each
bump along its strap every 2 um in place of 4 points took VDD only from 8.2% to
7.3%. VDDA's worst point was the macro's centre, where the analysis drew the
whole 114 mA.

The fix has three parts, each in the specification's Power section: bumps at a
30 um pitch (63 in the digital rows), M8 and M9 straps of 2 um, the widest the
rules allow, in pairs 6 um apart, and the macro's VDDA and VSS bars split into
its four lane slices, so that each slice's current is drawn under its own VDDA
bump. The memories, which draw their current at one point, got denser M6 and M7
straps. Sign-off's own ir script, run on the placed layouts of these trials with
r4's instance powers (so the tree and hold cells are missing), read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDDA
   * - r4, fed from the bumps
     - 8.22%
     - 8.59%
     - 13.22%
   * - 30 um bumps, 2 um straps, sliced macro bars
     - 2.07%
     - 1.89%
     - 0.33%
   * - the same, four times the core's M6 and M7 over the memories
     - 1.07%
     - 1.76%
     - 0.33%
   * - twice the core's M6 and M7 over the memories (r5)
     - 1.42%
     - 1.77%
     - not run

All figures at the receive macro are estimates: the analysis joins the
centres of the macro's bars into one node, so the bars under a pad carry most
of a slice's current (design review, row 16). VSS's worst point is now the receive macro, whose return current reaches the
VSS bumps 30 um from the slice centres. The project's VDDA drop script is gone:
sign-off judges all three supplies from the bumps.

Shift balance
-------------

In r4's flat timing the lanes' hold misses in shift were paths between a lane's
two trees (for example ``u_lane1/u_ring.xtap_enable[0]`` to
``u_ring.u_node.status_copy[191]``, -32.3 ps at SS). The insertion script, now
also run in shift, gave the pins' arrival, and a flat session gave the worst
hold each way:

.. list-table::
   :header-rows: 1

   * - Lane, corner
     - ring_clk pin less clk pin
     - clk to ring_clk hold
     - ring_clk to clk hold
   * - lane 0, SS
     - -11.2 ps
     - -30.8 ps
     - +48.7 ps
   * - lane 0, FF
     - -3.9 ps
     - -16.1 ps
     - -4.8 ps
   * - lane 3, SS
     - -25.2 ps
     - -13.0 ps
     - +33.4 ps
   * - lane 3, FF
     - +11.1 ps
     - -32.1 ps
     - +9.3 ps

At FF the two directions together have -20.9 ps (lane 0), so no balance of the
pins could meet both. The cause is the length of the two trees after they part
at the ``scan_clk`` buffer, about 350 ps each, on which sign-off's 5% derates
take about 35 ps from each direction, and the reconvergence credit is 9 ps.
The clock tree script now feeds each lane's ``ring_clk`` pin from the lane's own
``clk`` driver in shift, through a mux selected by the lane's ``test_mode``
(function unchanged: the pin carries ``scan_clk`` in shift and the ring tree in
func), and gives the ``clk`` pin a buffer that matches the mux. At the tree
stage of the trial the pins of each lane came within 1 ps:

.. code-block:: text

   lane u_lane0 in shift: ring_clk pin 35.1 ps from clk pin, now 0.7 ps
   lane u_lane1 in shift: ring_clk pin 14.1 ps from clk pin, now 0.0 ps
   lane u_lane2 in shift: ring_clk pin 13.2 ps from clk pin, now -0.9 ps
   lane u_lane3 in shift: ring_clk pin 21.2 ps from clk pin, now -0.9 ps

The resets carry no path in shift any more: the test program holds them high,
and the shift constraints say so by case analysis.

Results
-------

``make signoff`` from the clean clone at ``e5aa79e`` ran 98 minutes from the
cluster's tree stage on (the lane's stages had run once before, in 6 minutes).
The lane came out identical to r1 and r4. The cluster reached GDS with 0 router
markers. The target failed at its end, as below.

.. list-table::
   :header-rows: 1

   * - Check
     - r4
     - r5
   * - Lane sign-off
     - SIGNOFF PASS, setup +33.8 ps, hold +12.0 ps
     - SIGNOFF PASS, 27 checks, setup +33.8 ps, hold +12.0 ps
   * - Cluster sign-off
     - SIGNOFF PASS (supplies fed at every M9 strap)
     - SIGNOFF FAIL: slack and ir, 26 checks pass
   * - Cluster setup, hold (sign-off)
     - +15.7 ps, +15.1 ps
     - -27.8 ps (12 endpoints, 70.4 ps in all), +14.1 ps
   * - Drop fed from the bumps: VDD, VSS, VDDA
     - 8.22%, 8.59%, 13.22% (sign-off ir alone)
     - 1.43%, 2.41%, 0.34%
   * - Flat timing, func (SS setup; hold SS, TT, FF)
     - -0.3 ps; +12.2 ps at SS
     - -90.9 ps; +31.5, +17.9, +12.2 ps
   * - Flat timing, shift (SS setup; hold SS, TT, FF)
     - -130.8 ps; -32.3 ps at SS, -32.1 ps at FF
     - +171.4 ps; +11.6, +10.1, +5.7 ps
   * - Sample captures in flat func (worst setup, hold at SS)
     - +35.7, +64.7 ps
     - +112.8, +78.5 ps
   * - clk insertion at SS, skew
     - 381.7 to 438.7 ps, 57.0 ps
     - 351.3 to 424.7 ps, 73.4 ps
   * - ring_clk insertion at SS, skew
     - 428.2 to 452.3 ps, 24.1 ps
     - 387.9 to 467.5 ps, 79.6 ps
   * - Lanes' pins in shift (ring_clk less clk)
     - -11.2 to -25.2 ps at SS, up to +11.1 ps at FF
     - -9.3 to +0.3 ps at SS, -1.3 to +5.9 ps at FF
   * - Top's cells, SLVT share
     - 29,154, 16.1%
     - 31,463, 15.0%
   * - Scan shift (24 chains), four-state reset check
     - pass
     - pass

Sign-off's two failures::

   fail setup/func/SS: -0.027782 ns (at least 0), sample_valid[2]$_DFF_N_/QN to
        u_xsearch.u_core.dwell_count[0]$_DFFE_PP_/D; 12 of 7841 endpoints miss, by 0.07036 ns in all
   fail drop/VSS: 2.4073 % (at most 2), 16.9 mV at clkbuf_leaf_12_clk_strip_1_0_1_out (207.144, 239.76)

What the run settles. The shift-mode hold between each lane's two trees, r4's
largest miss, passes at every corner with the per-lane shift mux, and the
resets carry no path in shift. VDD and VDDA fed from their bumps pass.

What it leaves:

- Setup -27.8 ps at SS on the top's falling-edge sample registers'
  half-cycle paths into the crosstalk search. The tree stage moved the four
  registers one level up (384.4 ps at that stage), but after routing their
  clock reads about 442 ps, so the move did not hold; r4 made it after
  routing. The ECO's repair on extracted wires did not recover it (-28.9 ps).
- VSS 2.41% at the north edge between two VSS bumps 60 um apart in the top
  row, at a clock leaf buffer.
- Flat func setup -90.9 ps on ``ring_rst_n`` into lane 3: the func
  constraints count the resets' input delay from the ring clock's mean
  arrival, as r4's shift constraints did, and the 888 ps bound then takes it
  in. The fix is the one already made in shift, a reset input delay without
  the mean arrival, and it needs a new cluster build because the func
  constraints feed synthesis.
- clk reaches the four falling-edge sample registers at 351.3 ps, 3.7 ps
  before the window, which is the same move seen from the other side.
- The 5 ps rule on the lanes' pins in shift misses by up to 4.3 ps (lane 3 at
  SS, lanes 0 and 2 at FF) while flat hold in shift passes, so the rule is
  tighter than the paths need once the divergent part is only the mux and its
  buffer.

Not run on r5 by ``make signoff``: the equivalence tool on the final netlists,
the flat timing tables, the cell count and the hand-off views were added to the
Makefile after the clone's commit. They were run afterwards on the same build,
with the clone pulled to the commit that added them:

- ``equiv-lane-final`` and ``equiv-cluster-final``: EQUIVALENT (exit 0) for
  both levels, with ``scan_en`` at 0; 9 gate copies folded in the lane.
- ``flat-timing-tables``: every sample capture meets setup and hold at SS, TT
  and FF (worst setup +112.8 ps at the top's ``smp_valid``, worst hold +78.5 ps
  at lane 0's ``smp_data``, both at SS); the target fails with the flat func
  miss above. Tables in ``doc/generated/``.
- ``cell-breakdown``: the top grows from 13,172 to 31,463 cells: 9,404 hold
  cells (7,515 of them delay cells; 7,246 reach scan inputs), 7,110 repair
  buffers, 832 ties, 372 test control buffers, 342 clock tree cells and 237
  port buffers.
- ``handoff``: 26 views, 191.4 MB, every check passing.

