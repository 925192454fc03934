r32: release 1.4 from a clean checkout
======================================

Run r32 is ``make signoff`` of commit ``b9e0d93`` from a clean clone into an
empty build folder, 8 threads, 42 min 18 s with rc 0. It carries the two fixes
that run r31 called for: the channel blockages reach the top of the row in
which the lanes end, and the ring's strip taps stay within 40 ps of its lane
branches. The lane equals run r31's. A first start of this run, before the
second fix, was stopped in the cluster's placement. The layout picture is
``r32-cluster-routed.png``.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Cluster
   * - Sign-off
     - SIGNOFF PASS, 28 checks (lock and record not applicable in a clone
       with ``--record``)
     - SIGNOFF OPEN: 28 checks pass, ``sdc`` fails ``period/capture`` alone,
       which ``signoff/pending`` holds
   * - Setup at SS, hold at FF (sign-off)
     - +40.2, +8.4 ps in func; +333.8, +8.4 ps in shift
     - +38.8, +9.8 ps in func; +196.3, +9.8 ps in shift and in capture
   * - Frozen against release 1.1's floorplan
     - pins, pin order, outline, ports unchanged
     - the same
   * - Power
     - 42.37 mW
     - 325.26 mW
   * - Drop from the bumps
     - VDD 0.32%, VSS 0.38%
     - VDD 1.42%, VSS 1.61%, VDDA 0.34%; per-bar VDDA 1.74%, VSS 1.67%
   * - Coverage, mutants
     - 99.8% lines, 98.4% branches; 29 of 30, 19 of 20 in control
     - 99.7%, 97.7%; 30 of 30, 20 of 20

The sign-off item that fails:

.. code-block:: text

   FAIL  sdc          ...
           fail period/capture: scan_clk: 5 ns (at most 0.888, [[timing.clock]] period_ns)
   SIGNOFF OPEN xtc_cluster (not signed off): 28 passed; open: sdc; not applicable: lock, antenna, rebuilt, faults, record

The worst setup paths at SS in sign-off are a memory read into
``u_history.aligned[179]`` (cluster, +38.8 ps) and ``u_align.window[47]`` to
``u_cancel.partial_first[23][13]`` (lane, +40.2 ps); the worst capture path
is ``scan_in[11]`` into lane 2's chain (+196.3 ps).

Every own check passed. Flat timing, both netlists and their parasitics:

.. code-block:: text

   scene       setup_wns    setup_tns   hold_wns     hold_tns  capture_setup   capture_hold
   func_ss          14.9          0.0       28.4          0.0           64.7           54.9
   func_ff          77.8          0.0       10.5          0.0           77.8          217.6
   capture_ss      173.3          0.0       28.4          0.0           none           none
   capture_ff      281.7          0.0       10.5          0.0           none           none

   scan enable register scan_en_held$_DFF_N_
   scene        port_setup    port_hold   enable_setup    enable_hold  falling_setup   falling_hold
   capture_ss        189.5       2527.0          896.4          331.0         3468.5          331.0
   capture_ff        320.9       2497.6         1650.6          163.4         4220.4          163.4

Shift timing equals capture's. Clock insertion at SS: ``clk`` 377.4 to 441.9
ps (64.5 ps of skew), ``ring_clk`` 417.6 to 470.3 ps (52.7 ps, against r31's
103.5 ps). Edge timing: 304 of 304 groups within 1.9 ps. The cluster
floorplan check finds only the clock mux and its select below the strip.
SLVT: lane 11.0%, top 21.1%, cluster 12.7%. Spares: lane 408 (1.26%), every
point within 23.1 um of a group and 23.8 um of each type; top 425 (1.60%),
20.2 and 21.9 um. Scan shift and capture through every chain of both routed
levels: 5,079 and 23,255 flops, all controllable and observable. The
four-state check, the ring rule's and the AMP write's benches on the RTL and
the routed netlists, the lane's abstract and both routed-netlist proofs pass.

``make flat-timing-tables FLAT_RUN=r32``: the top brings ``scan_en`` to the
lanes' pins at most 980.9 ps after the falling edge (lane 3, SS), against the
lane's own budget of 1.0 ns, and at least 310.3 ps after it at FF; the tables
in the integration notes come from this run. ``make handoff``: 36 files,
233.1 MB, the cluster's abstract equal to release 1.1's pin for pin.
``make probe-checks``: 15 probes failed as expected, 0 did not.
``make cell-breakdown`` in the same folder: the top has 21,822 standard cells
beside 425 spares (r28: 21,586), 817 of them hold cells, and the lane 26,597
beside 408, 475 of them hold cells, 11 on SI pins. ``make cause-tables``: 4
hold cells on the top's 2,964 shift hops, none feeding functional loads.

Run r33 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of
commit ``3f32c86`` in a copy of r32's build folder, where every layout
stage found its inputs unchanged. The release bars leave nothing open, so the
lane gives SIGNOFF PASS (30 checks, lock and record included) and the cluster
SIGNOFF FAIL on ``sdc`` ``period/capture`` alone, its 30 other checks passing,
``lock`` and ``record`` among them. Every own check passes again; the two
routed-netlist proofs were up to date from r32 and did not run again.

Run r34 (``r34-release-signoff.rst``) judged the same layouts again with the
locked limits that give ``scan_clk`` 5.0 ns in capture, and both levels gave
SIGNOFF PASS.
