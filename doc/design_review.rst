Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in :doc:`specification`, and the test or run that covers it. A row whose
cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lanes with their own valid: victim lane 1 idles at cycles 0 and 62,
       aggressor lane 2 at 31 and 93, so half the time the crosstalk tap reads
       a symbol 24 UI off and the search splits its peak.
     - serious
     - One valid for all four lanes. The top works on the AND of the bits, and
       a cycle in which they differ gets no window and sets a sticky bit.
     - Bench assertion on equal valid bits; cluster runs ``loops_gaps`` and
       ``mismatch`` pass (commit ce73e95).
   * - 2
     - Three search memories with bits 63:48 masked hold 144 of the 192 bits a
       row needs, so one lane never reaches the search.
     - serious
     - ``xtc_history_ram`` takes a width, and the search row uses all 64 bits
       with the bit map in the specification.
     - Cluster run ``xsearch`` (each lane as aggressor) passes (commit
       ce73e95).
   * - 3
     - Sample capture without the 5% derates: at L = 480 ps hold needs
       976 ps against 954.5 ps and fails by 21 ps on 772 bits.
     - serious
     - One insertion window of 355 to 455 ps at SS for every register and
       memory, a short ``refclk`` to ``clk_out`` arc and a 50% duty cycle.
     - Run r4: sign-off hold passes at SS, TT and FF; flat timing gives the
       sample capture +35.7 ps of setup and +64.7 ps of hold at SS; the
       insertion script puts every clk pin 381.7 to 438.7 ps after
       ``u_rx/clk_out`` at SS.
   * - 4
     - From an all-ones start a register bank's gate enable is the ring write
       decode, low during reset, so the bank never takes its reset.
     - serious
     - Every clock gate ORs its domain's synchronized reset into its enable.
     - Gate-level runs from random and all-ones starts (sign-off gatesim,
       run r3) and the four-state reset check on the RTL and on the routed
       netlists (``make xcheck xcheck-final``, run r4).
   * - 5
     - A toggle request reset by ``ring_rst_n`` alone flips back after an odd
       number of writes, and the ``clk`` side loads a reset value. The node
       could accept ``clk`` registers during a ``clk`` reset.
     - serious
     - Each reset is synchronized into both domains and clears both halves of
       every crossing. The node refuses ``clk`` registers while that domain is
       in reset or its crossing is busy.
     - Lane run ``resets`` and cluster runs ``reset`` and ``crossing`` (a
       reset at 48 offsets into a write) pass (commit ce73e95).
   * - 6
     - All four bumps over the macro are VDDA, so about 115 mA of VSS return
       crosses 37 um of shared M9, about 2% before any digital current.
     - serious
     - The bump row over the macro alternates VDDA and VSS, and VSS is budgeted
       as its own net.
     - Run r4: sign-off ir reads VSS 1.89% and VDDA 0.78%, fed from every
       M9 strap. The VDDA drop script, fed from the four bumps alone, reads
       10.95% and is listed as a miss in ``signoff/pending``.
   * - 7
     - The memories' Liberty gives 1.345 pJ an edge on each clock pin, about
       6 mW a memory, and adding ``macro_mw`` would count about 10.6 mW.
     - serious
     - No ``macro_mw`` for the memories. A scaled run-time copy of the view is
       used only if the drop misses because of the surplus.
     - Run r4: sign-off power counts the memories at their Liberty's power
       with no ``macro_mw``, and ir reads VDD 1.65% with the worst node at a
       top memory. The scaled copy was not needed.
   * - 8
     - At the lanes' north ends about 528 wires a side need 101 um of lane
       height at a third of M6.
     - serious
     - Copies, crossbar and search memories at the strip's center, so 336 wires
       cross a side, and the reserved third runs the whole lane height.
     - Run r4: the top's first global route ran into the 10% of each layer
       that is kept for the detailed router on 86 gcell edges, with free
       tracks left on all of them; its congestion report places 2,713 of its
       2,721 entries in the strip and 8 over the lanes' north ends. Detailed
       routing ended with 0 router markers.
   * - 9
     - The insertion plan was a 150 ps band against a 100 ps skew limit.
     - minor
     - One window of 355 to 455 ps.
     - Run r4: the insertion script gives 57.0 ps of clk skew across lanes
       and top at SS. The ring clock ends 0.3 ps past the window, which is
       listed as a miss.
   * - 10
     - In shift both trees carry ``scan_clk`` unbalanced, so chains from
       ``ring_clk`` flops at 200 ps to ``clk`` flops at 450 ps fail hold.
     - minor
     - The ``ring_clk`` tree is built to the same window, and a chain changes
       tree only where a lockup latch or that balance holds.
     - Run r4: sign-off hold in shift passes at every corner and every chain
       shifts on the routed netlists. Flat timing finds the lanes' clk to
       ring_clk paths 32 ps short of hold in shift, because the lanes'
       ring_clk pins arrive about 37 ps after their clk pins; listed as a
       miss.
   * - 11
     - With the write four stages after the read, a three-cycle gap lets a
       65-word tap read the address being written.
     - minor
     - The specification derives the longest delay with every stage empty:
       q <= 64 words, 1559 UI.
     - Lane run ``longest`` and cluster run ``longest``, with gaps of up to 6
       cycles, pass (commit ce73e95).
   * - 12
     - A search started at 1,000 UI within 40 words of reset accumulates words
       never written, and a crosstalk tap reads a copy whose fill the lane
       cannot see.
     - minor
     - Every history keeps a fill count, a search counts only words that meet
       the fill rule, and ``agg_valid`` stays low until its copy is full.
     - Lane run ``search`` (started at reset) passes (commit ce73e95), and
       so do the gate-level runs from random starts (sign-off gatesim, run
       r3).
   * - 13
     - The plan counted 209 memory pins against the LEF's 208.
     - minor
     - Fixed in the plan.
     - Sign-off macros check on the memory's LEF and model.
   * - 14
     - A tap count other than 3 moves the memory count to 23 or 31 and the lane
       outline by about 450 um2.
     - minor
     - The outline, grid and memory count are recomputed with the tap count.
     - Run s1: four taps, 31 memories, outline recomputed in run p3.
   * - 15
     - The 400 ps ``pcs_*`` output delay read as counting from the clock
       source would leave 88 ps after a 355 ps tree.
     - none
     - The budget counts from the mean clock arrival at the output registers
       (``at_mean_arrival``), so insertion cancels and 461 ps remain for
       clock-to-output, buffer and wire.
     - Placed cluster (run p4) with the window's middle as estimated
       insertion: the worst ``pcs_*`` output has +247.4 ps of setup slack at SS.
       Sign-off slack on the routed cluster is not run yet.

