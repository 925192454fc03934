Releases
========

Release 1.4
-----------

Release 1.4 mends two faults of release 1.3 and is built from the RTL through
every layout stage at both levels. It is commit ``d26b780`` and is signed off:
both levels give SIGNOFF PASS with the release bars (run r34). The commits
after it change only documents and run records.

What changed
~~~~~~~~~~~~

- An AMP write no longer mixes two amplitudes in one word. ``amp_triple``
  followed ``amp`` one edge late, so the word decided at the edge after a
  write compared its sum with the new A for its decision and with the old 3A
  for the error sign of a symbol decided -3 or +3. ``amp`` is now registered
  beside its triple (``amp_word``), so a write reaches the decisions one word
  later and each word uses one A. A bench of its own (``tb/amp_write/``)
  failed on release 1.3's RTL with 58 errors (run a1) and passes now. No
  other configuration value is registered apart from its register while both
  serve the same word.
- ``scan_en`` has the scan ports' 2.0 ns. The top takes it into a register on
  the falling edge and drives every scan enable from there, so the test
  program changes ``scan_en`` at most 2.0 ns after a rising edge of
  ``scan_clk`` instead of within 300 ps of a falling edge. The enable's
  distribution is timed in the layout of both levels and in the cluster's
  sign-off, in a capture mode, setup at SS and hold at FF (specification,
  Scan test; integration notes, Modes and test ports).
