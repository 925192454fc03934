Integration of the lane partition
=================================

The lane partition ``xtc_lane`` is hardened once and placed four times in the
cluster, south edge on the macro's halo line. This page gives what the top
needs from it: the outline, the pins, the supply, the routing that it leaves to
the top, and the timing budgets at its ports.

Outline
-------

The outline is sized from 52% utilization of the synthesized cells and the
five memories, with every flop counted at the size of its scan twin, at an
aspect ratio of 2.5 (taller north to south). The core is inset 1.08 um from
the die on every side. The die width is rounded up to a multiple of 0.432 um
(8 placement sites, 9 M5 tracks) and the height to a multiple of 2.16 um
(8 rows, 45 M4 tracks). With four reflection taps the floorplan gives
64.368 x 157.680 um at 52.3%, which the outline keeps until it is fixed at RTL
freeze. Placement, with a setup repair, ends at 54.3%.

A lane must be placed in the cluster with its origin on a multiple of 0.432 um
in x and 2.16 um in y, so that its pins and rows stay on the top's tracks and
rows.

The five memories stand flush with the core's west and east edges, three on
the west and two on the east, stacked about the middle of the height. The west
ones are mirrored (``MY``) so that the pins on both sides face the datapath in
the middle. Each memory has a 2 um halo in which no rows are made.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - south
     - M5
     - ``rx_data``, ``rx_valid``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``
   * - north
     - M5
     - ``dec_data``, ``dec_valid``, ``err_sign``, ``err_valid``,
       ``agg_data``, ``agg_valid``, ``scan_out``
   * - west
     - M4
     - ``ring_in_data``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``
   * - east
     - M4
     - ``ring_out_data``, ``ring_out_valid``
   * - whole width
     - M6
     - ``VDD``, ``VSS``

The sample pins are fixed so that they line up with the receive macro's pins
below them. ``rx_data[k]`` sits at x0 + 0.096 k um from the lane's west edge,
every second M5 track, and ``rx_valid`` follows at x0 + 18.432 um. The group is
centered on the lane, so x0 is 22.956 um for the present outline and
``rx_valid`` sits at 41.388 um. ``clk`` is fixed 1 um west of ``rx_data[0]``
(21.948 um), where the top's clock tree reaches the lane. In the cluster the
lanes stand at a pitch of 73.392 um (9.024 um channels), which lines every
sample pin up with the macro's. The other pins are placed by the router's pin placer on their
edge, and the west and east pins keep clear of the memories' height.

Supply and reserved routing
---------------------------

``VDD`` and ``VSS`` are pins on M6 straps 0.288 um wide that run across the
whole width, two pairs in every 8.64 um. Within the first period the ``VDD``
straps are centered 1.560 um and 3.560 um above the die's south edge and the
``VSS`` straps 1.944 um and 3.944 um, and the pattern repeats every 8.64 um.
The top joins them from M7. Below M6 the grid has M5 straps every 2.7 um for
each net, 1.08 um over the memories, and M1 and M2 rails on every row.

The lane routes on M2 to M6 and leaves a third of its M6 tracks to the top's
buses and clock. A routing blockage 2.88 um high (45 of every 135 M6 tracks)
covers the whole width every 8.64 um, starting 4.32 um above the south edge,
so the band lies between the supply pairs. Over the present height that is 18
bands, 32.9% of the lane height.

Port budgets
------------

All budgets count from the mean clock arrival at the lane's registers (the
sign-off's ``at_mean_arrival``). In the cluster every register and memory sees
``clk`` 355 to 452 ps after ``u_rx/clk_out`` at SS, and the lane and the top
budgets below add up to one period across each boundary. Inputs are driven by
a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
     - Reason
   * - ``rx_data``, ``rx_valid`` (in)
     - ``clk``
     - 10
     - -395
     - the macro launches 355 ps after ``clk_out`` and holds 60 ps, 10 ps of
       wire cross the halo, and the lane's registers see the edge 355 to
       455 ps after ``clk_out``. They capture on the falling edge.
   * - ``agg_data``, ``agg_valid`` (in)
     - ``clk``
     - 500
     - 0
     - the top's align register, the 8:1 crossbar select and the wire to the
       lane take 500 ps, and the lane keeps 361 ps to its register
   * - ``dec_data``, ``dec_valid``, ``err_sign``, ``err_valid`` (out)
     - ``clk``
     - 400
     - 0
     - straight from registers, and the top keeps 400 ps for the wire to the
       center of its strip and its input register
   * - ``ring_in_data``, ``ring_in_valid`` (in)
     - ``ring_clk``
     - 2000
     - 0
     - one ring register hop, half of the 4 ns period to the node before
   * - ``ring_out_data``, ``ring_out_valid`` (out)
     - ``ring_clk``
     - 2000
     - 0
     - half of the hop to the next node
   * - ``scan_in`` (in)
     - ``clk``
     - 100
     - 0
     - read only in shift, by the falling-edge sample registers that head the
       chains
   * - ``scan_out`` (out)
     - ``clk``
     - 444
     - 0
     - from the last register of a chain, a functional one
   * - ``rst_n``, ``ring_rst_n`` (in)
     - own clock
     - 0, bounded to 888
     - 0
     - asynchronous, synchronized into both domains
   * - ``test_mode``, ``scan_en`` (in)
     - none
     - held at 0
     -
     - functional operation

In shift, ``scan_clk`` (5 ns) is on both clock ports, ``test_mode`` and
``scan_en`` are held at 1, and every data port has a budget of 2000 ps in and
out, the same as the cluster's scan ports. The resets keep their bound of
888 ps.

The crossings between ``clk`` and ``ring_clk`` inside the lane are bounded by
one ``clk`` period (888 ps) with no hold check.

Scan
----

Every flop is a scan flop (``SDFHx*`` on the rising edge, ``SDFLx*`` on the
falling edge). The lane has four chains, from ``scan_in[i]`` to ``scan_out[i]``,
of equal length within one flop, stitched by location in four columns of equal
flop count. Each chain starts with its falling-edge sample registers near the
south edge and ends near the north edge, and none ends on a synchronizer's
first stage. ``SDFHx*`` and ``SDFLx*`` have only an inverted output, so a chain
inverts at every flop and at any inverter that placement put between two flops.
The order of each chain is written to ``build/xtc_lane/reports/scan_chains.txt``.

Supplies of the cluster
-----------------------

At the chip, the cluster takes its supplies on M9. Every M9 strap is a pin
along its whole length: VDD and VSS over the lanes and the strip, and VDDA and
VSS over the receive macro, where the straps come in pairs 10 um apart with a
pair on the macro's centre line (x = 145.44 um). The bump map that the
cluster was analysed with is ``bumps`` in ``flow/xtc_cluster.settings.tcl``:
four VDDA bumps over the macro at 30 um and 90 um either side of its centre
line, alternating with VSS, and VDD and VSS in a 60 um checkerboard above.
VDDA is kept apart from the digital grid and reaches only the macro.
