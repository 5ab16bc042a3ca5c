Top power grid: macro bars, partition row and analog feeds
==========================================================

The TopMetal2 straps continue the front-end macro's VDD and VSS bars, so their
width (10 um), spacing (10 um) and pitch (80 um) are read from the macro's
view. The first grid put the straps 5 um below the bars, because pdngen takes
``-offset`` to a strap's centre line, and the straps that overlapped a bar of
their own net were cut back. Adding half the width to the offset aligned them.

pdngen still stops each strap that continues a bar 4 um short of the macro's
east edge, since it treats the macro's own pins as obstructions. A 6 um piece
of the same net now closes each of the four gaps::

    VDD bar at 303.78 um joined by a bridge of 4.00 um
    VSS bar at 323.78 um joined by a bridge of 4.00 um

The straps over the partition row then met no TopMetal1 strap of the strip, and
``check_power_grid`` failed for VDD::

    [WARNING PSM-0039] Unconnected instance u_corr0/VDD at location (451.120um, 1181.347um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

VSS passed only because one strap of the regular TopMetal1 pattern fell into
the 11.5 um gap at the west end of the row. Each end of the row now holds a VDD
and a VSS TopMetal1 strap from one strap pitch below the row to the core's top,
entered as a grid of existing shapes so that pdngen adds their vias. The floor
plan keeps at least 12 um for them (see the outline record).

VDDA and VSSA are nets of their own, made after pdngen. Each analog bar is
continued to the west edge, VDDA is fed from the south edge over the macro's
southeast corner and VSSA from the south edge 5 um east of the macro, so that
no analog strap crosses another. A keep-out over the macro's south part and
the halo east of it keeps the digital straps away during pdngen.

.. list-table::
   :header-rows: 1

   * - Net
     - First grid
     - Aligned straps, bridges, row links
   * - VDD
     - PSM-0069, 4 partitions unconnected
     - all shapes connected
   * - VSS
     - connected through a stray strap
     - all shapes connected
   * - VDDA, VSSA
     - not yet made
     - all shapes connected

Ten PDN-0110 warnings remain, where the link straps cross standard cell rails
at the west end of the strip and no Metal1 via stack is placed. Those rails
are fed by the regular straps. IR drop and current density were not analysed.