Review of the closure changes
-----------------------------

The changed sections of :doc:`specification` (Clock trees, Macro interface in
shift, Power, Scan test) were reviewed again against the requirements before run
r5 was built, with cases worked on r4's reports and on r5's trial placements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The drop analysis joins the receive macro's bar centres into one node,
       so slice 0's five VDDA bars carry 1.2, 2.6, 9.8, 12.0 and 2.9 mA in
       place of 5.7 mA each. A resistor model of one slice with each bar
       drawing its own share gives about 2.4 times the drop, about 2.6% for
       VDDA against 2%.
     - serious
     - Power now says how the analysis draws the current and marks the VDDA
       and VSS figures at the macro as estimates.
     - ``make vdda-bars`` spreads each slice's 20 mW along its own bars in a
       resistor network of the routed straps. On run r10 VDDA reads 1.74%,
       4.2 times the joined node's 0.42%. The macro's VSS bars, fed by the
       macro row's three VSS bumps with the macro current alone, read 6.49% at
       slice 3 and 5.95% at slice 0. A VSS strap at the macro's west edge and
       two VSS bumps at the row's ends bring them to 1.67% (floorplan trial
       t1, and the routed layout of run r12). Sign-off still draws the macro at the joined node, so the figures
       at the macro stay estimates.
   * - 17
     - A ``scan_out`` of one cluster joined to the ``scan_in`` of another
       needs about 640 ps of half-cycle path against 417 ps, so the func scan
       budgets cannot be met across clusters at the chip.
     - serious
     - Scan test no longer claims that the chip needs no exception. It says
       that joined chains are timed in the chip's shift mode.
     - Integration notes. The func scan budgets are judged by flat timing on
       r5 (not run yet).
   * - 18
     - The Clock trees section described two trees that part at the
       ``scan_clk`` buffer, and its 5 ps rule at SS alone, with 0.3 ps left on
       the lane's worst path and r4's FF spread of up to 11 ps unjudged.
     - medium
     - The section describes the per-lane shift mux. The pins' spread is
       reported at SS and FF by the insertion script, and the flat timing in
       shift, which times every path between the two trees across both
       levels at SS, TT and FF, is the check on it.
     - Flat timing in shift (run r5: hold +11.6, +10.1, +5.7 ps at SS, TT,
       FF, with the pins up to 9.3 ps apart at SS and 5.9 ps at FF).
   * - 19
     - ``scan_en`` is held constant in both constraint sets, so the switch from
       shift to capture is never timed. A tester that drops ``scan_en`` soon
       after the last shift edge can reach some flops before that edge.
     - medium-low
     - Scan test gives ``scan_en`` a 500 ps budget after the rising edge of
       ``scan_clk``, and the flat timing times it in a capture set of
       constraints with ``scan_en`` free (``make flat-timing``).
     - Closed in flat timing on the layouts of runs r10 and r12: capture
       passes at SS, TT and FF, ``scan_en`` itself with +242.1 ps of setup at
       SS and +50.2 ps of hold at FF (r12). The
       layout's own repair still sees ``scan_en`` held high.
   * - 20
     - Every 16 um bump pad covers two straps of the other net, so a landing
       drawn over the whole pad shorts the supplies.
     - low
     - Power states that the bump layer lands only on the straps of its own
       net, and where the pairs stand.
     - Integration notes, Supplies of the cluster.
   * - 21
     - Power said "straps twice as wide" (2.0 against 1.6 um) and "points
       3 um apart" (3.5 um), and named no run for its drop figures.
     - low
     - Corrected, and the figures name the run r5 record.
     - Text only.
   * - 22
     - The plan for release 1.1 took reconvergence credit in the layout
       stages because sign-off gives it in shift. In func sign-off gave none
       on ``clk``, even between two registers of one leaf: the hop
       ``u_history.aligned[279]`` to ``aligned[270]`` read -16.3 ps at FF
       without its delay cell, where the router with credit read +29.5 ps.
       SI pins are timed in func too, so every ``clk`` hop would have been
       under-repaired by up to about 48 ps.
     - serious
     - ``clk`` is generated at ``u_rx/clk_out`` from a clock on
       ``rx_refclk`` (Macro interface), and sign-off then credits the common
       tree. Only with that change do the layout stages take the credit.
     - Sign-off's timing checks on r12's layout with the new constraints
       (run c1): setup +23.2 ps, hold +16.9 ps, 20 to 57 ps of credit on
       ``clk`` paths. Whole sign-off of the rebuilt layouts (run r18): SIGNOFF
       PASS, cluster hold +7.5 ps at FF, flat func hold +10.4 ps.
   * - 23
     - The timing ECO after routing delays some ``clk`` leaves by up to six
       delay cells (about 57 ps at FF), after the chain order and its hold
       repair were decided, so a hop into such a leaf loses that much hold.
     - serious
     - The ECO's repair on extracted wires repairs hold in every scene after
       its clock cells, as before. The scan inputs' own pass does not run
       there, so a delay cell it adds can sit ahead of a functional fork;
       those cells are counted by ``make cell-breakdown``.
     - Run r18: the ECO delayed no leaf (``eco: 0 clock delay cells``), sign-off
       hold passes in shift and func at every corner, and 0 of the top's 23
       shift-path hold cells feed logic.
   * - 24
     - A lockup latch on a chain's last hop releases at the falling edge in
       func, about 100 ps past the 444 ps ``scan_out`` budget, and races the
       next cluster's falling-edge head in a joined chain.
     - serious
     - No lockup latch is used (Scan and clock gating).
     - Text only.
   * - 25
     - The planned order (falling edge, ``clk``, ``ring_clk``) crosses from
       ``clk`` into ``ring_clk``, the later tree in shift: -49.3 ps at FF on
       ``status_hold[267]`` to ``status_copy[257]`` without delay, against
       -1.0 ps the other way. It also ended the lanes' chains on ``ring_clk``,
       whose ``scan_out`` paths then missed the 888 ps crossing bound by up
       to 32.7 ps at the tree stage (run t4).
     - major
     - The ``clk`` tree comes last, so every chain ends on ``clk``, on which
       ``scan_out`` is timed, and crosses from ``ring_clk`` into ``clk`` (Scan
       and clock gating). A chain of the top that the stitch had ended on
       ``ring_clk`` gave an unlisted crossing into ``scan_out[16]`` in run r15.
     - Run r18: crossings and slack pass in sign-off, flat timing passes,
       with a flat func setup of +10.3 ps at SS.
   * - 26
     - With falling-edge flops heading a chain, the last of them and the
       first rising-edge flop load the same bit, and the falling-edge flop's
       captured value is overwritten at the first falling edge of the unload
       before the rising-edge flop takes it. One sample capture register per
       such chain is neither controllable nor observable on its own. This
       holds since release 1.0.
     - moderate
     - Fixed by the test program: ``scan_en`` changes only after falling
       edges, so a capture pulse is a rising edge then a falling edge, and at
       every rising edge the first rising-edge flop takes the last
       falling-edge flop's bit before that flop takes the next (Scan test).
       The netlists are unchanged. The capture constraints budget
       ``scan_en`` from the falling edge.
     - ``scan-capture-lane-final`` and ``scan-capture-cluster-final`` load,
       capture and unload every chain of the routed netlists and name every
       register that is not controllable or not observable. Run r20 on r18's
       netlists: all 5,071 lane and 23,223 cluster registers pass with the
       new program, and the old one fails on 4 and 17. Flat capture timing:
       ``scan_en`` setup +158.5 ps at SS, hold +70.2 ps at FF.
   * - 27
     - The rule that a chain may not end on a synchronizer's first stage
       swapped the last two flops repeatedly, so a chain ending on two first
       stages lost one and held the other twice.
     - minor
     - The last flop that is no first stage moves to the end, and each
       chain's members are compared with the stitch's after the order.
     - ``flow/scan_order.tcl`` stops on a lost or repeated flop.
   * - 28
     - Sign-off's frozen check needs a start that holds cells and rows. A
       pin plan alone, written from the abstract, has neither, so it cannot
       hold the outline (die and core) or the ports.
     - moderate
     - The frozen check starts from release 1.1's floorplan reduced to
       outline, rows, macros and signal pins
       (``views/release-1.1/*.floorplan.def``, ``scripts/release_floorplan.py``),
       and the floorplan stage reads the pin plan.
     - ``[frozen]`` in both sign-off configurations, run r21 (pins, pin
       order, outline and ports unchanged at both levels).
   * - 29
     - Flat timing counted the port budgets from the mean clock arrival over
       every register, the lanes' included, while the top's own timing and
       sign-off count from the top's registers alone. At SS the two
       references stood 23.6 ps apart on r18's layouts, so no view could
       bring the top's own timing within 5 ps of flat timing at the lanes'
       scan inputs.
     - major
     - Flat timing takes the reference registers that a load with the
       lanes' views picks, and the lane views keep the lane's derates and
       take the reset pins' checks without first-stage latency (Timing
       across the levels). The timing ECO then repairs the scan inputs
       against the 100 ps budget.
     - ``make edge-timing``, run v1 on r18's layouts (every edge path within
       1.2 ps at SS and FF).
   * - 30
     - A spare flop on no chain fails the scan checks, which want every flop
       on exactly one chain, and the stitch would take a spare flop inserted
       before it.
     - moderate
     - Spares go in after the stitch, the stitch passes over them by name,
       and the scan checks leave flops named ``spare_*`` off the count and
       say how many.
     - Run r21: scan shift and capture checks pass at both levels with 24
       and 25 spare flops. Without ``--spares`` the check fails on 24 flops
       on no chain (trial's placed lane).
   * - 31
     - The spares' constant outputs and extra registers could fail
       sign-off's structure and equivalence checks.
     - moderate
     - None needed: the checks pass over unloaded spares.
     - Run r21: structure, equiv and rtl pass at both levels.
   * - 32
     - A 12-cell group on the 35 um grid that the 25 um reach allows gives
       under half of the 1% share.
     - minor
     - A 14-cell group with three ties on a grid of at most 22 um cells.
     - ``make check-spares``, run r21.
   * - 33
     - The spare clock gate's test enable is tied low, so a fix that uses it
       without rewiring SE stops the chains behind it in shift.
     - minor
     - A fix that uses the spare clock gate joins its ``SE`` to ``scan_en``
       and its enable through the domain's reset term, as every other gate
       (Spare cells).
     - Not covered. No metal-only fix has been made.
   * - 34
     - A lane spare can only be used by a change of the hardened lane, which
       rebuilds its views and all four instances, and no metal-only change
       flow exists for either level.
     - minor
     - Open. A metal-only change stage is for the change that needs it.
     - Not covered.
   * - 35
     - The new capture program gives ``scan_en`` half a period to reach the
       rising-edge registers, but the flow holds ``scan_en`` constant and
       repairs its tree for slew alone. In run r22 that tree ran 1.8 ns at SS
       through a chain of slew buffers and missed the 500 ps budget by
       28.7 ps in flat capture timing.
     - moderate
     - Release 1.2 had the test program change ``scan_en`` within 300 ps of
       the falling edge. Release 1.4 takes ``scan_en`` into a falling-edge
       register and times the enable in the flow and in sign-off (rows 48 to
       55).
     - Flat timing in capture, run r23: ``scan_en`` setup +222.2 ps at SS,
       hold +97.3 ps at FF.
   * - 36
     - Lane views that carry the lane's derates in their input checks charge
       the strip's paths into the lanes 8 to 16 ps more than release 1.1's
       views did, and they became the cluster's worst paths (+19.1 ps in
       sign-off, run r22).
     - minor
     - The timing ECO gives the RVT and LVT cells of every func path under
       15 ps at SS their SLVT twins in place, after its last repair, and
       undoes a swap that takes hold under the margin. Two attempts before
       it were not kept: the lanes' clk pins 23 ps behind the strip's taps
       (run r23: +18.4 ps on the memory reads, -15.2 ps in flat func timing)
       and a higher price of slack in the repair (run r24: no change).
     - Runs r25 and r26 (release 1.2): 63 cells swapped, none undone;
       sign-off setup +23.0 ps at SS, on the memory reads into
       ``u_history.aligned``.
   * - 37
     - A lane's view lumps the lane's internal ``rst_n`` wire at its pin, and
       the top drove the four pins from one chain of buffers, so every stage
       that drives a pin read slower with the views than flat. The gaps added
       up to 5.3 ps at lane 3, the chain's end, against the 5 ps bound (run
       r22, ``make edge-timing``).
     - minor
     - The timing ECO gives each lane's ``rst_n`` a buffer of its own at the
       pin, so the chain drives only the top's cells.
     - Runs r25 and r26, ``make edge-timing``: 304 of 304 groups within
       5 ps, lane 3's ``rst_n`` 3.1 ps.

Review of the metal-only change (release 1.3)
---------------------------------------------

The plan for the ring rule of release 1.3, a test of its own, the one-term RTL
change and a metal-only change of release 1.2's layouts at both levels, was
reviewed before the change stage was run, with cases worked on run r26's
build, the locked benches and the sign-off command's documentation. The
review also rebuilt release 1.2's commit in a folder of its own at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The plan had sign-off run the ring rule's benches on the netlists as
       extra benches, but the command counts an extra bench in coverage and
       mutants alone and runs it in neither its bench nor its gatesim check,
       and no locked bench sends a frame with the bit set to the node it
       addresses. A fault of the patch would then reach no netlist test.
     - serious
     - ``make ring-rule-final`` runs both benches on the routed netlists, and
       ``make signoff`` runs it at both levels. The configurations keep the
       benches as extra benches for coverage and mutants, and say so.
     - Run e1 (fails on r26's netlists); run e2 (passes on the changed
       netlists).
   * - 39
     - The spare group nearest the lane's node, group 18, stands at the
       lane's west edge. Taking its NOR2 leaves the point (1.3, 127.6) um
       26.3 um from the nearest unused NOR2, over the 25 um reach, while the
       reach to group centres stays 22.3 um and the check would pass.
     - moderate
     - ``make check-spares`` also holds the reach of each cell type over the
       unused spares. The lane's patch takes group 19, 21 um from the node,
       whose NOR2 leaves every point within 22.7 um of another.
     - Run e2, ``make check-spares``: NOR2 reach 22.7 um in the lane and
       24.1 um in the top.
   * - 40
     - A patch that makes the spare NOR2x1 drive ``take``'s twenty loads
       (about 22 fF with the longer wire) gives a rise transition of about
       311 to 325 ps at SS, against the 320 ps limit.
     - moderate
     - Loads stay on their sized drivers: each patch puts the NOR2 and an
       inverter ahead of the driver of the node's inverted ``take``, and the
       specification (Metal-only changes) says so.
     - Run e2, sign-off electrical passes at both levels.
   * - 41
     - In the top, the first cut took the inverted ``take`` net and the
       accepted bit's net after its last buffer, and both already have wires
       on M5 and M6. A changed net loses all its wires and is routed again on
       M2 to M4, so the frozen layers would fail.
     - serious
     - The top's patch ORs the bit into the OR3's input ``_10145_`` (M1 to
       M3) and takes the bit at ``net32510`` (M1 and M2), after its hold
       buffers. The change script stops on a changed net with wires from V4
       up.
     - Run e2, frozen layers V4 and up unchanged at both levels; probe
       ``change-layers``.
   * - 42
     - The requirements make an ECO a script on the frozen design's
       database, with its RTL and scripts as they are and any RTL change as
       a patch in ``eco/``, and give it a configuration, a frozen table and
       targets of its own. The job changes ``rtl/`` in place.
     - moderate
     - Release 1.2's RTL and scripts stay in its commit, which make rebuilds
       in ``build/release-1.2`` and holds to run r26's checksums. The RTL
       change is also ``eco/ring_rule.rtl.patch``, and ``make
       check-rtl-change`` shows that ``rtl/`` is release 1.2's RTL with that
       patch and nothing else. The configurations now judge the change: a
       frozen table from release 1.2's layout and goals of no cell added,
       removed, resized or moved and five nets rerouted at each level.
     - Run e2: ``check-rtl-change`` passes, frozen passes with
       ``nets_rerouted`` 5 at each level.
   * - 43
     - The start of the change is proved by checksums of the rebuilt release
       against run r26's, but r26 built commit ``c74730f`` and the release is
       ``83281d4``, and every hashed file begins with the tools' version line,
       so a tool update stops the stage. A clone without history cannot
       extract the release.
     - minor
     - ``c74730f`` to ``83281d4`` changes no build input (documents, run
       records, ``signoff/pending`` and the cell breakdown script). A tool
       update stops the stage on purpose, since the start would no longer be
       release 1.2's layout. The specification (Metal-only changes) says that
       make needs the release commit in the clone.
     - The review's rebuild of ``83281d4`` at 4 threads: the synthesis,
       placement, tree, routing, final DEF, netlist and parasitics of both
       levels and the lane's views equal r26's (8 threads) byte for byte.
   * - 44
     - Antenna on the rerouted nets: no diode can be added without changing
       the base layers.
     - none
     - ASAP7 sets no antenna rule (no antenna data in the technology or cell
       LEFs), and sign-off's antenna check is not applicable, so no diode is
       needed. The change stage's ``check_antennas`` finds nothing to judge
       and is no cover.
     - Run e2: antenna not applicable at both levels.
   * - 45
     - Fill cells under ``base_layers``, which compares every instance,
       fill included.
     - none
     - The change stage neither removes nor places fill.
     - Run e2, frozen ``base_layers``: 0 changes at both levels.
   * - 46
     - The patched path in ``ring_clk`` at SS and FF, and in shift and
       capture: a tap of the accepted bit before the top's hold buffers
       would make a new short path into ``taken`` and ``read_hold``.
     - minor
     - Each patch names its tap, after the hold buffers in the top, and the
       new paths are the old ones with two gates more.
     - Run e2: sign-off slack in func and shift, flat timing in func, shift
       and capture, ``reports/change_paths.txt``.
   * - 47
     - A spare input cut from its tie and joined to nothing passes ``make
       check-spares``, which reads only the pins on a net.
     - minor
     - Sign-off's structure check fails an undriven input at each level, so
       it stands in. Listed as a weakness of ``check_spares.py``.
     - Run e2, structure passes at both levels.

Review of the scan enable register and the AMP repair (release 1.4)
-------------------------------------------------------------------

The plan for release 1.4, a falling-edge register behind ``scan_en`` with a
capture mode at both levels, and ``amp`` registered beside its triple in the
lane, was reviewed before the release build, with cases worked edge by edge on
the trial layouts of run r30, reduced netlists and the sign-off command's
early run. The capture sequence at both levels, the clock gates, the port and
enable budgets at SS and FF, functional operation, power-up, several capture
pulses, the chip's 64 clusters and the AMP arithmetic held. These did not:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The locked limits give ``scan_clk`` its 5.0 ns period in shift alone,
       so in the mode named capture, which the locked ``scan_en`` entry names,
       ``scan_clk`` falls to the ``*`` entry's 0.888 ns, and sign-off's sdc
       check fails ``period/capture`` at both levels. A project entry after
       ``*`` can only tighten it.
     - serious
     - The locked limits now give ``scan_clk`` 5.0 ns in shift and capture,
       and ``signoff/xtc_cluster.limits.toml`` is that file. The lane's
       sign-off keeps func and shift, and its capture timing is judged through
       its views in the cluster's sign-off and by flat timing.
     - Run r30: the cluster's sdc check fails on ``period/capture`` alone.
       Run r34, with the new limits: it passes, 34 of 34 items.
   * - 49
     - Equivalence with ``scan_en`` held at 0 alone: the register may power
       up set, so with ``test_mode`` free every scan mux can pass its scan
       input, and a reduced netlist is not equivalent.
     - serious
     - The cluster's own proof holds ``test_mode`` at 0 as well, and
       sign-off's ``[[inserted]]`` holds the scan flops' SE pins at 0.
     - Run r30: both routed netlists equivalent to the RTL; sign-off equiv
       and rtl pass.
   * - 50
     - The scan checks tie the register's D to X in the shift cone and count
       it as a flop on no chain, so every chain of the cluster shifts X.
     - serious
     - ``scan_shift.py --enable-register`` keeps the register's D, leaves it
       off the chain count, loads it in a first cycle and drives ``scan_en``
       after the rising edge in a capture. A probe runs the capture without
       it.
     - Run r30: shift and capture through all 20 chains of the placed and
       routed cluster, 23,255 flops controllable and observable.
   * - 51
     - The specification and integration notes still describe release 1.2's
       program (300 ps after a falling edge, two modes), say nothing of the
       register's state when ``test_mode`` rises, and send a used spare
       gate's SE to ``scan_en``.
     - serious
     - Specification (Clocks, Scan and clock gating, Scan test, Spare cells)
       and integration notes rewritten: 2.0 ns after the rising edge, one
       cycle with ``scan_en`` high before the first load, a spare gate's SE
       on the other gates' test enable.
     - Documents of release 1.4.
   * - 52
     - The flat capture table reports paths from the ``scan_en`` port, which
       now reach only the register, in every column.
     - minor
     - The table lists the port to the register, the register to every
       enable, and the register to the falling-edge registers apart.
     - Run r30, flat timing in capture.
   * - 53
     - ``make cause-tables`` reads the ``shift_ff`` scene, which the layout no
       longer defines.
     - minor
     - It reads ``capture_ff``.
     - Run r32, ``make cause-tables``: 2,964 SI pins traced, 4 hold cells on
       shift paths, none feeding functional loads.
   * - 54
     - The route stage groups the ``scan_en`` port's net, which feeds the
       register alone, behind a buffer, while the enable's own net is not
       grouped.
     - minor
     - The stage groups ``test_mode`` alone. The enable is timed in capture
       and left to repair.
     - Run r32: flat capture timing, the register to every enable +896.4 ps
       at SS and +163.4 ps of hold at FF.
   * - 55
     - A lane's ``scan_en`` budget (1.0 ns after the falling edge) is never
       held against the top's arrival, since the port budget tables cover
       func and shift.
     - minor
     - ``make flat-timing-tables`` times capture too and writes the lane's
       budgets in that mode.
     - Run r32, ``make flat-timing-tables``: the top brings the enable to the
       lanes' pins at most 980.9 ps after the falling edge (lane 3, SS)
       against the lane's 1.0 ns, and at least 310.3 ps after it at FF
       against 0.

