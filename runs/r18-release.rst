Runs r15 to r19: release 1.1
============================

Release 1.1 rebuilds both levels with the back-end changes that runs c1 and
t2 to t5 found: ``clk`` generated at the receive macro's ``clk_out``, so that
sign-off credits the common clock tree, the layout stages repairing with that
credit, the scan chains ordered along the clock trees once the trees are built,
hold repair on scan inputs in front of the SI pin alone, no padding of ends
that already meet hold, tie cells shared after the last repair, and a timing
ECO that repairs the scan inputs against the budget that flat timing applies.
No RTL, testbench, port, pin, outline or supply changed.

Each release candidate was a ``make signoff`` from a clean checkout into an
empty build folder, with 8 threads, followed by ``make handoff cell-breakdown``.

r15: first candidate (commit 74beffd)
-------------------------------------

The lane gave SIGNOFF PASS (27 checks). The cluster failed one check:

::

   FAIL  crossings    6 of 7 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.u_node.read_hold[11] (ring_clk) to scan_out[16] (rx_refclk).

Chain 16 of the top ended on a ``ring_clk`` flop, because the order put the
tree of the stitch's last flop last. Flat timing in func failed too, at -28.6
ps at SS, on four ``scan_in`` paths: chains 17 and 19 of the top started on
``ring_clk`` flops, so their ``scan_in`` paths were crossings held to 888 ps,
and the paths from ``scan_in[9]`` and ``scan_in[10]`` into the lanes'
falling-edge chain heads read -19.9 and -6.3 ps. Flat timing counts those
budgets from the mean ``clk`` arrival over the lanes' registers too, 28.5 ps
later than the top's own timing does (535.4 against 506.9 ps at SS), and times
the lanes' netlists, which read 20 ps tighter than the lanes' views; the flow
read +29.0 ps on ``scan_in[9]``. The top had 22,277 cells, 832 of them ties:
every repair after the tree stage had given each tied pin its own tie again.

Fixes: every chain now starts and ends on the ``clk`` tree (commits d6ce354
and 2538e23), the ties are shared in the ECO after the last repair and their
nets routed again (c77cfb6), and the ECO repairs the scan inputs against a 160
ps budget (3338db5). On r15's routed layout that ECO took flat timing of the
lanes' scan inputs from -19.9 ps to met and shared 780 ties with 0 router
markers. Runs r16 and r17 were started on the intermediate commits and stopped
within the first stages when the next fault was found; they decided nothing.

r18: the release run (commit 3338db5)
-------------------------------------

``make signoff`` from a clean checkout of commit 3338db5 into an empty build
folder took 88 min on 8 threads and ended with every step passing: SIGNOFF
PASS for the lane (27 checks) and the cluster (28 checks), and every own check
on the layouts (floorplan checks, scan shift through all 20 chains of the
routed netlists, the four-state check on the RTL and the routed netlists, flat
timing in func, shift and capture, clock insertion, SLVT share, the per-bar
drop at the macro and the equivalence of both routed netlists with their RTL).
``make handoff cell-breakdown`` then wrote 29 files, 182.3 MB. The lane's
layout is the one r15 built, since every lane chain has its falling-edge flops
at its head; r15 signed it off on its own too.

====================================================  ==================  ==================
figure                                                r12 (release 1.0)   r18 (release 1.1)
====================================================  ==================  ==================
top's routed standard cells (taps and fill aside)     27,743              21,934
top's hold cells                                      7,517               752
top's shift-path hold cells                           5,354               23
of them also feeding logic                            2,455               0
top's repair buffers                                  5,256               7,003
top's tie cells                                       832                 52
lane's routed standard cells                          27,597              26,465
lane's hold cells (on SI pins)                        1,278 (601)         334 (8)
cluster setup at SS in sign-off                       +0.8 ps             +31.0 ps
cluster hold at FF in sign-off                        +13.3 ps            +7.5 ps
lane setup / hold in sign-off                         +33.8 / +12.0 ps    +37.9 / +6.0 ps
flat func setup (SS) / hold (FF)                      +4.0 / +12.2 ps     +10.3 / +10.4 ps
flat shift and capture setup / hold                   +177.1 / +6.2 ps    +202.2 / +9.8 ps
sample capture setup / hold, flat                     +14.4 / +71.3 ps    +33.3 / +61.6 ps
scan_en setup (SS) / hold (FF), flat capture          +242.1 / +50.2 ps   +826.1 / +57.8 ps
clk insertion at SS, all pins (skew)                  385.9 to 447.8      372.3 to 432.3
                                                      (61.9 ps)           (60.0 ps)
