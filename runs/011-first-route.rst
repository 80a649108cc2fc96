011 First routed database
=========================

The tree of run 010 (SLVT buffers, clusters of 30 in 60 µm) went through the
tree stage with hold repair allowed 40% of the instances as buffers, then
through global and detailed routing. The tree stage finished in 11 minutes::

    cts: 44622 register clock pins, latency 366.8 to 456.4 ps, mean 397.5 ps
    [INFO RSZ-0032] Inserted 32422 hold buffers.
    5_cts slow: setup WNS 35.9 ps, hold WNS -42.9 ps
    5_cts fast: setup WNS 281.1 ps, hold WNS -70.3 ps
    cts: clock_trunk rule on 133 nets

The first global route had no overflow and left setup nearly met::

    Total         10708185       2877837           26.88%             0 /  0 /  0
    6_1_grt slow: setup WNS 6.1 ps, hold WNS -13.1 ps
    6_1_grt fast: setup WNS 258.8 ps, hold WNS -39.1 ps

Hold repair on global-route parasitics then ran for an hour on 6,455
endpoints without finishing, because every buffer it inserts reroutes its
nets one at a time, and the run was stopped. The stage now repairs hold on
placement parasitics and routes the design again, which takes two minutes.
The first attempt at that used the platform's clock wire of 51 Ω/µm, since the
routing stage had not set the M5 clock RC. It saw hold misses of 155 ps that
were not there and put in 36,199 buffers before it was stopped. With the M5
clock RC, 7,050 endpoints were repaired by 13,917 buffers::

    [INFO RSZ-0032] Inserted 13917 hold buffers.
    Total         10708185       2990729           27.93%             0 /  0 /  0
    6_1_grt_repair slow: setup WNS 8.8 ps, hold WNS 8.5 ps
    6_1_grt_repair fast: setup WNS 262.0 ps, hold WNS -13.0 ps

Detailed routing stopped at once on ``-bottom_routing_layer``, which this
version of the router no longer takes (DRT-0509). The layers come from
``set_routing_layers`` alone now, and the detailed route was restarted from
the saved global route. It then stopped in its first pass::

    [WARNING DRT-0418] Term g_port\[0\].u_dest_queue.u_queue_ram.u_sram/rd_out[0] has no pins on routing grid
    Failed to find a path between pin g_port\[5\].u_dest_queue.u_queue_ram.u_sram/rd_out[102] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_port\[5\].u_dest_queue.read_data\[102\] in worker of routeBox ( 135660 143640 ) ( 139650 147630 ).

Every signal pin of the eight SRAMs is off the routing grid. The SRAM has a
pin on every M4 track of its edge, 24 nm tall at a 48 nm pitch, and the
floorplan puts each SRAM on the row grid, which leaves the pin centres 30 nm
above the M4 tracks (offset 12 nm, pitch 48 nm), between two of them. No pin
can then be reached without an off-track jog beside its neighbours. The ten
failing nets sit at the pin edges of the SRAMs of ports 5 and 6, where a
router window boundary falls in the halo, but no SRAM pin is on a track. The
floorplan must place each SRAM at a y that is a multiple of 48 nm, 18 nm
above its present place, so that its pins lie on the tracks. Run 012 tries
that on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route
     - Global route after repair
   * - setup WNS slow (ps)
     - +35.9
     - +6.1
     - +8.8
   * - hold WNS slow (ps)
     - -42.9
     - -13.1
     - +8.5
   * - setup WNS fast (ps)
     - +281.1
     - +258.8
     - +262.0
   * - hold WNS fast (ps)
     - -70.3
     - -39.1
     - -13.0
   * - overflow
     -
     - 0
     - 0
   * - wire length (µm)
     -
     - 2,058,077
     - 2,139,677

The hold misses left at the fast corner on global-route parasitics (-13 ps)
are not repaired again before detailed routing. Not checked in this run:
detailed routing, extraction and the clock measurement.
