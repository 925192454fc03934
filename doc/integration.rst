Integration
===========

The cluster ``xtc_cluster`` goes to chip integration as one hard block: the
receive macro ``u_rx`` on its south edge, the four hardened lanes ``u_lane0``
to ``u_lane3`` above it, and the top's logic and 11 memories in a strip along
the north edge. The chip places it, feeds its three supplies from bumps on
M9, brings ``rx_refclk``, ``ring_clk`` and the test clock to its west edge, and
takes the decisions from its north edge.

The views below are built from the layouts of run r32 by the ``make
handoff`` of release 1.4, whose layouts give SIGNOFF PASS at both levels with
the release bars (run r34). Both levels are built from the RTL through every
layout stage, with the pins, their order along each edge, the outline and the
ports of release 1.1, which sign-off's frozen check holds at both levels. The
hand-off's cluster abstract and the lane's abstract equal release 1.1's pin
for pin (``scripts/compare_abstract.py``, in ``make handoff`` and ``make
check-abstract``), and the bump map equals release 1.1's. A chip that took
release 1.1's abstract therefore needs no new pin placement. Every cell
inside the cluster is new against release 1.3, whose layouts were release
1.2's with a metal-only change.

What changes for the chip with release 1.4:

- The test program changes ``scan_en`` at most 2.0 ns after a rising edge of
  ``scan_clk`` instead of within 300 ps of a falling edge, and gives one
  ``scan_clk`` cycle with ``scan_en`` high before the first load after
  ``test_mode`` rises (see Modes and test ports). The cluster takes
  ``scan_en`` into a register at the falling edge. In cycles the program is
  unchanged, but the patterns must be made again from the new chain orders.
- The constraints have a third mode, capture, which the cluster's sign-off
  and layout read, and the lane's timing views carry checks on ``scan_en``.
- A word in flight when AMP is written is sliced, and its error signs formed,
  with one AMP (specification, Symbols and arithmetic; interface, Where
  requests meet). Before, the word decided at the edge after a write took the
  error signs of its symbols decided -3 or +3 from the old AMP.
- Both levels again carry spare cells, none of them used (``spares/`` of the
  hand-off): the lane 408, 1.26% of its cells, and the top 425, 1.60%.

The register ring's rule of release 1.3 for a frame whose accepted bit
arrives set still holds: no node takes such a frame, and it passes every node
with the hop count less one, the bit still set and the data unchanged
(specification, Register ring).

Hand-off views
--------------

``make handoff`` builds every view from the final layouts into
``build/handoff/`` (``HANDOFF_DIR`` names another folder). It depends on the
layouts through their own make targets, so a changed layout input rebuilds
the layout first, and up-to-date layouts are only read. The abstract and the
timing views are written by the router with three threads
(``HANDOFF_THREADS``), one session a corner. The target ends by writing
``MANIFEST``, which lists every other file with its size and sha256. For
release 1.4 it wrote 36 files, 233.1 MB, on run r32's layouts.
Nothing it builds is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``gds/xtc_cluster.gds``
     - layout of the cluster with the routed lane merged in, top cell
       ``xtc_cluster``
     - ``flow/xtc_cluster.stream.py``, checked by ``scripts/check_gds_cells.py``
   * - ``netlist/xtc_cluster.v``
     - the routed top and the routed ``xtc_lane`` module in one file, the
       receive macro, the memories and the kit's cells as cells
     - ``scripts/flat_netlist.py``
   * - ``lef/xtc_cluster.lef``
     - abstract: signal pins, the supply pins on M9, every layer in use closed
       over the die
     - ``flow/xtc_cluster.views.tcl``
   * - ``lef/xtc_cluster.bumps.csv``
     - bump map, one bump a line (``net``, ``x_um``, ``y_um`` of the pad centre)
     - ``scripts/write_bumps.py``
   * - ``lib/xtc_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views in func at SS, TT and FF
     - ``flow/xtc_cluster.views.tcl``
   * - ``spef/xtc_cluster.spef``, ``spef/xtc_lane.spef``
     - extracted parasitics of the top and of one lane
     - the finish step of each level
   * - ``spares/xtc_cluster.spares.txt``, ``spares/xtc_lane.spares.txt``
     - spare cells of the top and of one lane, one a line (name, cell, centre
       in um, group, and the change that used it or ``-``), for logic fixes
       in the metal layers (see the specification, Spare cells)
     - the finish step of each level
   * - ``lane/xtc_lane.gds``, ``lane/xtc_lane.lef``,
       ``lane/xtc_lane_ss.lib``, ``lane/xtc_lane_tt.lib``,
       ``lane/xtc_lane_ff.lib``
     - the lane's layout, abstract and timing views, as the cluster was
       built on them; the cluster's GDS holds the same lane layout
     - ``flow/xtc_lane.stream.py``, ``flow/xtc_lane.views.tcl``
   * - ``sdc/xtc_cluster.func.sdc``, ``sdc/xtc_cluster.shift.sdc``,
       ``sdc/xtc_cluster.capture.sdc``
     - constraints of each mode: func, shift and capture (shift with
       ``scan_en`` switching)
     - ``constraints/``
   * - ``rx_macro/``
     - the receive macro's LEF, Liberty at SS, TT and FF, and simulation model
       (``rx_macro.sv`` with its feed package ``rx_macro_feed.sv``)
     - ``views/``, ``models/``
   * - ``timing/``
     - the flat timing reports of func, shift and capture, as ``make flat-timing`` last
       wrote them
     - ``scripts/flat_timing.tcl``
   * - ``logs/``
     - the view sessions' logs, the constraints they read and the GDS check
     - ``make handoff``

