012 SRAM pins moved onto the M4 tracks
======================================

Run 011 showed that no SRAM signal pin lies on an M4 track. To test the fix
before the floorplan takes it, the eight SRAMs of the saved global route of
run 011 were moved up by 18 nm, which puts each pin centre on a track, and
detailed routing was started again from there. The move is a one-off on the
build database. The committed flow still places the SRAMs on the row grid,
so ``make route`` will stop as run 011 did until the floorplan places them
at multiples of 48 nm.

With the pins on the tracks the router finds every pin on its grid (no
DRT-0418) and passes the window that failed before. Its first passes read::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 47244 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 47345 violations.

The 18 nm move shifts each SRAM's M4 supply pins under the vias that the
power grid put on them. The vias keep 18 nm of enclosure inside the 96 nm
pins, but the grid was not checked again. Not finished when this was
written: detailed routing, fill, the GDS, extraction and the clock
measurement on routed wires.
