Partition power grid: strap offset against the bank edges
=========================================================

With TopMetal1 straps every 40 um per net at a fixed offset of 10 um, one strap
on the first outline straddled the east bank's inner edge by 0.54 um and got no
via stack to the bank's Metal4 supply pins::

    [WARNING PDN-0110] No via inserted between Metal4 and TopMetal1 at (675.3600, 489.9900) - (675.9000, 494.4000) on VDD

40 such warnings were given, one for each Metal4 pin that the strap crossed. The
other straps over the bank were connected, and ``check_power_grid`` passed. The
bank's position follows the outline, which follows the synthesized area, so a
fixed offset would meet an edge again. The grid stage now takes the offset, in
steps of 0.5 um, that keeps every strap farthest from the four long edges of the
banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline, fixed offset
     - Current outline, chosen offset
   * - Offset (um)
     - 10.0
     - 7.0
   * - Clearance to the nearest bank edge (um)
     - -0.54 (straddling)
     - 5.4
   * - PDN-0110 warnings
     - 40
     - 0

A missing via stack on a bank was also provoked on purpose: without the bank
grid, ``check_power_grid`` stops with PSM-0069 and lists the banks' VDD! and
VDDARRAY! pins, which the flow checks report as an unconnected supply. IR drop
was not analysed.
