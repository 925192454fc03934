Run p5: the own checks on bad inputs
====================================

``make probe-checks`` at commit ``66229e2``, in a build folder holding copies
of run r10's routed cluster and lane (final netlists, parasitics and DEFs, the
placed and floorplan DEFs, the lane's views and synthesis stages, the flat
timing dumps and the lane's cell dumps). Each probe copies one input, spoils
it and runs the check's own command on the copy. The whole run took 10 min 51 s,
most of it in the two insertion sessions (about 4 min each) and the equivalence
check (84 s), all at three threads or fewer.

Before p5 the clock insertion check had failed only under its old rule, which
bounded every ``clk`` and ``ring_clk`` pin by 452 ps (run r4). The 595 ps,
skew and sample capture rules, the capture rule of flat timing, the table
script, the SLVT share, both floorplan checks, the view check, the cell count
and the routed-netlist equivalence had never been seen to fail.

.. list-table::
   :header-rows: 1

   * - Probe
     - Bad input
     - Result
   * - ``clock-insertion-sample``
     - two HB4xp67 before ``sample_valid[3]``'s clock pin
     - ``clk insertion 583.1 ps at the sample capture register ..., over the
       452 ps that its hold allows``, skew 196.8 ps (243 s)
   * - ``clock-insertion-limit``
     - four HB4xp67 before ``u_xsearch.aggressor[0]``'s clock pin
     - ``clk insertion 709.3 ps at ..., over 595 ps``, skew 323.1 ps (255 s)
   * - ``flat-timing-capture``
     - ``u_lane3/rx_valid`` tied low in the top's netlist
     - ``FLAT FAIL: no smp_valid capture in u_lane3`` at SS, TT and FF (49 s)
   * - ``flat-tables-capture``
     - func dump without lane 2's ``smp_valid`` rows at TT
     - ``FLAT TABLES FAIL: no capture in [('func_tt', 'u_lane2', 'smp_valid')]``
   * - ``flat-tables-budget``
     - lane func SDC with an ``expr`` budget on line 40
     - ``FLAT TABLES FAIL: ... unparsed budget``
   * - ``slvt-share-final``
     - every other RVT cell of the lane's final DEF renamed to SLVT
     - lane 45.7% and cluster 39.8% FAIL, the top's 16.6% PASS
   * - ``check-floorplan``
     - ``ring_clk`` on the lane's east edge
     - ``FAIL  pin sides: 397 pins, ring_clk on east M4``
   * - ``check-cluster-floorplan``
     - receive macro placed FS
     - ``FAIL  receive macro``, every other item passing
   * - ``check-views``
     - ``smp_data[5]`` 10 nm east in the macro's LEF
     - ``FAIL: LEF pin smp_data[5] is off the M5 tracks``
   * - ``cell-breakdown``
     - a hold buffer of the final lane named ``eco_patch_1``
     - ``1 instances match no rule``
   * - ``equiv-lane-final``
     - AND2 ``_27612_`` before ``u_lms.coefficient[2]`` made an OR2
     - not equivalent, exit 1, first difference at ``ring_out_data[2]`` (84 s)

The last line of the run::

   probes: 11 failed as expected, 0 did not

The same inputs unspoiled pass: the Python checks were run on them before the
probes, r10's own insertion and flat timing sessions passed, and run r9 proved
the same lane netlist equal to its RTL. A copy of the driver with one probe
pointed at the unspoiled DEF and another expecting a message that its check
does not print ended with ``2 did not`` and exit 1.

The insertion probes have no extracted wires on the new delay nets, and the
parasitics of the net that lost the clock pin were read with a warning, so
583.1 ps and 709.3 ps are not layout figures. Only the size of the step
matters here.

Not probed: ``equiv-cluster-final``, which runs the same script as the lane's
target; the flat timing slack rules, which failed on r4's and r5's layouts;
scan shift and the four-state check, seen to fail before; and, among the
hand-off checks, the SPEF of a wrong design, a missing file sourced by the
constraints and a flat timing report older than a layout. Those are recipe
lines of ``handoff.mk`` on the build's fixed paths, so a probe would first
need a way to point them at a copy.
