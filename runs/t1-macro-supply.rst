Trial t1: the receive macro's VSS bars and the macro row's bumps
================================================================

The per-bar check (``make vdda-bars``) was first run on the routed cluster of
run r10 (commit ``c08243c``). It spreads each of the macro's four slices'
20 mW along that slice's own five bars, where sign-off joins the bar centres
into one node. VDDA passed and the macro's VSS bars did not::

   VSS (over the macro): 78 wires, 20 bars, 195 vias, 70 fed nodes under 3 bumps
   slice  drop mV  drop %  bar      x um     y um
       0    41.66    5.95    4    26.440   42.596
       1    11.69    1.67    4   113.940   42.596
       2    11.69    1.67    4   173.940   42.596
       3    45.46    6.49    4   264.440   42.596

The macro row's three VSS bumps stood between the slices, at 85.44, 145.44 and
205.44 um. An outer slice's bars therefore reached a fed strap only at their
inner end, 54.5 and 57.5 um from their far ends, and M8 and M9 carry 0.4 ohm a
square. The mesh north of the macro helps little: with the VSS wires 40 um
north and the bumps whose pads land on them in the network, slices 0 and 3
still read 2.26% and 2.23%.

Fix
---

The macro row has room for two more bumps on the 30 um columns, at 25.44 and
265.44 um, one at each end of the macro. A pad at 265.44 um already covers the
VSS strap at 260.94 um. At the west end the macro's straps began with VDDA at
29.94 um, so the macro grid now starts with VSS at 26.94 um (``-nets {VSS
VDDA}`` and an offset one strap pitch earlier), which lines up with the core's
VSS strap above the halo and is bridged to it like the others. Every other
strap over the macro stays where it was.

The cluster's floorplan stage was rerun alone with the change (t1, on run r9's
synthesized netlist and lane views), and the check read on its DEF, since the
grid over the macro is complete after the floorplan and no later stage
changes it:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (three VSS bumps)
     - t1 (five VSS bumps)
   * - VDDA, per bar
     - 1.74%
     - 1.74%
   * - VSS, macro current alone, per bar
     - 6.49% (slice 3)
     - 1.67% (every slice)
   * - VSS, with 40 um of mesh north
     - 2.26% (slice 0)
     - 1.04%
   * - VSS bridges over the halo, strap pins over the macro
     - 39, 79
     - 40, 80

The bump sources in ``signoff/xtc_cluster.toml`` were written again from t1's
floorplan. Sign-off's own drop with the new sources, and every other check on
the new grid, come from the next whole ``make signoff``. t1 ran no placement
or routing.