- Both levels are built from the RTL again, with release 1.1's pins, their
  order, outline and ports (sign-off's frozen check). Release 1.3's
  metal-only change stage (``eco/release-1.3.mk``, the patches in ``eco/``,
  ``flow/change_route.tcl`` and ``flow/*.change.tcl``) stays in the tree,
  outside the build and CI, and runs at commit ``17cd70b``.

Runs behind it
~~~~~~~~~~~~~~

The layouts come from run r32, ``make signoff`` of commit ``b9e0d93`` from a
clean checkout into an empty build folder, 42 min on 8 cores: SIGNOFF PASS for
the lane (28 checks) and SIGNOFF OPEN for the cluster, whose ``sdc`` check
failed the capture mode's ``scan_clk`` period and whose 28 other checks
passed, with every project check on the layouts passing. The locked limits
then gave ``scan_clk`` its 5.0 ns in shift alone, so in capture it fell to
the ``*`` entry's 0.888 ns. Run r33, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RECORD=`` of commit ``3f32c86`` in a copy of r32's build folder,
rebuilt nothing and gave SIGNOFF PASS for the lane (30 checks) and SIGNOFF
FAIL for the cluster on that item alone. The locked limits now name shift
and capture for ``scan_clk``; commit ``d26b780`` copies them and drops the
item's two rows from ``signoff/pending``, and changes nothing that the build
reads besides. Run r34, the same command of ``d26b780`` in a copy of r33's
folder, rebuilt no layout stage and gave SIGNOFF PASS for the lane (30
checks) and the cluster (31 checks, ``sdc`` 34 of 34 items, lock and record
included at both levels), with every own check passing again. ``make
handoff`` at ``d26b780`` wrote 36 files, 233.1 MB, the cluster's abstract
equal to release 1.1's pin for pin. ``make flat-timing-tables
cell-breakdown cause-tables probe-checks`` ran in r32's folder at the code of
``b9e0d93``: 15 probes failed as expected, 0 did not. Run r31, the same from ``ed9d260``,
failed two own checks, the cluster's floorplan check (three logic cells in
the row where the lanes end) and clock insertion (``ring_clk`` skew 103.5 ps),
which ``175ce55`` and ``b9e0d93`` mend. The records are
``runs/r34-release-signoff.rst``, ``runs/r32-release.rst``, ``runs/r31-release-candidate.rst``,
``runs/r30-scan-enable-trial.rst`` for the trial build and
``runs/a1-amp-write-test.rst`` for the AMP bench on release 1.3's RTL.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r28)
     - Release 1.4 (r32)
   * - Sign-off with the release bars, lane / cluster
     - SIGNOFF PASS / SIGNOFF PASS (r29)
     - SIGNOFF PASS / SIGNOFF PASS (r34)
   * - Sign-off setup at SS, cluster / lane
     - +23.0 / +34.7 ps
     - +38.8 / +40.2 ps
   * - Sign-off hold at FF, cluster / lane
     - +8.5 / +7.2 ps
     - +9.8 / +8.4 ps
   * - Flat func setup / hold
     - +2.1 / +10.2 ps
     - +14.9 / +10.5 ps
   * - ``scan_en``
     - 300 ps after a falling edge, +171.1 ps (flat)
     - 2.0 ns after a rising edge, +189.5 ps to its register, +896.4 ps
       on to every enable, +163.4 ps of hold at FF (flat)
   * - Skew, ``clk`` / ``ring_clk``
     - 59.5 / 82.4 ps
     - 64.5 / 52.7 ps
   * - Power, cluster / lane
     - 324.88 / 42.30 mW
     - 325.26 / 42.37 mW
   * - Top's standard cells beside 425 spares
     - 21,586
     - 21,822
   * - SLVT, lane / top / cluster
     - 10.9 / 18.5 / 12.2%
     - 11.0 / 21.1 / 12.7%

Open items
~~~~~~~~~~

- ``signoff/pending`` keeps the ``macro_bars`` ``tool:`` row, tried again with
  sign-off 1.6d on runs r30, r32 and r34 (still 80.0 mW on the one instance;
  ``make vdda-bars`` stands in, VDDA 1.74%, VSS 1.67%), and ``top_cells``
  (21,822 against 21,000). Sign-off fails on neither.
- The known weaknesses are listed in the README, Open.


Release 1.3
-----------

Release 1.3 defines the register ring's rule for a frame whose accepted bit
arrives set, and makes it in the metal layers of release 1.2's layouts. It is
commit ``17cd70b``; the commits after it change only the probes' inputs, run
records and documents. A node now takes a frame only when the bit arrives
clear, and passes a frame whose bit arrives set exactly as a frame for
another node, with no write and no read (specification, Register ring).
Releases up to 1.2 acted on such a frame.

What changed
~~~~~~~~~~~~

- ``take`` in ``rtl/common/xtc_ring_node.sv`` gains the term
  ``!ring_in_data[7]``, the one RTL change after RTL freeze. Its reasons are
  the new rule and a test of its own that failed on release 1.2's RTL and
  netlists (run e1). ``eco/ring_rule.rtl.patch`` holds it against release
  1.2, and ``make check-rtl-change`` shows that nothing else in ``rtl/``
  changed.
- Both levels are release 1.2's layouts with spare cells joined in the metal:
  the lane's ``spare_19_nor`` and ``spare_19_inverter_0`` and the top's
  ``spare_2_nor`` and ``spare_2_inverter_0`` OR the accepted bit into the
  node's inverted ``take``. One change of the hardened lane serves all four
  lanes.
- Make rebuilds release 1.2 from its commit, holds it to run r26's
  checksums and makes the change by script (specification, Spare cells,
  Metal-only changes). ``make signoff-from-rtl`` builds both levels from the
  new RTL through every stage instead.

Masks
~~~~~

No cell is added, removed, moved or resized at either level, fill included.
Sign-off's frozen check finds the cells, pins, pin order, outline and ports
of release 1.2, and every wire and via from V4 up unchanged, with five nets
rerouted at each level. The XOR of each GDS layer against release 1.2's
(``make change-masks``) differs on these masks:

.. list-table::
   :header-rows: 1

   * - Level
     - Masks changed
     - Masks unchanged
   * - lane
     - V1, M2, V2, M3, V3, M4
     - every other layer, M1 and the base layers among them
   * - cluster
     - V1, M2, V2, M3, V3, M4
     - every other layer, M1 and the base layers among them

The lane's change shows in the cluster's GDS in each of the four lanes.

Runs behind it
~~~~~~~~~~~~~~

The layouts come from run r28, ``make signoff`` from a clean checkout of
commit ``38e53c9`` into an empty build folder, 95 min on 8 cores: it rebuilt
release 1.2 from its commit, equal to run r26's files, changed both levels in
27 s and 34 s, and gave SIGNOFF PASS for the lane (28 checks) and the cluster
(29), with every project check on the layouts passing. The release commit
records r28's figures in ``runs/signoff.csv`` and changes no layout input. Run
r29, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of the release
commit in a copy of r28's build folder, rebuilt nothing and gave SIGNOFF PASS
with the release bars, lane 30 checks and cluster 31 (lock and record
included), with every own check passing again, ``make change-masks`` among
them. ``make handoff cell-breakdown probe-checks`` followed in the same
folder: 36 files, 234.3 MB, the same cells as release 1.2 at both levels, and
18 probes failed as expected, 0 did not. The records are ``runs/r28-release.rst`` for the release, ``runs/e1-ring-rule-test.rst``
for the test on release 1.2, ``runs/e2-ring-rule-change.rst`` for the first
change, on a copy of r26's build, and ``runs/f1-from-rtl.rst`` for the build
from RTL.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26)
     - Release 1.3 (r28)
   * - Ring rule's test
     - fails, 6 errors (lane) and 40 (cluster), run e1
     - passes on the RTL and both routed netlists
   * - Cells added, removed, moved or resized against release 1.2
     - n/a
     - 0 at each level
   * - Nets rerouted, layers changed
     - n/a
     - 5 at each level; V1 to V3 and M2 to M4
   * - Spares used; spares left
     - 0; 1.27% (lane), 1.62% (top)
     - 2 at each level; 1.26% and 1.61%, every point within 22.3 and 22.5
       um of a group and within 22.8 and 24.1 um of each type
   * - Equivalence with the RTL
     - release 1.2's RTL
     - release 1.3's RTL, sign-off and own proofs at both levels
   * - Sign-off setup at SS, cluster / lane
     - +23.0 / +34.7 ps
     - +23.0 / +34.7 ps
   * - Sign-off hold at FF, cluster / lane
     - +8.5 / +7.2 ps
     - +8.5 / +7.2 ps
   * - Flat func setup at SS
     - +2.1 ps
     - +2.1 ps, the same paths, which the change does not touch
   * - Change stage, lane / top
     - full build 74 min
     - 27 s / 34 s, and 3 min for the lane's views
   * - Power, cluster
     - 324.88 mW
     - 324.88 mW

Open
~~~~

- ``signoff/pending`` keeps ``macro_bars`` (a ``tool:`` row, tried again on run
  e2's layout) and ``top_cells`` (21,586 against 21,000), as in release 1.2,
  and adds ``from_rtl``: the build from RTL (run f1) signs off the lane, and
  the cluster fails sign-off's ``record`` check alone, because its figures
  are those of a new layout.
- Release 1.2's open items stand: flat func setup of +2.1 ps on the
  falling-edge sample paths, the ``scan_en`` tree repaired for slew alone,
  hold at FF close to its bound, and a direct join of chains between
  clusters that loses one bit.
- Rebuilding the release needs the clone's history and the same tool
  versions (specification, Metal-only changes).
- ``make check-spares`` reads only the spare pins that lie on a net;
  sign-off's structure check stands in for a floating spare input (design
  review row 47).

Release 1.2
-----------

Release 1.2 hands chip integration a base layout that later changes can
build on. It is commit ``83281d4``. The RTL, the benches, the pins, the
outline, the supplies and the bumps are those of release 1.1: sign-off's
frozen check finds release 1.1's pins, their order, the outline and the ports
at both levels, and the hand-off's cluster abstract, the lane's abstract and
the bump map equal release 1.1's but for the abstracts' first line (run r26).

What changed
~~~~~~~~~~~~

- Every signal pin of both levels is placed from a committed pin plan
  written from release 1.1's abstracts (``make pin-plan``), and no stage
  moves a pin.
- Both levels carry spare cells for a later metal-only fix: 24 groups in the
  lane and 25 in the top, each within 25 um of every point of its placement
  area, listed in ``spares/`` of the hand-off (specification, Spare cells).
- The test program changes ``scan_en`` within 300 ps after falling edges of
  ``scan_clk``, and a capture is a rising edge followed by a falling edge, so
  every scan register is controllable and observable (design review row 26).
  Patterns made for release 1.1's program must be made again (integration
  notes, Modes and test ports).
- The power grid feeds the rails' ends, where the memories' clock buffers had
  set the top's worst drop (run i1).
- The lane's timing views keep the lane's derates and take the reset checks
  from a model without first-stage latency, and flat timing counts the port
  budgets from the top's reference registers, so the top's own timing and
  flat timing agree at every lane edge within 5 ps.
- The top's register clock taps are sized at SS and FF together, and the
  timing ECO gives each lane's ``rst_n`` a buffer at the pin and the RVT and
  LVT cells of the func paths under 15 ps at SS their SLVT twins.

Runs behind it
~~~~~~~~~~~~~~

The layouts come from run r26, ``make signoff`` from a clean checkout of
commit ``c74730f`` into an empty build folder, 74 min on 8 cores: SIGNOFF PASS
for the lane (28 checks) and the cluster (29), and every project check on the
layouts passes. ``make handoff cell-breakdown probe-checks`` followed in the
same folder (31 files, 185.4 MB). The release commit records r26's figures in
``runs/signoff.csv`` and changes no layout input. Run r27 is ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of the release commit in a copy of
r26's build folder, where every layout stage found its inputs unchanged:
SIGNOFF PASS with the release bars, lane 30 checks and cluster 31 (lock and
record included), and every own check passes again (make kept r26's
routed-netlist equivalence proofs, whose inputs were unchanged). The records are ``runs/r26-release.rst`` for the release and
``runs/r20-scan-capture.rst``, ``runs/sp1-spares.rst``, ``runs/v1-lane-views.rst``,
``runs/r22-release-candidate.rst``, ``runs/r23-lane-clock.rst`` and
``runs/r25-eco-threshold.rst`` for the work behind it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - Release 1.2 (r26)
   * - Pins that differ from release 1.1's abstracts
     - 209 moved since release 1.0
     - 0
   * - Spare cells, lane and top
     - none
     - 1.27% and 1.62% of the standard cells, every point within 22.3 and
       22.5 um of a group
   * - Scan registers not controllable and observable
     - 4 (lane) and 17 (cluster), run r20
     - 0 of 5,071 and 0 of 23,223
   * - Top's own timing against flat at the lanes' edges
     - 28.5 ps on the scan inputs
     - 304 of 304 groups within 5 ps, worst 3.1 ps
   * - Top's routed standard cells, spares aside
     - 21,934
     - 21,586 (hold 678)
   * - Cluster setup at SS, hold at FF, sign-off
     - +31.0 ps, +7.5 ps
     - +23.0 ps, +8.5 ps
   * - Lane setup at SS, hold at FF, sign-off
     - +37.9 ps, +6.0 ps
     - +34.7 ps, +7.2 ps
   * - Flat func setup, hold
     - +10.3 ps, +10.4 ps
     - +2.1 ps, +10.2 ps
   * - Flat capture, ``scan_en`` setup at SS, hold at FF
     - not timed from the falling edge
     - +171.1 ps, +100.7 ps (300 ps budget)
   * - Drop from the bumps, VDD, VSS, VDDA
     - 1.90, 1.91, 0.34%
     - 1.42, 1.61, 0.34%
   * - Power, cluster and lane
     - 324.29 mW, 42.17 mW
     - 324.88 mW, 42.30 mW

Open items
~~~~~~~~~~

- ``signoff/pending`` keeps its two rows: the ``macro_bars`` ``tool:`` row,
  tried again with sign-off 1.6d and unchanged, with ``make vdda-bars``
  standing in (VDDA 1.74%, VSS 1.67%), and ``top_cells``, 21,586 against the
  21,000 aimed at in release 1.1.
- The cluster's setup rests on the memory reads into ``u_history.aligned``
  (+23.0 ps), and flat func setup on the falling-edge sample registers'
  half-cycle paths (+2.1 ps). Power rose 0.59 mW against release 1.1, 0.50 mW
  of it in the four lanes (42.30 against 42.17 mW each).
- The ``scan_en`` tree is repaired for slew alone (design review row 35), the
  spare cells have no metal-only change flow yet (rows 33 and 34), and
  joined chains between clusters need the care that the integration notes
  give.

Release 1.1
-----------

Release 1.1 hands chip integration the same cluster with its back end
rebuilt. It is commit ``86f1341``. The RTL, the benches, the ports, the
outline, the supplies and the bumps are those of release 1.0.

What changed
~~~~~~~~~~~~

- ``clk`` is generated at ``u_rx/clk_out`` from a clock on ``rx_refclk``.
  Traced as one clock through the receive macro's arc, it earned no clock
  reconvergence credit in sign-off, so every ``clk`` path paid the derates on
  the whole shared tree (run c1). The layout stages now take the credit too.
- After the clock tree each scan chain keeps its flops, ports and length but
  is ordered along the trees, starting and ending on ``clk``. Hold repair on a
  shift hop puts its delay cells in front of the SI pin alone.
- Hold repair mends only the ends under the margin, tie cells are shared
  after the last repair, and the timing ECO repairs the scan inputs against
  the budget that flat timing applies.
- 209 signal pins on the north and west edges moved along their edges, by up
  to 44.7 um, because the top's placement changed with its synthesis
  (see the integration notes, Hand-off views). Every pin keeps its edge and
  layer.

Runs behind it
~~~~~~~~~~~~~~

The layouts come from run r18, ``make signoff`` from a clean checkout of
commit ``3338db5`` into an empty build folder, 88 min on 8 cores: SIGNOFF PASS
for the lane (27 checks) and the cluster (28), and every project check on the
layouts passes. ``make handoff cell-breakdown`` followed in the same folder
(29 files, 182.3 MB), and ``make flat-timing-tables FLAT_RUN=r18`` wrote the
tables in the integration notes. Commit ``86f1341`` records r18's figures in
``runs/signoff.csv`` and adds the ``top_cells`` row to ``signoff/pending``; it
changes no layout input. Run r19 is ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RECORD=`` of that commit in r18's build folder, where every layout
stage found its inputs unchanged: SIGNOFF PASS with the release bars, lane 29 checks and cluster 30 (lock and record included). The records are
``runs/r18-release.rst`` and ``runs/t5-scan-order.rst``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1 (r18)
   * - Top's routed standard cells
     - 27,743
     - 21,934
   * - Top's hold cells
     - 7,517
     - 752
   * - Top's shift-path hold cells feeding logic
     - 2,455
     - 0
   * - Lane's hold cells on SI pins
     - 601
     - 8
   * - Cluster setup at SS, hold at FF, sign-off
     - +0.8 ps, +13.3 ps
     - +31.0 ps, +7.5 ps
   * - Lane setup at SS, hold at FF, sign-off
     - +33.8 ps, +12.0 ps
     - +37.9 ps, +6.0 ps
   * - Flat func setup, hold
     - +4.0 ps, +12.2 ps
     - +10.3 ps, +10.4 ps
   * - Drop from the bumps, VDD, VSS, VDDA
     - 1.64, 1.63, 0.34%
     - 1.90, 1.91, 0.34%
   * - Power, cluster and the top's own share
     - 324.63 mW, 7.48 mW
     - 324.29 mW, 7.40 mW

Open items
~~~~~~~~~~

- ``signoff/pending`` keeps the ``macro_bars`` ``tool:`` row of release 1.0
  and adds ``top_cells``: the top has 21,934 cells against the 21,000 aimed
  at, because setup repair buys near misses with buffers (2,153 of them at the
  clock tree stage and on extracted wires, against 460 in r12).
- Hold at FF stands closer to its bound than in release 1.0, and the drop
  from the bumps rose by about 0.27 points at an equal power, for a cause not
  yet found.
- With falling-edge flops at a chain's head, one sample capture register per
  such chain is neither controllable nor observable on its own (design review
  row 26), as in release 1.0.

Release 1.0
-----------

Release 1.0 hands the cluster ``xtc_cluster`` to chip integration: the
receive macro's views, four placements of the hardened lane ``xtc_lane`` and
the top, signed off at both levels. It is commit ``661ca3b``.

Runs behind it
~~~~~~~~~~~~~~

The layouts come from run r12, ``make signoff`` from a clean checkout of
commit ``fc2cbe9`` into an empty build folder, 2 h 31 min on 8 cores. Both
levels give SIGNOFF PASS (lane 27 checks, cluster 28) and every project check
on the layouts passes. Commit ``9b60623`` changes no file that a layout stage
reads. It adds the cluster bench's snapshot bursts (run m1), the probes of the
own checks (run p5), the release option of ``make signoff`` and r12's recorded
figures. Run r13 is the ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=``
of commit ``9b60623`` in r12's build folder. Every layout stage found its
inputs unchanged and was not run again, so r13 judged r12's layouts with the
release bars and the release commit's benches, and ran the project's checks
again. ``make handoff``, ``make flat-timing-tables FLAT_RUN=r12`` and ``make
cell-breakdown`` then ran in the same folder. Commit ``661ca3b`` adds a
``tool:`` row to ``signoff/pending`` (see Open items), and run r14 ran the
sign-off command with the release bars on both levels again at that commit, in
the same folder. The records are
``runs/r12-release.rst`` and ``runs/signoff.csv``.

Contents
~~~~~~~~

``make handoff`` builds every delivered view from the layouts into
``build/handoff/``, and ``MANIFEST`` lists them with their sizes and sha256.
The integration notes (:doc:`integration`) describe each file and how to use
it. In short:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``gds/xtc_cluster.gds``, both levels merged
   * - Netlist
     - ``netlist/xtc_cluster.v``, the routed top with the routed lane module
   * - Abstract and bump map
     - ``lef/xtc_cluster.lef``, ``lef/xtc_cluster.bumps.csv``
   * - Timing views
     - ``lib/xtc_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Parasitics
     - ``spef/xtc_cluster.spef``, ``spef/xtc_lane.spef``
   * - Constraints
     - ``sdc/xtc_cluster.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
   * - Receive macro
     - ``rx_macro/``, its LEF, Liberty at SS, TT and FF and model
   * - Flat timing
     - ``timing/``, the reports of func, shift and capture

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off, lane and cluster
     - SIGNOFF PASS at both levels
     - r12
   * - Release bars, lane and cluster
     - SIGNOFF PASS at both levels (lane 29 checks, cluster 30)
     - r13, r14
   * - Cluster setup and hold in sign-off
     - +0.8 ps at SS, +13.3 ps at FF
     - r12
   * - Flat timing, func
     - setup +4.0 ps at SS, hold +12.2 ps at FF
     - r12
   * - Flat timing, shift and capture
     - setup +177.1 ps at SS, hold +6.2 ps at FF
     - r12
   * - Sample captures behind the receive macro (estimates)
     - setup +14.4 ps, hold +71.3 ps, at SS
     - r12
   * - Insertion of ``clk`` at SS (estimate)
     - 385.9 to 447.8 ps, spread 61.9 ps
     - r12
   * - Insertion of ``ring_clk`` at SS
     - 380.3 to 468.1 ps, spread 87.8 ps
     - r12
   * - Drop fed from the bumps, VDD, VSS, VDDA
     - 1.64%, 1.63%, 0.34%
     - r12
   * - Drop at the macro's bars, VDDA and VSS (estimates)
     - 1.74%, 1.67%
     - r12
   * - Cells, top and lane, routed
     - 27,743 and 27,597 standard cells
     - r12
   * - SLVT share, cluster
     - 11.5%
     - r12
   * - Power at TT, cluster (estimate)
     - 324.6 mW
     - r12

The three conditions of the job have their evidence in the same runs. The
cluster signs off flat: ``timing/`` holds the flat reports of both levels with
extracted parasitics, and they pass in every mode and corner. The macro
interface meets setup and hold in func at SS, TT and FF (the table in the
integration notes, Macro interface); in shift and capture ``rx_refclk`` is held
low, so the macro launches nothing. VDDA is separate in LVS: the excerpt in
``runs/r12-release.rst`` shows VDDA as its own net, fed, connected and free of
shorts.

Open items
~~~~~~~~~~

One row stands in ``signoff/pending``, and its reason starts with ``tool:``.
The sign-off command draws the receive macro's current at one node joined to
the centres of its supply bars, so the current splits among the bars by their
conductance and not by slice, and its VDDA and VSS figures at the macro
understate the drop at the outer bars. ``make vdda-bars`` stands in with each
slice drawing its share along its own bars: VDDA 1.74% and VSS 1.67% from the
macro's current alone, against 2.0% (run r12, estimates on the macro's
abstract). The weaknesses that remain are listed
in the README (Open) and in the integration notes (What was not checked). The
one that matters most to the chip is the margin of the half-cycle paths from
the top's falling-edge sample registers, +0.8 ps at SS in sign-off.
