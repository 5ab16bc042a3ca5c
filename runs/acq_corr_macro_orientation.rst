Partition macro placement: turned banks placed through the database
====================================================================

The macro stage first placed the SRAMs with ``place_macro``. The west bank
(R90) was placed, but the east bank (R270) was refused::

    [WARNING MPL-0036] Orientation R90 specified for macro u_bank0.u_ram is a right angle rotation. Snapping is not possible.
    [ERROR MPL-0034] Cannot place u_bank1.u_ram at (675.36, 483.84) (1360.85, 703.61), outside of the core (4.8, 3.78) (895.2, 1292.76).

The box in the message is the bank's unturned outline (685.49 x 219.77 um)
taken at the requested corner, so the command checks an R270 placement against
the wrong outline. It also moved the twiddle RAM by 0.42 um while trying to
align its pins with the tracks (MPL-0002, 6 of 184 pins aligned).

The stage now sets each SRAM's orientation and location in the database, with
the location on the site and row grid, and marks it FIRM. The floorplan check
confirms the result from the pin positions: the west bank faces east, the east
bank faces west and the twiddle RAM faces south. The negative test
``make corr-check-floorplan-negative`` turns the west bank to R270 and the
check then fails on that bank alone.
