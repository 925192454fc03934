Trial i1: the rise of the drop from the bumps between r12 and r18
=================================================================

The cluster's drop from the bumps rose from 1.64% on VDD and 1.63% on VSS in
run r12 (release 1.0) to 1.90% and 1.91% in run r18 (release 1.1), against the
top's 2.0% and at an equal power (324.6 and 324.3 mW). Nothing in the grid or
the feeds changed between the two runs, and the load by region is the same
within a few tenths of a milliwatt. The rise comes from where two clock
buffers sit at the end of one rail.

Both runs' sign-off folders were kept, so the comparison reads their ``ir``
and ``power`` outputs and the final DEFs directly. No sign-off run was
repeated for the comparison. ``make ir-compare`` (``scripts/ir_compare.py``)
prints the tables below, where R12_BUILD and R18_BUILD are the two runs' build
folders::

   make ir-compare IR_RUNS="r12=R12_BUILD r18=R18_BUILD"

What did not change
-------------------

The supply wires of the two final DEFs are identical, byte for byte, from
the floorplan on. The sign-off ir scripts of both runs are identical too
once their lists of instance power are taken out, so the feeds (300 points
for VDD, 350 for VSS), the layer resistances and the voltage are the same.
Between ``fc2cbe9`` and ``3338db5`` no commit touches
``flow/xtc_cluster.pdn.tcl``, the bump map in ``flow/xtc_cluster.settings.tcl``,
``scripts/bump_sources.py`` or ``signoff/xtc_cluster.toml``.

The load is the same by region. Figures are from the VDD ir script's list of
instance power, in mW, with the number of instances in brackets:

==========================  ==================  ==================
region                      r12                 r18
==========================  ==================  ==================
lanes                       168.93 (4)          168.68 (4)
memories                    68.18 (11)          68.16 (11)
top's cells in the strip    7.23 (27,464)       7.19 (21,654)
top's cells elsewhere       0.25 (279)          0.22 (280)
total on VDD                244.59              244.24
==========================  ==================  ==================

VSS carries the receive macro's 80.04 mW as well in both runs. The top lost
5,800 cells, most of them hold cells that draw almost nothing, so the strip's
power stayed at 7.2 mW. With 10 um bins over the strip, the mean change of the
worst drop in a bin is +0.01 mV on VDD and +0.05 mV on VSS.

Where the worst node lies
-------------------------

In both runs every worst node lies at the north end of a gap between two
memory pairs, at the first cell site of a row beside a memory's halo, on the
rail of two ``BUFx12f`` clock buffers that drive one memory's ``wclk`` and
``rclk``. The memories' clock pins are 25.7 um up their 28 um west or east
edge, at y = 240.4 um, so each memory puts such a pair at the end of a row
in the strip's top rows. Each buffer draws about 21.6 uW, and the pair about
62 uA.

The sign-off items::

   r12  drop/VDD  1.6363 % (at most 2), 11.5 mV at clkbuf_leaf_14_clk_strip_0_1_1_out (114.48, 240.57)
   r12  drop/VSS  1.6336 % (at most 2), 11.4 mV at clkbuf_leaf_0_clk_strip_0_1_0_out (83.592, 240.3)
   r18  drop/VDD  1.8999 % (at most 2), 13.3 mV at clkbuf_1_4__f_clk_strip_1_0_1_out (198.045, 240.57)
   r18  drop/VSS  1.9124 % (at most 2), 13.4 mV at clkbuf_leaf_5_clk_strip_0_1_1_out (114.372, 240.3)

