Run c1: where the top's hold, repair and tie cells of release 1.0 come from
===========================================================================

The cause tables were made on run r12's routed cluster, the layout of release
1.0, without rerunning any layout stage::

   make cause-tables CAUSE_LAYOUT=<r12>/xtc_cluster CAUSE_CELLS=<r12>/cells/xtc_cluster \
     CAUSE_LANE_VIEWS=<r12>/xtc_lane/views CAUSE_RUN=r12

``scripts/cause_tables.tcl`` reads ``final.odb`` with ``final.spef`` in the
router, traces every SI pin back to its launch and times each hop, and
``scripts/cause_tables.py`` classes the cells and writes the tables. Every
figure below is from run r12 and these two scripts. The stage in which a repair
buffer appeared comes from r12's stage dumps of ``make cell-breakdown``.

Hold cells on the shift paths
-----------------------------

Of r12's 7,517 hold cells, 5,354 sit between a launching register and an SI
pin, on 2,898 of the top's 2,939 shift hops. The shift clock reaches every
register through the same trees that carry ``clk`` and ``ring_clk`` in
function, so most hops share nearly all of their clock path. The derates of
the shift constraints still open about 57 ps between the capture's late and
the launch's early arrival at shift_ff, and the layout stages time without
reconvergence credit (``flow/xtc_cluster.scenes.tcl``), so each of these hops
reads as a hold violation and takes one or two delay cells. With credit,
nearly all of that spread comes back.

Sign-off, however, gave the credit in shift and on ``ring_clk`` only. Its hold
reports of r12 show 0 ps of credit on every path of ``clk`` in func, also
between two registers on one leaf, while shift paths inside one tree get 45 to
54 ps at FF and ``ring_clk`` paths 20 to 35 ps. ``clk`` was created at
``rx_refclk`` and traced through the receive macro's ``refclk`` to ``clk_out``
arc, and the timer finds no common path through that arc. The SI pins are timed
in func as well, since holding ``scan_en`` low does not remove their checks, so
the padding on the ``clk`` tree's hops was needed by sign-off in func, at about
48 ps a hop. The hop ``u_history.aligned[279]`` to ``aligned[270]`` on one
``clk`` leaf reads -16.3 ps at func FF in sign-off's own timer without its HB3
cell, and +29.5 ps in the router with credit.

The cure is in the constraints, not in the flow. With ``clk`` generated at
``u_rx/clk_out`` from ``rx_refclk`` (commit 9be03e5), sign-off credits the
common tree. Its timing checks on r12's layout (``signoff run ... --only
slack,clocks,sdc,constrained,crossings,exceptions``, run c1 too) then pass with
setup +23.2 ps at SS, where r12 read +0.8 ps, and hold +16.9 ps, and ``clk``
paths get 20 to 57 ps of credit. Only then may the layout stages take the
credit too.

=================================  =====  ======  =====  ======  ======  ===========  ==========
class (shift_ff)                   hops   w/hold  cells  skew    credit  min slack    min slack
                                                                         credit off   credit on
=================================  =====  ======  =====  ======  ======  ===========  ==========
same leaf                          1,567  1,565   2,776  57.4    56.9    10.1         62.1
neighbouring leaves of one tree    432    431     737    57.6    55.0    10.3         59.1
far branches of one tree           604    589     1,038  57.3    50.2    10.2         49.0
crossing clk and ring_clk trees    330    311     797    64.7    4.6     13.6         18.2
crossing edges                     2      0       0      ..      ..      ..           ..
from a port or lane                4      2       6      ..      ..      ..           ..
=================================  =====  ======  =====  ======  ======  ===========  ==========

Skew is the capture's late clock arrival less the launch's early one, and
credit the slack with credit less the slack without, both medians in ps over
the hops with hold cells. Slacks are with the hold cells in place. The same-leaf
hop on a ``ring_clk`` leaf (``u_ring.u_node.scratch[3]`` to ``scratch[1]``)
reads 53.5 ps of skew and 53.1 ps of credit, and on ``clk`` leaves the mean is
57.5 ps. So 4,551 of the 5,354 cells (the first three classes) pad a spread
that sign-off gives back, and only the 797 cells on hops between the two trees
answer a real skew, where the mean arrival differs by 10.3 ps and the credit is
4.6 ps. Only 42 hops carry an ECO clock delay cell in either clock path.