ring_clk insertion at SS (skew)                       380.3 to 468.1      395.6 to 463.6
                                                      (87.8 ps)           (68.0 ps)
drop from the bumps, VDD / VSS / VDDA                 1.64 / 1.63 /       1.90 / 1.91 /
                                                      0.34%               0.34%
per-bar drop at the macro, VDDA / VSS                 1.74 / 1.67%        1.74 / 1.67%
SLVT share, lane / top / cluster                      10.2 / 16.7 /       10.2 / 16.9 /
                                                      11.5%               11.3%
power_mw, cluster / lane                              324.63 / 42.23      324.29 / 42.17
top's own share (cluster less its macros)             7.48 mW             7.40 mW
====================================================  ==================  ==================

Cell counts are from ``make cell-breakdown``, sign-off figures from each
run's ``report.json``, flat figures from ``make flat-timing``. The top's own
power share is the cluster's ``power_mw`` less its ``macro_power_mw``, which
holds the lanes, the memories and the receive macro.

The five worst setup paths at SS in sign-off moved off the half-cycle sample
paths:

==============  ==================================================================
slack (ps)      path
==============  ==================================================================
r12: +0.8       ``sample_valid[2]`` to ``u_xsearch.u_core.dwell_count[0]``
r12: +2.2       ``sample_valid[3]`` to ``u_history.g_copy[3].u_ram.u_ram``
r12: +6.6       ``sample_valid[2]`` to ``u_history.g_copy[4].read_active``
r12: +8.3       ``sample_valid[2]`` to ``u_xsearch.u_core.group_quotient[0]``
r12: +8.4       ``sample_valid[3]`` to ``u_history.g_copy[2].u_ram.u_ram``
r18: +31.0      ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[216]``
r18: +32.4      ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[220]``
r18: +32.9      ``u_lane3`` to ``u_xsearch.error_sign[17]``
r18: +35.5      ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[214]``
r18: +35.9      ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[231]``
==============  ==================================================================

The top's cell count misses the 21,000 aimed at by 934 cells and stays in
``signoff/pending``. The hold cells fell by 6,765, but the repair buffers grew
by 1,747: setup repair at the clock tree stage added 1,593 ``rebuffer`` cells
(r12: 443). From -123.4 ps on the crossbar's paths into the lanes (r12:
-234.7 ps) it took the buffering step and closed them there, where r12's repair
turned that step down and left -25.4 ps for the later stages. The rounds on extracted wires added 560 ``rebuffer``, 287
``load_slew`` and 90 ``max_length`` cells (r12: 38). Hold at FF came closer to
its bound (+7.5 ps in the cluster, +6.0 ps in the lane), since no end is padded
past the 10 ps margin any more. The drop from the bumps rose from 1.64 to
1.90% on VDD and from 1.63 to 1.91% on VSS at an equal power; its cause was
not found in this release.

r19: release bars
-----------------

Commit 86f1341 records r18's figures in ``runs/signoff.csv`` and adds the
``top_cells`` row to ``signoff/pending``, and changes no layout input. Run r19
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of that commit in
r18's build folder, where every layout stage found its inputs unchanged:

::

   SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check on the layouts passed again in the same run (``r19 rc=0``,
42 min): floorplan checks, scan shift through all 20 chains, the four-state
check, flat timing in func, shift and capture, clock insertion, SLVT share,
the per-bar drop and the equivalence of both routed netlists.

What was not run
----------------

The top's cell count was not brought under 21,000 in this release, and the rise
of the drop from the bumps was not traced to its cause. The probes of ``make
probe-checks`` ran on r12's layouts (run p6), not on r18's. Coverage and mutant
figures are those of run r13, since the benches and the RTL did not change;
the release bars ran the benches and mutants again and passed.