Two cells have no layout in the GDS and are delivered as abstracts alone:
``rx_macro``, whose layout comes from the PHY team, and ``fakeregfile_64x64``,
the kit's memory, which has a LEF and a Liberty view but no layout. The GDS
check fails on any other empty cell, on a lane that is not placed and on a
top cell other than ``xtc_cluster``. The netlist generator fails when a module
is defined in both files or takes the name of a library cell, when an instance
is of neither a module nor a cell, and when the top connects a lane port that
the lane does not have. The bump map fails when a bump's 16 um pad covers no
M9 pin of its own net or a supply has no bump. The target also fails on a
cluster abstract whose pins differ from release 1.1's, on a
SPEF of the wrong design, on a file that the constraints source and that is
missing, and when no flat timing report exists or one is older than either
layout. Each check was seen to fail once on a bad input: a GDS with the lane
cell emptied, a lane netlist whose module took the top's name, a bump moved
off its net's straps, and a folder without flat timing reports.

Outline and pins
----------------

The cluster is 290.712 x 243.984 um with its origin at the south-west corner.
Every signal pin is on M4 (west and east edges) or M5 (north edge). The
positions below are read from the abstract of run r18, which release 1.4's
equals pin for pin (``make handoff`` on run r32's layouts), and the LEF gives
each pin exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - M5
     - ``pcs_data[191:0]`` and ``pcs_valid[3:0]``, each lane's word above its
       lane, ``scan_in[19:16]`` and ``scan_out[19:0]``
   * - west, 44 to 50 um
     - M4
     - ``rx_refclk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``
   * - west, 208 to 221 um
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``
   * - east, 48 to 50 um
     - M4
     - ``scan_in[15:8]``
   * - east, 170 to 173 um
     - M4
     - ``ring_out_data[7:0]``, ``ring_out_valid``
   * - whole die
     - M9
     - ``VDD``, ``VSS``, ``VDDA``

The abstract closes every layer that the cluster uses, M1 to M9 included, over
the whole die. The chip therefore routes nothing across the cluster and
reaches its supplies through the M9 pins alone.

Supplies of the cluster
-----------------------

At the chip, the cluster takes its supplies on M9. Every M9 strap is a pin
along its whole length. M8 and M9 straps are 2 um wide, in VDD and VSS pairs
6 um apart (VDDA and VSS over the receive macro), with the pair centres at
x = 31.44 + 6k um, the power strap 1.5 um west of a centre and VSS 1.5 um east.
The bump map that the cluster is analysed with is ``bumps`` in
``flow/xtc_cluster.settings.tcl``: 16 um pads in columns 30 um apart, centred
on the macro (x = 145.44 um). The row over the macro holds the four VDDA bumps
at 30 um and 90 um either side of its centre line, alternating with five VSS
bumps, one at each end of each of the macro's four slices, and seven rows
above, 30 um apart, carry VDD and VSS in a checkerboard. Every pad
also covers two straps of the other net, so the bump layer must land only on
the straps of its own net. VDDA is kept apart from the digital grid and reaches
only the macro.

Sign-off feeds each supply at these bumps alone (``[power]`` in
``signoff/xtc_cluster.toml``). The drop analysis draws the receive macro's
current at one node joined to the centres of its supply bars, so the figures at
the macro are estimates (:doc:`design_review`, row 16).

``lef/xtc_cluster.bumps.csv`` is written from that list each time the views are
built, so it always gives the map that the settings hold. VDDA must stay a
net of its own at the chip too, since the cluster's LVS takes it apart from
VDD, and VSS carries the macro's return current as well as the digital one.

Clocks
------

``clk`` enters at ``rx_refclk``, crosses about 100 um of wire to the macro's
``refclk`` pin and leaves the macro at ``clk_out``, the root of the cluster's
tree, at the centre of the macro's north edge. The wire takes 10.6 ps and the
macro's arc about 20 ps at every corner, so ``u_rx/clk_out`` sees the edge
about 31 ps after the port (an estimate, since the arc is the macro's own
view). In the functional constraints the port carries the clock ``rx_refclk``
and ``clk`` is generated from it at ``u_rx/clk_out``, from release 1.1 on. The
chip's constraints should define the two the same way, or the common tree of
``clk`` earns no reconvergence credit. ``ring_clk`` and ``scan_clk`` have trees of their
own from their ports, and in shift both trees carry ``scan_clk`` through the
clock muxes in the top.

The table gives the insertion that the cluster presents behind each clock,
counted from ``u_rx/clk_out`` for ``clk`` and from the port for the others,
to every register and memory clock pin in the top and inside the lanes. A
pin's insertion is the middle of its early and late arrival with sign-off's
5% derates. SS and FF for ``clk`` and ``ring_clk`` come from the flat report
of run r32 (``build/xtc_cluster/reports/clock_insertion_func.txt``, both
levels' netlists and parasitics). TT and ``scan_clk`` come from the top's own
report of run r32 (``final_insertion.txt``), where each lane counts with its
mean insertion from its timing view. Figures for ``clk`` rest on the macro's
own view of its arc and of the drive at ``clk_out``, so they are estimates.

.. list-table:: Insertion of run r32 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
     - Spread
   * - ``clk`` (estimate)
     - SS
     - 377.4
     - 424.9
     - 441.9
     - 64.5
   * - ``clk`` (estimate)
     - TT
     - 289.0
     - 311.6
     - 336.1
     - 47.2
   * - ``clk`` (estimate)
     - FF
     - 236.0
     - 255.6
     - 274.4
     - 38.3
   * - ``ring_clk``
     - SS
     - 417.6
     - 453.9
     - 470.3
     - 52.7
   * - ``ring_clk``
     - TT
     - 326.6
     - 330.6
     - 355.1
     - 28.6
   * - ``ring_clk``
     - FF
     - 265.3
     - 276.5
     - 284.7
     - 19.5
   * - ``scan_clk`` (test)
     - SS
     - 453.7
     - 479.7
     - 537.0
     - 83.3
   * - ``scan_clk`` (test)
     - TT
     - 351.7
     - 370.9
     - 418.9
     - 67.2
   * - ``scan_clk`` (test)
     - FF
     - 293.7
     - 313.3
     - 356.3
     - 62.6

The timing views carry the same trees as the minimum and maximum clock tree
path of each clock port. Note that the minimum at ``rx_refclk`` (10.6 ps) is
the macro's own ``refclk`` pin and not a register, so a chip that balances its
tree to the cluster takes the maximum, or the figures above.

Modes and test ports
--------------------

The cluster has three modes. In func ``test_mode`` and ``scan_en`` are held
at 0, ``scan_clk`` stands still, and ``clk`` and ``ring_clk`` run
asynchronously to each other. In test ``test_mode`` is 1, ``scan_clk``
(5.0 ns) is the only clock that runs, ``rx_refclk`` and ``ring_clk`` are held
low, and both resets are held high. Shift holds ``scan_en`` at 1, and capture
lets it switch: 1 while the chains shift and 0 for each capture pulse. The
specification's Scan test section gives the test program in full.

The scan ports keep their func budgets (100 ps in, 444 ps out on ``clk``), but
these do not add up across clusters: a ``scan_out`` joined to another cluster's
``scan_in`` needs about 640 ps of half-cycle path. Joined chains are therefore
timed in the chip's shift mode, and in func the chip must treat the paths from
one cluster's ``scan_out`` to another's ``scan_in`` as false, since ``scan_en``
is low there and no flop takes its scan input.

The chip's test program changes ``scan_en`` at most 2.0 ns after a rising
edge of ``scan_clk``, counted from the mean clock arrival of that edge, as
``scan_in`` is. The cluster takes it into a register at the next falling edge
and drives every scan enable from there, so a capture pulse is a rising edge
followed by a falling edge, and so is every load and unload cycle. After
``test_mode`` rises the register still holds 0 from functional operation, so
the program gives one ``scan_clk`` cycle with ``scan_en`` high before the
first load. In cycles the program is release 1.2's and 1.3's, with
``scan_en`` low for the cycle of the capture pulse. Only the edge that its
changes follow moves, from the falling edge to the rising edge half a cycle
before. The patterns themselves must be made again from release 1.4's chain
orders, since the new layout orders each chain anew along its clock trees. A load of a lane chain takes as many
cycles as the chain has flops, 1270 at most. The capture constraints,
``sdc/xtc_cluster.capture.sdc``, time ``scan_en`` to its register and the
register to every enable, in the layout's repair and in sign-off.
On r32's layouts ``scan_en`` reaches its register with +189.5 ps of setup at
SS, and the register reaches every enable with +896.4 ps of setup at SS and
+163.4 ps of hold at FF, the falling-edge registers' included (flat timing).

Where the chip joins chains, the edges of the flops at the join matter.
Every chain ends on a rising-edge flop, and lane chains and chain 18 of the
top start with
falling-edge flops. Joined straight from a ``scan_out`` to such a ``scan_in``,
the two flops at the join take the same bit in every shift cycle, and the
first one's captured bit is lost in the unload. A joined chain therefore needs a rising-edge flop, or a latch that is
open while ``scan_clk`` is low, between the two clusters, or each chain keeps
its own tester pins. No joined chain was simulated here.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops a chain
   * - lane L's four chains
     - ``scan_in[4L+3:4L]`` to ``scan_out[4L+3:4L]``
     - 1269 or 1270
   * - the top's four chains
     - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - 734 or 735

A load therefore takes 1270 shift cycles (run r32). Each flop inverts the
data that it passes on, so patterns need the chain orders
(``reports/scan_chains_ordered.txt`` of each level), which are not part of the
hand-off views. The chains are ordered along the clock trees of each layout
(see the specification, Scan and clock gating), so patterns are made for one
release's layouts.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both
are asynchronous at the port, are synchronized inside the cluster, and must
be held low for at least 24 ns, that is 27 ``clk`` cycles or 6 ``ring_clk``
cycles. Each may be applied alone. The constraints bound each reset by one
``clk`` period (888 ps) to the synchronizers' first stages, with no hold
check. During scan test both are held high. The specification's Resets
section gives what each reset alone does and the first word and frame taken
after it.

Port budgets
------------

``make flat-timing-tables`` takes the arrival and required time at every lane
port from the cluster's flat timing, in each mode and corner, and writes a
budget SDC per lane and mode (``build/xtc_cluster/reports/flat/budgets/``) and
the table below, which sets each port group against the lane's own
constraints, in func, shift and capture. The copy here is from run r32's layouts, timed with the
reference registers that the top's own timing takes (see Reading the constraints).

.. include:: generated/port_budgets.rst

Macro interface
---------------

Every ``smp_data`` and ``smp_valid`` capture's worst setup and hold slack per
mode and corner, from the same flat sessions of run r32. In shift and capture ``rx_refclk``
is held low, so the macro launches nothing and no transfer across the
interface is timed (the specification, Macro interface). Every capture meets
setup and hold at SS, TT and FF in func.

.. include:: generated/macro_interface.rst

Reading the constraints
-----------------------

Both SDC files are in ps and fF. They source the sign-off command's helper,
``/opt/signoff/sdc.tcl``, by its full path; it is not part of the hand-off, so
an integrator without it must define the one procedure it provides.
The helper defines ``at_mean_arrival``, which the port budgets use. Once the
variable ``clock_tree_built`` is set to 1 it returns ``-clock`` with a
``-reference_pin`` at the register nearest the clock's mean arrival, and
before that ``-clock`` alone. It is written for OpenSTA's Tcl commands, so
the constraints read in sta or OpenROAD.

The reference pins lie inside the cluster, so the constraints time the
cluster as a whole from ``netlist/xtc_cluster.v`` and the two SPEF files
(each lane's parasitics read under its instance path), not against the
Liberty view. They must be read after the parasitics, because the mean
arrival exists only then, and one mode a session, because the reference pins
of two modes cannot be held at once. ``scripts/flat_timing.tcl`` reads them
this way. At the chip the Liberty views stand for the cluster, and the chip's
own constraints set the budgets at its ports.

Read flat, ``at_mean_arrival`` counts the lanes' registers too and picks a
register inside a lane, 23 ps later for ``clk`` at SS on r18's layouts. The
cluster was closed and signed off with the lanes as blocks, where the mean
covers the top's registers alone. From run v1 on, the project's flat timing
therefore reads a copy of the constraints that names the registers which a
load with the lanes' views picks (``scripts/flat_references.tcl``). On
release 1.4's layouts (run r32) these are the spare flop ``spare_24_flop``
for ``clk`` and ``u_ring.u_node.status_copy[54]`` for ``ring_clk`` in func,
and ``u_ring.search_base[4]`` for ``scan_clk`` in shift and capture. An
integrator who times the cluster flat should name the same registers. The
reports in ``timing/`` are made this way.

What was not checked
--------------------

- The cluster's tightest setup path is a memory's read into the history's
  aligned words, +38.8 ps at SS in sign-off, and flat func timing has
  +14.9 ps at SS (run r32). Hold at FF has +9.8 ps in sign-off and +10.5 ps
  in flat timing.
- The reports in ``timing/`` are those of the release's ``make signoff``, made
  with the constraints of the release commit, which ``sdc/`` holds too.
- The drop at the receive macro rests on its abstract. Sign-off draws its
  current at one node, and the per-bar figures (VDDA 1.74%, VSS 1.67% from
  the macro's current alone, runs r12, r18, r26 and r32) come from the project's own resistor
  model of the straps over the macro.
- Every path through a memory rests on its typical-only view, and every
  sample capture and every ``clk`` arc on the receive macro's own views, so
  the timing views and flat timing figures on those paths are estimates.
- The timing views cover func alone. They leave out the exceptions that the
  router cannot model (those with ``-to`` or ``-through``, which bound the
  crossings inside the cluster), and they were not compared with flat timing
  of the same layout. They are written with the cluster's derates taken off,
  as the lane's views were up to release 1.1, so their checks at the inputs
  leave out the 5% derate of the paths inside the cluster (see Lane timing
  views).
- The kit has one set of extraction rules (``rcx_patterns.rules``, no corner
  models), so each level has one SPEF and the same parasitics serve SS, TT
  and FF. No wire corner was analysed.
- The abstract was not tried in a chip-level placement or route. Its supply
  pins were checked against the bump map only.
- The joined netlist was linked once by the timer with the kit's SS views
  (139,578 instances, four lanes, 31 memories), but it was neither simulated
  nor proven equal to the RTL as one file. The scan shift and four-state
  checks run on the same two netlists read separately.
- The GDS check finds empty cells only. DRC and LVS of the merged layout are
  the sign-off command's, and the chip's own DRC and LVS need the macro's and
  the memory's layouts from their owners.

Lane partition
--------------

The lane partition ``xtc_lane`` is hardened once and placed four times in the
cluster, south edge on the macro's halo line.

Lane outline
~~~~~~~~~~~~

The outline is sized from 52% utilization of the synthesized cells and the
five memories, with every flop counted at the size of its scan twin, at an
aspect ratio of 2.5 (taller north to south). The core is inset 1.08 um from
the die on every side. The die width is rounded up to a multiple of 0.432 um
(8 placement sites, 9 M5 tracks) and the height to a multiple of 2.16 um
(8 rows, 45 M4 tracks). With four reflection taps the floorplan gives
64.368 x 157.680 um at 52.3%, which the outline keeps until it is fixed at RTL
freeze. Placement, with a setup repair, ends at 54.3%.

A lane must be placed in the cluster with its origin on a multiple of 0.432 um
in x and 2.16 um in y, so that its pins and rows stay on the top's tracks and
rows.

The five memories stand flush with the core's west and east edges, three on
the west and two on the east, stacked about the middle of the height. The west
ones are mirrored (``MY``) so that the pins on both sides face the datapath in
the middle. Each memory has a 2 um halo in which no rows are made.

Lane pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - south
     - M5
     - ``rx_data``, ``rx_valid``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``
   * - north
     - M5
     - ``dec_data``, ``dec_valid``, ``err_sign``, ``err_valid``,
       ``agg_data``, ``agg_valid``, ``scan_out``
   * - west
     - M4
     - ``ring_in_data``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``
   * - east
     - M4
     - ``ring_out_data``, ``ring_out_valid``
   * - whole width
     - M6
     - ``VDD``, ``VSS``

The sample pins are fixed so that they line up with the receive macro's pins
below them. ``rx_data[k]`` sits at x0 + 0.096 k um from the lane's west edge,
every second M5 track, and ``rx_valid`` follows at x0 + 18.432 um. The group is
centered on the lane, so x0 is 22.956 um for the present outline and
``rx_valid`` sits at 41.388 um. ``clk`` is fixed 1 um west of ``rx_data[0]``
(21.948 um), where the top's clock tree reaches the lane. In the cluster the
lanes stand at a pitch of 73.392 um (9.024 um channels), which lines every
sample pin up with the macro's. The other pins are placed by the router's pin placer on their
edge, and the west and east pins keep clear of the memories' height.

Supply and reserved routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M6 straps 0.288 um wide that run across the
whole width, two pairs in every 8.64 um. Within the first period the ``VDD``
straps are centered 1.560 um and 3.560 um above the die's south edge and the
``VSS`` straps 1.944 um and 3.944 um, and the pattern repeats every 8.64 um.
The top joins them from M7. Below M6 the grid has M5 straps every 2.7 um for
each net, 1.08 um over the memories, and M1 and M2 rails on every row.

The lane routes on M2 to M6 and leaves a third of its M6 tracks to the top's
buses and clock. A routing blockage 2.88 um high (45 of every 135 M6 tracks)
covers the whole width every 8.64 um, starting 4.32 um above the south edge,
so the band lies between the supply pairs. Over the present height that is 18
bands, 32.9% of the lane height.

Lane scan chains
~~~~~~~~~~~~~~~~

Every flop is a scan flop (``SDFHx*`` on the rising edge, ``SDFLx*`` on the
falling edge). The lane has four chains, from ``scan_in[i]`` to ``scan_out[i]``,
of equal length within one flop, stitched by location in four columns of equal
flop count after the first placement and ordered along the lane's two clock
trees once they are built. Each chain starts with its falling-edge sample
registers and ends on the ``clk`` tree, near the north edge, and none ends on a
synchronizer's first stage. ``SDFHx*`` and ``SDFLx*`` have only an inverted output, so a chain
inverts at every flop and at any inverter that placement put between two flops.
The order of each chain is written to ``build/xtc_lane/reports/scan_chains_ordered.txt``.

Lane timing views
~~~~~~~~~~~~~~~~~

The views that the top reads stand in ``build/xtc_lane/views``: the abstract
``xtc_lane.lef`` and the Liberty files ``xtc_lane_ss.lib``, ``_tt.lib`` and
``_ff.lib``, one session a corner (``make views-lane``). Each session writes
the model twice from the routed lane, the second time with no clock latency at
the first stages of the reset synchronizers that ``ring_rst_n`` reaches and
that ``rst_n`` reaches in the ``ring_clk`` domain, and
``flow/lane_view_resets.py`` takes the checks of those two pins from the
second model. The lane's derates stay in both models, and the clock ports have
no driving cell. The specification (Timing across the levels) gives the
reasons.

``scan_en`` keeps its checks in the views, against the ``clk`` and
``ring_clk`` pins, so that the cluster times the enable from its register into
each lane in shift and capture. In func ``test_mode`` holds the enable low at
the cluster, and the checks are not used. The view session's merge keeps
``scan_en``'s checks as written, since the enable also reaches the reset
synchronizers' first stages.

``make edge-timing`` times the routed cluster once with these views and once
flat and sets the worst slack of every lane, port, check and pair of clocks
side by side. On r18's layouts the views of release 1.1 read the reset paths
up to 205 ps, the ring inputs up to 43 ps and the other inputs 8 to 16 ps
better than flat timing, and the new views agree with it within 1.2 ps at SS
and FF (run v1). On release 1.4's layouts (run r32) every one of 304 groups
agrees within 1.9 ps at SS and FF, the worst being the reset into lane 3,
which the timing ECO gives a buffer of its own at each lane's pin.
