Run r8: the ECO's wider bound, whole sign-off of both levels
============================================================

``make signoff`` at commit ``b256a88`` in run r7's build folder. The inputs of
every stage up to the route were unchanged, so those stages were reused, and
the run rebuilt the cluster from its timing ECO on, then ran the whole
sign-off of both levels and the project's checks.

The lane gives SIGNOFF PASS (27 checks), its layout the same as r5's. The
cluster gives SIGNOFF FAIL on three checks::

   fail setup/func/SS: -0.038741 ns (at least 0), sample_valid[3]$_DFF_N_/QN to
        u_xsearch.u_core.dwell_count[0]$_DFFE_PP_/D; 20 of 7842 endpoints miss, by 0.3128 ns in all
   fail slew/func/SS: 3 pins over; worst u_ring.u_bank_gate.u_icg_copy1/SE 0.3495 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.052882 ns (at most 0.0444), u_pcs.pcs_data[104]$_DFF_P_/CLK
        at 0.5209, mean 0.468; 2 of 202 port registers over

The drop fed from the bumps passes with the M5 straps at an offset of 2.3 um:
VDD 1.96%, VSS 1.77%, VDDA 0.34% (r5: 1.43%, 2.41%, 0.34%).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - r7 route stage
     - r8 after the ECO
   * - Worst setup, flow's timer
     - -79.4 ps
     - -35.1 ps
   * - Setup TNS, flow's timer
     - -1422.3 ps
     - -274.9 ps
   * - Clock delay cells
     - none
     - 58 at 22 capture branches

Causes and fixes:

- Setup. The ECO took every capture leaf to the 440 ps ceiling and the paths
  still missed by 35 ps. The skew limit leaves about 90 ps between the sample
  registers and their captures, and the data path itself had grown: the
  placer left the sample registers at (102, 211) um, off the middle of their
  endpoints. The placement stage now holds them at the middle of the box round
  their endpoints (run r9).
- Slew at the clock gates' scan enables. The tree builder copies the gates
  after the placement stage has split the scan enable nets, and the copies
  hang far out on their original's net. ``scan_en`` is constant in both
  modes, so repair never sees it. The ECO now puts a buffer beside each gate
  enable that is more than 30 um from its driver.
- Port skew. One delayed leaf also clocked PCS output registers, which
  sign-off holds within 44.4 ps of the mean. Leaves that clock a port register
  now keep their insertion in the ECO.

The lane's layout and sign-off are those of r5 and r6 (same ``final.def``).
