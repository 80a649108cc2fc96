024 ECO of run 021
==================

The kit-update ECO (``make eco``, the scripts of commit ``975ac32``, unchanged
since) on run 021's closed database, at eight threads, with
``FLOW_OUT=build/flow-021`` and ``ECO_OUT=build/eco-021``. Its extraction and
ECO stage were first built beside run 021's full sign-off, whose memory
guard then stopped its route when free memory fell under 3 GB; they were
kept, and the route ran once the sign-off had passed. Its first full
sign-off failed on slew (below), and the slew pass of commit ``5799418``
was added to the ECO and run on the same database, followed by the hold
stage again.

.. list-table:: Run 024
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
   * - ``make eco-checks`` on that ``6_eco_hold``
     - every check passed (1,076 s): 3 of 3 banned classes clear and the
       three cases failed as they must; clock as above; all 16 chains
       shift; 174,982 standard cells, SLVT 0.77% (1,344 cells), no SLVT flop
   * - ``make eco-views`` on that ``6_eco_hold``
     - all nine views (765 s); mean clock arrival 308.6 ps at SS and 216.1
       ps at FF in the func mode
   * - full ``signoff run signoff/p2pr_eco.toml --record`` on that
       ``6_eco_hold``
     - **electrical failed** at 3,131 s: 14 load pins over 320 ps at FF
       (12 SE pins and 2 buffer inputs; worst 334.4 ps, ``wire43308/A``),
       7 at TT and 3 at SS, all on one
       ``scan_en`` net in port 2's staging buffer (``net43286``, 89 loads
       behind a BUFx24); the other 22 checks that had ended passed, among
       them setup, hold, DRC, LVS, frozen and drop. The run was stopped
       by hand at 3,286 s so that the fix could run, and its remaining
       checks did not run; the register clock-pin slew in its TT timing
       session read at most 55.3 ps.
   * - slew pass (``eco/slew_pass.tcl``, commit ``5799418``) on
       ``6_eco_final``
     - 29 pins over 272 ps, 28 load pins on 2 nets: 23 loads of
       ``net43286`` and 5 of ``net44089`` behind BUFx6f; 2 cells new, no
       placed cell moved; 4 nets routed again with 0 markers (2,376 s with
       fill, GDS and extraction); 0 pins over 320 ps on its extraction;
       setup +10.4 ps at SS, hold +4.1 ps at FF
   * - hold stage again, on ``6_eco_slew``
     - 0 registers swapped (402 s); setup +10.4 ps at SS, hold +4.1 ps at
       FF
   * - ``make eco-checks`` and ``make eco-views`` on the new
       ``6_eco_hold``
     - every check passed (1,051 s): no banned instance, the clock as
       above, all 16 chains shift, 174,984 standard cells, SLVT 0.77%;
       all nine views written again (about 750 s), mean clock arrival
       308.6 ps at SS and 216.1 ps at FF
   * - full ``signoff run signoff/p2pr_eco.toml --record`` on the new
       ``6_eco_hold``
     - **SIGNOFF PASS**, 29 checks, 7,719 s, peak 29.3 GB: setup +10.4 /
       +204.3 / +287.4 ps and hold +22.2 / +13.8 / +4.1 ps at SS / TT /
       FF in both modes; no slew miss (worst 271.7 ps at SS); register
       clock-pin slew 55.3 ps at TT; port skew 30.9 ps at SS; frozen
       pins, pin order, outline and placement with 9,554 allowed changes
       (511 cells added, 43 removed); static drop 1.73% on VDD and 1.86%
       on VSS; 115.6 mW; 0 router markers; DRC, LVS, gatesim (24 items),
       coverage and mutants passed

The ECO adds 6.6 ps of insertion and 3.3 ps of skew at SS to run 021's
closed database (334.6 and 61.4 ps), where run 022 added 4.0 and 2.0 ps to
run 020's. ``make updated-rc-timing`` on run 021's database had read 342.6
ps before any change.

No pin of the slow net of the first sign-off was over the touch-up's 272
ps on the routed ECO database's extraction (``wire43308/A`` read 220.6
ps). The touch-up made two
of its clock gates larger (ICGx2 to ICGx4, the same SE pin capacitance)
and moved them, so the touch-up route took its wire up and routed it
again. The new wire carries 2.2 fF more (33.9 to 36.2 fF), its driver puts
out 57.4 ps against 73.5 ps before, and yet its loads read 334 ps: the new
wire's resistance, not its load, makes the slew. On run 021's closed
database the same net read 178.5 ps.