The core's M5 straps stop at the memories' 2 um grid halo, and their 5.4 um
pitch falls differently in each gap, so a row end can lie up to 5.4 um of
rail from the first M5 strap of one net. The rails are 18 nm wide on M1 and
M2, about 28 ohm a micron for the pair. Most of the worst drop therefore falls
along the last few microns of one rail. Lines of ``make ir-compare``::

   r12 VDD: 11.45 mV (1.636%) at clkbuf_leaf_14_clk_strip_0_1_1_out (114.480, 240.570); nearest VDD M5 strap at x = 116.78 (2.30 um along the rail), 7.60 mV beside it
   r12 VSS: 11.44 mV (1.634%) at clkbuf_leaf_0_clk_strip_0_1_0_out (83.592, 240.300); nearest VSS M5 strap at x = 86.18 (2.59 um along the rail), 6.97 mV beside it
   r18 VDD: 13.30 mV (1.900%) at clkbuf_1_4__f_clk_strip_1_0_1_out (198.045, 240.570); nearest VDD M5 strap at x = 203.18 (5.14 um along the rail), 3.31 mV beside it
   r18 VSS: 13.39 mV (1.912%) at clkbuf_leaf_5_clk_strip_0_1_1_out (114.372, 240.300); nearest VSS M5 strap at x = 118.58 (4.21 um along the rail), 6.53 mV beside it

==========================  ===============  ===============  ===============  ===============
figure                      r12 VDD          r12 VSS          r18 VDD          r18 VSS
==========================  ===============  ===============  ===============  ===============
worst node (x, y in um)     114.48, 240.57   83.59, 240.30    198.05, 240.57   114.37, 240.30
gap                         copies 3 and     copies 1 and     copies 5 and     copies 3 and
                            search 0         2                6                search 0
rail to the first strap     2.30 um          2.59 um          5.14 um          4.21 um
drop beside that strap      7.60 mV          6.97 mV          3.31 mV          6.53 mV
drop along the rail end     3.85 mV          4.47 mV          9.99 mV          6.86 mV
worst drop                  11.45 mV         11.44 mV         13.30 mV         13.39 mV
==========================  ===============  ===============  ===============  ===============

The mesh under the worst node is no worse in r18 (3.3 and 6.5 mV beside the
strap, against 7.6 and 7.0 mV). The rail ends carry the rise. In r18 the pair
of copy 5 stands at x = 197.86 and 198.23 um, right at the row end and 5.1 um
from the VDD strap, where in r12 it stood at 198.77 and 199.75 um, and that
rail read 8.6 mV. On the VSS side, the pair of copy 3 in r18 shares the VSS
rail at y = 240.30 (rows 703 and 704), where in r12 it shared the VDD rail at
240.57, so the VSS rail at the end of that gap went from 7.8 to 13.4 mV. Which
rail the legalizer gives each pair, and how close to the row end, differs
from one tree to the next. Release 1.1 rebuilt the tree stage with other
repair settings and scan order, so its pairs fell on two longer rail ends.

Every memory's pair makes such a spot. The drop at each, from ``make
ir-compare``, in mV:

=================  ==========  ==========  ==========  ==========
memory             r12 VDD     r12 VSS     r18 VDD     r18 VSS
=================  ==========  ==========  ==========  ==========
copy 0             7.29        3.06        6.54        2.86
copy 1             2.67        **11.44**   3.69        8.33
copy 2             3.78        6.77        4.62        7.11
copy 3             **11.45**   9.58        9.69        **13.39**
copy 4             7.35        8.88        7.39        4.21
copy 5             8.57        8.34        **13.30**   8.56
copy 6             5.98        10.53       7.24        9.01
copy 7             5.03        4.42        5.06        7.51
search 0           8.14        10.08       8.97        9.50
search 1           9.80        6.12        10.29       6.14
search 2           6.74        9.82        11.31       8.15
=================  ==========  ==========  ==========  ==========

The spread within one run (2.7 to 13.4 mV) is far larger than the change of
any region's load, and the sign-off figure is the largest of these 22 values.

Cause and fix
-------------

The rise is not a fault of the grid script, the bump map or the feeds, all
unchanged, and the power did not move. It is a weakness of the grid that both
releases share. Each memory places a 62 uA pair of clock buffers at the end
of a rail whose first strap of one net can be 5.4 um away, so the top's
figure depends on where the legalizer puts 22 buffers. The two parts can
also add up worse than in either run. r18's rail end (10.0 mV) in the gap
of copy 3, whose mesh read 7.6 mV beside the strap in r12, would give about
17.6 mV, or 2.5%, with the same grid and the same power.

