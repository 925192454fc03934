p4: cluster placement with an estimated insertion
=================================================

The cluster was placed with the four-tap lane's planning views (SS, TT and FF,
each written in a session of its own), 9.024 um channels and a regenerated
macro LEF whose pin groups follow the 73.392 um lane pitch. The die is
290.712 x 243.984 um.

.. image:: p4-cluster-placed.png
   :width: 400

Record p2 showed that ideal clocks leave the sample paths 149 ps short, because
the capture registers get none of their planned insertion. The placement stage
now sets the window's middle, 405 ps, on every load of the clock mux's output
and 0 on the macro's ``refclk``, and only there; the sign-off SDC has no such
latency. Placement and repair then see the real budget.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Top's cells
   * - p2, three taps, no estimate
     - -284.5
     - -14,462
     - +20.2
     -
   * - this placement timed without the estimate
     - -289.0
     - -26,923
     -
     -
   * - with the estimate
     - +38.7
     - 0
     - +35.3
     - 20,767
   * - with the estimate, placer buffering left virtual
     - +55.3
     - 0
     - +35.2
     - 19,216

With the estimate the sample paths have +136.7 ps of setup slack (worst at
``sample_valid[3]``) and the lanes' ``rx_data`` +147.4 ps of hold. The top's
own logic grows from 13,178 cells at synthesis to 19,216 at placement, 5,228 of
them buffers on the long nets between the strip and the lanes. The strip's rows
are 43.8% used. The early sign-off gave SIGNOFF PARTIAL with every judged check
passing; it needed a 10% derate on the receive macro, whose three views hold the
same numbers.

The top's ``smp_valid`` capture registers came out of synthesis as rising-edge
flops behind a clock inverter, because synthesis folded the falling edge into
the inferred clock mux. Keeping the clock muxes as they are in synthesis made
them falling-edge flops that head their chain.

Not checked: the cluster's placed netlist against the RTL. Every figure here
rests on planning views of an unrouted lane and on the memory's typical-only
view, so it is an estimate.
