024 ECO of run 021
==================

The kit-update ECO (``make eco``, the scripts of commit ``975ac32``, unchanged
since) on run 021's closed database, at eight threads, with
``FLOW_OUT=build/flow-021`` and ``ECO_OUT=build/eco-021``. Its extraction and
ECO stage were first built beside run 021's full sign-off, whose memory
guard then stopped its route when free memory fell under 3 GB; they were
kept, and the route ran once the sign-off had passed. This record holds
what was built in the session; the ECO's project checks other than the
banned cells, its views and its full sign-off are not yet run.

.. list-table:: Run 024 so far
   :header-rows: 1

   * - Stage
     - Result
   * - run 021's database on the updated rules
     - setup +1.0 ps at SS, hold +2.5 ps at FF (the ECO's own session)
   * - ECO stage
     - 13,142 banned inverters, buffers and flops swapped; 43 gates of more
       than four inputs split; 366 slew buffers on 315 nets, 3 cells
       resized, 37 hold buffers; setup +31.3 ps at SS and hold +5.0 ps at
       FF on estimates; 9,497 cells moved and 43 removed in the except list
   * - ECO route, every net from its guide
     - 0 markers, 5,652 s in all, peak 29.7 GB; setup +10.3 ps at SS, hold
       +0.6 ps at FF on the updated rules (the flow's two-corner session)
   * - ``make eco-clock`` on the routed ``6_eco.odb`` (before its touch-up)
     - **within both limits**: insertion 341.2 ps and skew 64.7 ps at SS,
       275.1 and 55.8 ps at TT, 245.2 and 57.8 ps at FF, the same in both
       modes; registers 276.5 to 341.2 ps and SRAM clock pins 300.6 to 325.4
       ps at SS
   * - touch-up (global route)
     - 8 nets' slow loads (209 pins over 272 ps) behind new buffers; 1 leaf
       split; 22 clock gates ICGx2 to ICGx4; 11 hold buffers; 42 cells new,
       resized or moved; 108 nets to route again
   * - touch-up route
     - passed on its first attempt (no DRT-1231): 108 nets routed again, 0
       markers, 2,287 s with fill, GDS and extraction; setup +10.5 ps at SS,
       hold +4.1 ps at FF
   * - hold stage
     - no hold miss under 2 ps at FF, 0 registers swapped (417 s);
       ``6_eco_hold``: setup +10.5 ps at SS, hold +4.1 ps at FF
   * - ``make check-banned`` on ``6_eco_hold``
     - 3 of 3 classes clear
   * - ``make eco-clock`` on ``6_eco_hold``
     - insertion 341.2 ps and skew 64.7 ps at SS, 275.1 and 55.8 ps at TT,
       245.1 and 57.7 ps at FF, the same in both modes: all 6 corner and
       mode pairs within both limits
   * - ``eco-checks`` besides the banned cells, ``eco-views``, full ``signoff
       run signoff/p2pr_eco.toml``
     - not yet run

The ECO adds 6.6 ps of insertion and 3.3 ps of skew at SS to run 021's
closed database (334.6 and 61.4 ps), where run 022 added 4.0 and 2.0 ps to
run 020's. ``make updated-rc-timing`` on run 021's database had read 342.6
ps before any change.