The router's grid builder can add a short strap wherever a rail runs on more
than half a pitch past its last strap. The flow now builds the cluster's grid
through ``build_power_grid`` in ``tools/layout_hooks.tcl``, which asks for
exactly that, in place of the plain grid command in
``flow/xtc_cluster.pdn.tcl``.

On r18's routed layout, ``make grid-trial`` rebuilt the grid with the
unchanged script first, which gave supply wires identical to r18's, and then
with the rail ends fed, in a copy of the script (``pdn_feed.tcl``) kept outside the
repository::

   make grid-trial GRID_LAYOUT=R18_BUILD/xtc_cluster/final.odb GRID_SCRIPT=pdn_feed.tcl GRID_DEF=feed.def

The option added 21 M5 straps (12 on VDD, 9 on VSS) with their via stacks
down to the rails (2,627), and lengthened 123 of the strip's short M6 pieces
to reach them. No other supply wire changed. Of the new straps, 15 stand at
the strip's row ends beside the memory halos (among them VDD at x = 198.44
um in the gap of copies 5 and 6, and VSS at 114.11 and 83.68 um), and 6 in
the channels between the lanes.

The sign-off command's ir check then ran on that DEF, from a clone at
``3338db5`` whose build folder links r18's files and takes the trial's DEF as
``build/xtc_cluster/final.def``::

   signoff run signoff/xtc_cluster.toml --only ir -j 3 --out ../so_feed

It ran the power check afresh on r18's netlist, and the loads came within 1.2
uW of r18's in total (at most 0.7 uW on one instance). The items::

   drop/VDD   1.4239 % (at most 2), 9.97 mV at u_history.g_copy[3].u_ram.u_ram (107.58, 228.624)
   drop/VDDA  0.34343 % (at most 2), 2.4 mV at u_rx (145.44, 20.196)
   drop/VSS   1.6099 % (at most 2), 11.3 mV at u_rx (145.44, 24.676)

==========================================  ==========  ==========  ==========
figure                                      r12         r18         r18 with
                                                                    fed rail
                                                                    ends (i1)
==========================================  ==========  ==========  ==========
drop from the bumps, VDD                    1.64%       1.90%       1.42%
drop from the bumps, VSS                    1.63%       1.91%       1.61%
worst VDD node                              rail end,   rail end,   memory
                                            copy 3      copy 5      copy 3
worst VSS node                              rail end,   rail end,   receive
                                            copy 1      copy 3      macro
worst drop at a memory's clock drivers      11.45 mV    13.39 mV    9.01 mV
==========================================  ==========  ==========  ==========

With the rail ends fed, no clock buffer sets the figure any more. VDD's worst
node is the memory of copy 3, which draws about 6 mW at one point, and VSS's
is the receive macro's joined node, which read the same 11.27 mV in r12 and
is set by the macro row's bumps. Both figures then rest on the mesh and the
bumps, not on where the legalizer puts a buffer.

What was not checked
--------------------

The change to ``flow/xtc_cluster.pdn.tcl`` is proposed here and not made,
because it needs a whole ``make signoff`` to be judged. The trial changed the
supply wires on a routed layout, so the added straps can cross signal wires
on M5 there. Sign-off's ir check does not look for shorts, and neither
routing, DRC nor LVS was judged on the trial. In a real build the straps are
drawn at the floorplan, before routing, and that run must show that the
memories' pins and the gaps stay routable with them and that the tree stage
gives the same insertion. The trial was run on r18's placement alone, not on
r12's. The lanes' own drop (their 0.5% share), the current density in the
rail ends (``ir/*.current.csv``) and the per-bar drop at the macro were not
looked at. The grid over the macro is unchanged by the option. The comparison
reads the drop at the instance nodes that sign-off writes, not at every node
of the grid.

A first sign-off run of the trial was stopped and discarded. Its build folder
lacked the lane's sign-off folder, so the lanes drew 0 mW and VDD read 1.40%
at 75.6 mW.
