r30: trial build of the scan enable register and the AMP repair
================================================================

Run r30 built both levels from the RTL, through every layout stage, in a
clone of commit ``636ea99`` with the working changes that became commits
``813e0a8`` to ``59cf858`` (the route stage's grouping of ``test_mode`` alone
and some comments came after it), at 8 threads: the lane in 4 min, its views
and GDS in 2 min, the cluster in 8 min. It then ran the sign-off command on
both levels without recording, the project's own checks, and the review of
the plan (design review rows 48 to 55).

Three faults showed and were mended before the release build:

- The lane's view session stopped, because ``flow/lane_view_resets.py`` found
  ``scan_en``'s checks different in the view written without latency at the
  reset synchronizers' first stages (``2 groups other than the reset checks
  differ, first scan_en setup_rising``). ``scan_en`` also reaches those
  stages' scan enables. The merge now keeps ``scan_en``'s checks as written
  (``--keep scan_en``).
- Every chain of the routed cluster shifted X: the scan check found no plain
  flop taking ``scan_en`` through buffers alone (``FAIL 0 plain flops of
  xtc_cluster take scan_en through buffers alone``), because it took only
  cells of the library's logic role as buffers, and the route stage's
  resized buffers are of the buffer role. It now follows any one-input
  ``BUF`` cell.
- ``make flat-timing-tables`` refused the lane's ``scan_en`` budget
  (``unparsed budget 'set_input_delay -max 1000 -clock_fall ...'``). It now
  counts a budget from the falling edge half a period after the rising edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Cluster
   * - Sign-off
     - SIGNOFF PASS, 29 checks (lock not applicable in a clone)
     - SIGNOFF FAIL on ``record`` alone (a new layout against release 1.3's
       figures: setup 40.8 against 23.0 ps, 28,530 timed endpoints against
       15,345, since capture times the functional paths in test), ``sdc``
       open on ``period/capture``
   * - Setup at SS, hold at FF (sign-off)
     - +40.2, +8.4 ps
     - +40.8, +7.7 ps in func; +221.0, +7.7 ps in shift and in capture
   * - Equivalence (sign-off and own proofs)
     - pass
     - pass, ``test_mode`` held at 0 in the own proof
   * - Power
     - 42.37 mW
     - 325.17 mW

Flat timing, both netlists and their parasitics:

.. code-block:: text

   scene       setup_wns    setup_tns   hold_wns     hold_tns
   func_ss          13.1          0.0       28.4          0.0
   func_ff          68.0          0.0       10.3          0.0
   capture_ss      197.2          0.0       28.4          0.0
   capture_ff      296.9          0.0        8.2          0.0

   scan enable register scan_en_held$_DFF_N_
   scene        port_setup    port_hold   enable_setup    enable_hold  falling_setup   falling_hold
   capture_ss        240.8       2487.6         1042.9          421.1         3611.8          421.1
   capture_ff        329.4       2494.3         1708.3          195.2         4279.4          195.2

``scan_en`` reaches its register with +240.8 ps of setup at SS on its 2.0 ns
budget, and the register's output every scan enable with +1042.9 ps at SS
and +195.2 ps of hold at FF. Release 1.3's tree needed the change within
300 ps of a falling edge (+171.1 ps, run r28). The top brings the enable to
the lanes' pins at most 839.9 ps after the falling edge (lane 1, SS), against
the lane's 1.0 ns budget (``make flat-timing-tables``).

Shift and capture through all 20 chains of the placed and routed cluster
pass with ``--enable-register`` (23,255 flops, all controllable and
observable, 8,522 changed by the capture), and fail without it (the capture:
``FAIL chain 0: ... 649 not observable``). The lane's shift and capture, the
four-state check, the ring rule and the AMP bench on the routed netlists
pass. Sign-off's ir check still draws the receive macro's 80.0 mW on the one
instance ``u_rx`` (``ir/VDDA.tcl``).

CI (``.ci/run`` on a clean clone of ``59cf858`` with an empty HOME and a
cleared environment) passed in 8 min 17 s, 14 steps, 0 failed; the cluster's
early run is open on ``period/capture`` alone.
