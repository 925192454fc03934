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

Not run yet
-----------

Flat timing, the insertion check and sign-off on the r5 layout, and the cell
count by kind, wait for the build. Until then r4 is the last layout judged.
