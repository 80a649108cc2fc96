014 Power grid for the deck, clock layers
=========================================

Run 013's GDS broke two of the deck's width rules, both in the power grid.
M9.W.5 (M9 no wider than 2 µm) failed on the plan's 16 µm straps under the
bumps. M7.W.2 (M7 no wider than 640 nm across its direction) failed on all
42 M6 to M8 via stacks: pdngen joined each M8 strap straight to the M6 strap
under it, and every stack's M7 landing became one bar along the strap::

    VDD via via6_7_360450_288_4_4618_78_78 360.414x0.288 : 21
    VDD via via7_8_360450_288_4_4621_78_78 360.414x0.288 : 21

Those bars also cut every M7 track each 5.4 µm, so the router of run 013 put
1.3 mm of its 1.6 m of signal wire on M7, and 15 µm of clock.

The grid now has upright M7 straps of 0.288 µm at 10.8 µm for each net,
and the M6 and M8 straps meet them in stacks of 0.288 × 0.288 µm. Each bump
column has four M9 straps of 1.8 µm, 4.2 µm apart. pdngen kept only every
other strap when they stood 1.0 to 2.0 µm apart, although the deck asks for
1 µm, so they stand 2.4 µm apart. The bump feed points are one line a bump,
a point on each strap under the pad.

Clock layers
------------

With M7 free, the clock's lowest layer and the RC that the tree is built for
were tried on the same placement.

.. list-table:: Registers' clock latency at SS, run 014 placement
   :header-rows: 1

   * - Clock nets, tree RC
     - Tree stage (placement RC)
     - Global route
     - Setup and hold at global route
   * - M4 to M7, M5
     - 383.5 to 455.3 ps, mean 402.1
     - 370.0 to 423.6 ps, mean 387.3
     - +35.7 ps SS, -8.4 ps FF
   * - M5 to M7, M7
     - 344.1 to 398.9 ps, mean 361.3
     - 351.3 to 403.2 ps, mean 371.1
     - +33.6 ps SS, -12.3 ps FF

The second setting is 20 ps earlier at the latest register and routed
without overflow, so the flow takes it. The global router still put only
0.85% of M7's capacity to use, so the clock wires stay mostly on M5 and M6.
Neither setting comes near 350 ps at the latest register.

Hold on global-route parasitics
-------------------------------

Repairing hold on global-route parasitics would take the flow's estimates out
of the loop. On this database 935 endpoints were within 8 ps at the fast
corner, and repair_timing had not left its first iteration after ten
minutes, both inside and outside incremental global routing. The flow keeps
repairing hold on placement parasitics, with a 20 ps margin in place of 5,
and repairs slew and load on global-route parasitics with margins of 15% and
10%.

Not run from this database: detailed routing. Run 015 takes these changes
with a new synthesis.
