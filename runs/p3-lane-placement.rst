p3: lane placement with four taps
=================================

The lane was synthesized and placed with ``REFLECTION_TAPS`` = 4 (the RTL of
commit ce73e95 less the ring changes, and the flow of commit 58692f7). Five
memories stand flush with the core edges, three west and two east.

.. image:: p3-lane-placed.png
   :width: 200

The first run missed by 24.5 ps (TNS -39.9 ps). The worst path was
``u_cancel.partial_second[5][1]`` to ``sum[5][13]``, a ripple carry through 12
full adders that synthesis left for placement to size. A setup repair in the
placement stage (``repair_timing -setup``) took it to a pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With repair
   * - WNS at SS
     - -24.5 ps
     - +32.7 ps
   * - TNS at SS
     - -39.9 ps
     - 0
   * - Hold, ideal clocks
     - 
     - +19.7 ps
   * - Cells placed (no taps)
     - 
     - 26,105
   * - Utilization at floorplan, after placement
     - 52.3%
     - 54.3%
   * - SLVT share after placement
     - 
     - 15.4%

The worst paths left are ``u_ring.tap_delay[4]`` to ``u_history.shift[0][4]``
(+32.7 ps), ``u_cancel.err_sign[10]`` to ``u_lms.count[2][4]`` (+36.2 ps) and
``u_align.window[86]`` to ``u_cancel.partial_first[19][11]`` (+43.0 ps). The
placed netlist was proved equal to the RTL, the floorplan check passed, and the
early sign-off gave SIGNOFF PARTIAL with every judged check passing.