2,455 of these hold cells also feed functional logic, because the router put
them on the launching register's own net ahead of the branch to its logic.
They sit mostly behind ``u_ring.u_node.status_hold`` (453),
``u_history.decision_word`` (286) and the copies' ``previous_word`` registers.

Functional setup through these cells
------------------------------------

The worst functional setup paths at func_ss through a shift-path hold cell,
with credit and without (sign-off read them without, as above):

=========  ==========  ==================================================================
credit on  credit off  path
=========  ==========  ==================================================================
82.2       31.0        ``u_history.decision_word[151]`` to ``u_xsearch.g_memory[2]`` ``wdata_in[23]``
85.7       34.5        ``u_history.decision_word[182]`` to ``u_xsearch.g_memory[2]`` ``wdata_in[54]``
86.0       34.8        ``u_history.decision_word[161]`` to ``u_xsearch.g_memory[2]`` ``wdata_in[33]``
87.1       36.0        ``u_history.decision_word[178]`` to ``u_xsearch.g_memory[2]`` ``wdata_in[50]``
92.6       ..          ``u_ring.copy_words[28]`` to ``u_history.g_copy[4]`` ``raddr_in[4]``
=========  ==========  ==================================================================

Every one of them still meets by more than 30 ps, so the shift padding costs
the functional paths margin but fails none in r12.

Repair buffers
--------------

The top holds 5,256 repair buffers besides the 151 on the scan_en and
test_mode trees. Most came at placement (1,713 ``load_slew``, 16 ``max_cap``,
127 ``max_length`` from the design repair and 2,765 ``rebuffer`` from the setup
repair), and the clock-tree stage's setup repair added 440 ``rebuffer``. The
routed and ECO stages added 119 ``wire`` buffers, from the design repair on
extracted wires. No buffer carries a fan-out prefix, so no fan-out limit was
repaired.

====================================  =====  =====  ===========  ===========  ===========  =====  =====
class of net                          nets   slew   capacitance  wire length  routed wire  setup  all
====================================  =====  =====  ===========  ===========  ===========  =====  =====
memory address and data fans          240    320    0            8            7            314    649
clock-gate enables                    2      5      0            0            0            0      5
crossbar                              781    931    0            16           69           912    1,928
long nets to the lanes' north pins    92     53     0            37           13           148    251
enables and selects, 32+ loads        113    233    0            0            3            320    556
port nets                             36     25     0            6            1            44     76
other                                 1,316  184    16           85           26           1,480  1,791
====================================  =====  =====  ===========  ===========  ===========  =====  =====

The crossbar is the largest single cause: 1,928 buffers on the nets of the
aligned copies, the crossbar selects and the muxes into the lanes' ``agg_data``
and ``agg_valid`` pins. The memory fans are mostly ``wdata_in`` (192 of 240
nets). Tie nets carry no repair buffer. Half of the "other" nets start at the
crosstalk search's, the ring's and the history's registers, 118 at memory read
data.

Tie cells
---------

All 832 tie cells hold memory pins, one pin each: 576 TIEHI on ``wmask_in``,
and 128 TIELO each on ``wmask_in`` and ``wdata_in``. If one tie held every pin
of the same kind within 10 um of it, 11 TIEHI and 16 TIELO cells would do,
against 576 and 256 now.

What was not checked
--------------------

The shift slacks are with the hold cells in place. The slack that a hop would
read without its hold cells was not computed, so the tables show how much of
each hop's padding credit gives back, not how many cells sign-off would still
need. The rule behind the ``wire`` prefix is read from the stage in which those
buffers appear, since the logs do not split the design repair's count by rule.
The crossbar is recognized by its registers and its lane pins, because its
gates were flattened into unnamed cells. The tie sharing is a greedy count and
ignores routing. Nothing was rebuilt. The only sign-off checks run are the
timing groups on r12's layout named above.
