Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below changed the plan or was answered
by it, and names the test or run that covers it. A second round on the plan
added S1 to S4, and a third, on the clock, DFT and sizing changes after the
first full pass (runs 013 and 015), added T1 to T6. A review of what had
landed after run 015 added C1 to C9, each with its state after run 024.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packets that start on a word boundary need 9 word writes for 17 beats
       at one write every other cycle, so back-to-back odd-length packets
       back up and 5-beat writes run at 5/6 of the line rate.
     - high
     - The queue is a ring of 128 beat slots packed across packets, with the
       start half in the descriptor, credits in beats, and a half-valid
       write of a lone beat when the input idles.
     - Bench run with back-to-back 17-, 5- and 3-beat writes from one and
       from several sources into one peer, one beat per cycle at the
       ingress pins, exact data out.
   * - R2
     - With 17 rows at depth 1 and store-and-forward, the next packet waits
       for the current one to leave, then for release and grant, so the
       ingress runs at 77%.
     - medium
     - 18 × ``STAGE_DEPTH`` + 6 rows, with release and grant of the next
       packet overlapping the read-out of the current one.
     - Line-rate bench run at the chosen depth, and the same stream at every
       depth 1 to 4 by a project script.
   * - R3
     - Peer counters counted at grant let a host flag write be decided while
       the data write still waits in a busy arbiter, so the flag reaches the
       host before the data is acked.
     - high
     - Peer counters are incremented at release, with the saturation check
       there, and a source decides one TLP at a time.
     - Scoreboard pipeline model, and a bench run with the grant held off by
       a full queue and a 2-beat peer write followed by a host TLP.
   * - R4
     - A round robin that skips sources whose packet does not fit lets a
       stream of 9-beat writes hold an 18-beat write off for good.
     - medium
     - The pointer picks the next requester and waits for its space.
     - Bench run with mixed sizes contending for one peer and a bound on
       each source's wait.
   * - R5
     - An ack still in flight across a reset clears the counter of a new
       write, and the flag behind it is released early. Acks carry no tag,
       so no reset length cures this alone.
     - high
     - ``rst_n`` is asserted only with the links and the fabric interface,
       which drop pending acks and partial TLPs. Acks during reset are
       ignored. The minimum length is 16 cycles.
     - Bench reset in mid-traffic with acks in flight, then traffic and an
       access in the first cycle after reset.
   * - R6
     - A ready input captured in a flop lets the output register advance on
       a stale ready, so a beat is lost or doubled and the host counter
       moves twice or never.
     - high
     - Each ready input drives the advance of a two-entry output buffer at
       its pins directly, and only the inward copy is registered.
     - Bench runs toggling every egress, host and configuration ready at
       random every cycle, with beat-exact checks.
   * - R7
     - A memory write whose Length disagrees with its beats passes, counts
       as outstanding and is never acked. Overlapping windows make "lowest
       port wins" contradict "own window goes to host".
     - medium
     - A write whose beat count differs from its Length is dropped and
       flagged. The source's own window is masked before the priority. Links
       ack every delivered write.
     - Bench error cases and an overlap case that includes the source's own
       window.
   * - R8
     - Registers behind a clock gate enabled only by the write strobe never
       see the synchronous reset, so ``ingressN_ready`` is unknown after
       reset.
     - medium
     - The reset is ORed into every clock-gate enable whose registers have a
       reset value.
     - Four-state simulation after reset with no unknown control output.
   * - R9
     - A die sized on too little area cannot hold the flops of the plan's
       own units, and the scan swap after the floorplan adds about
       2,000 µm².
     - high
     - The outline is sized from the netlist with scan flops plus the SRAMs
       at 50%, from the first synthesis.
     - Trial synthesis record in the run table and the floorplan check on
       the placed database.
   * - R10
     - A vertical cut through two SRAMs, which block M1 to M4, carries more
       wires than the usable M4 and M6 tracks, and SRAMs turned by 90° leave
       their pins unreachable.
     - high
     - Window decoders beside the configuration registers, SRAMs R0 or MY
       only and staggered, 14 µm pin channels, and the crossbar band height
       from a track count checked by a trial global route.
     - Track count in the Floorplan document and a global-route run with no
       overflow before RTL freeze.
   * - R11
     - 190 or more row clock gates under a hand-built trunk leave gated and
       free branches unbalanced, and SRAM clock pins hung on a leaf shift
       it.
     - high
     - The tool's tree builder from the pin with a large root (built for
       M5's clock RC up to run 013 and M7's from run 014), a buffer of its
       own for each SRAM clock pin, and 300 ps of insertion as the first
       aim.
     - Project clock script on the routed and the ECO database, at every
       corner, SRAM pins included.
   * - R12
     - 88 to 108 mW over the die with one feed point per bump reads 3.5 to
       4.3% of static drop.
     - high
     - Bumps modelled as 16 µm pads with a line of feed points across each
       pad, one on each of the four 1.8 µm M9 straps under it (the deck
       allows M9 no wider than 2 µm), 2% budgeted to the mesh and 1% below.
     - ``signoff`` ir with those sources, and the grid derivation in the
       Floorplan document.
   * - S1
     - A 256-byte write with a digest is 18 beats long and was dropped as
       oversize, so the consumer reads stale data behind its flag.
     - high
     - The largest TLP is 18 beats throughout: framing check, staging rows,
       beat counts and queue credits.
     - Bench error run, which sends a 256-byte write with TD set to a peer
       and to host and expects both delivered.
   * - S2
     - With the ring exactly full and an odd read position, the half-valid
       write of a lone beat overwrites an unread beat in the same word,
       since the SRAM has no write mask.
     - high
     - The space of a word's first slot is returned only when both halves
       have been read.
     - Bench run with a 5-beat write, egress held, then seven 17-beat and
       one 9-beat write into the same peer, every beat checked.
   * - S3
     - Non-posted requests share the in-order host stream with posted
       writes and completions. If the fabric holds ``hostN_ready`` low while
       its non-posted buffers are full, completions behind a read cannot
       pass, and two ports reading each other hang.
     - high
     - Open. The fix, a non-posted side queue per source with its own
       fabric flow control, changes the ports and the host path. Until
       then the Integration notes require the fabric to accept every TLP on
       the host stream without waiting on completions from this unit.
     - Not built. A bench run with the host ready withheld for reads only
       belongs to the fix.
   * - S4
     - Port delays on the propagated core clock start at 0 ps while the
       capturing flops are clocked at the insertion delay, so a late ready
       input passes by that delay.
     - medium
     - Every port delay is written through the sign-off's mean clock
       arrival, which puts the neighbours' equal insertion delay on the
       outside end of each path at every corner.
     - Port reference check on a database with a clock tree, which fails
       when the budgets are written on the bare clock (run 004).
   * - T1
     - A clock-path transition limit in the SDC would apply at every tree
       pin and corner, while the clock aims at 55 ps only at TT register
       pins. A leaf driven by a buffer at 55 ps at TT is about 72 ps at SS,
       since the output slew of a BUFx24 rises by 1.30 to 1.35 from TT to
       SS.
     - high
     - The SDC sets no clock-path transition limit. If one is added, the
       clock script reads every tree pin at SS, TT and FF in both modes,
       ``make signoff`` fails on one over it, and the tree is built to it at
       SS.
     - The SDC as it stands (no ``set_max_transition -clock_path``); the
       tree stage reports register clock pins over 72 ps at SS (run 017).
   * - T2
     - Skew has no margin for the kit update. A row gate driving 80 µm of M2
       to M5 gains about 2 fF under the update and moves its registers about
       5 ps later, so run 015's 76.2 ps at SS would end near 81 ps, and the
       ECO cannot rebuild the tree.
     - medium
     - The closure aims at 70 ps or less of skew at every corner, and the
       clock figures are read on the updated RC before the tree is frozen.
     - Timing of the closed database on the updated RC
       (``make updated-rc-timing``), and the clock script on the ECO
       database.
   * - T3
     - Floorplan and Power still gave the trial die of 281 × 176 µm. On the
       frozen 362.61 × 226.80 µm outline the farthest tap lies about 380 µm
       from the clock pin, 30% more than the stage budget assumed.
     - medium
     - Floorplan and Power are restated on the frozen outline, and the stage
       budget is derived from it.
     - Stage budget in the Clock tree document against the trial tree of
       run 017.
   * - T4
     - Sizing counted 24 staging rows of 18-beat TLPs while Packets and
       Units kept 17 beats and 23 rows; the RTL carries 18 beats.
     - low
     - Packets, Units and Memories say 18 beats and 18 × ``STAGE_DEPTH`` + 6
       rows.
     - Errors run: 256-byte TD = 1 writes to a peer and to host.
   * - T5
     - The DFT section cited a run by its number only.
     - low
     - The section states what that run did.
     - None needed.
   * - T6
     - Local trees built below equal-length taps differ in delay between
       regions (gated staging rows, the centre, the host column), which
       brings back the imbalance of a hand-built trunk.
     - medium
     - Early taps are delayed to match the latest region once the local
       trees are built and measured.
     - The scripted tree's balancing step (run 017), and the clock script's
       skew at every corner with the SRAM clock pins included.
   * - C1
     - Clock insertion 393.1 ps at SS against 350 ps (run 015); every
       attempt was a variant of the builder's tree of about ten stages.
     - high
     - Still open. Structurally different attempts: a tree built by script
       from a root buffer at the pin (run 017, taps at 235 ps), and clock
       gates cloned down to their registers' clusters under one builder
       tree (routed in runs 018 to 020; run 020: 400.3 ps at SS, skew
       109.8 ps; its ECO database, runs 022 and 023: 404.3 ps, skew 111.8
       ps). Run
       020's trace found the late side in the builder's
       tree itself: a 90 to 105 ps stage behind a buffer that the SRAMs
       had pushed off its sub-region, and a single-load buffer on every
       path. Run 021's flow mends both and delays early branches. Fixed on
       run 021's closed database: ``make check-clock`` passed with 334.6 ps
       of insertion and 61.4 ps of skew at SS (TT 270.0 and 53.5 ps, FF
       241.4 and 56.7 ps). Fixed on the ECO database too: the ECO of run
       021's database (run 024) reads 341.2 ps and 64.7 ps at SS (TT 275.1
       and 55.8 ps, FF 245.1 and 57.7 ps) with ``make eco-clock``. The 320
       ps aim of the first closure is missed by 14.6 ps. The stage budget
       is in the Clock tree document.
     - ``make check-clock`` on runs 015, 017, 018, 019, 020 and 021, and ``make
       eco-clock`` on the ECO databases of runs 018, 022, 023 and 024;
       runs/021 and 024.
   * - C2
     - Clock-pin slew at TT 104.5 ps on 208 register pins (run 015), leaf
       nets of the staging rows' gated clocks.
     - high
     - Fixed on the closed database: cloned gates drive clusters of at most
       24 registers within 30 µm, and the post-route repair splits a leaf
       net with a register clock pin over 58 ps at SS; run 020 reads 55.6
       ps at TT with no pin over 60 ps (run 019: 57.3 ps). The aim of 55 ps
       is missed by 0.6 ps. Run 022's ECO database read 60.5 ps at TT on
       6 pins, all behind one cloned ICGx2 whose net the kit update's wire
       capacitance had slowed; run 023's touch-up gives the gates whose
       pins read over 80 ps at SS an ICGx4 (17 gates), and its database
       reads 57.4 ps at TT.
     - Full ``signoff run`` of runs 019, 020, 022 and 023 (clocks).
   * - C3
     - 57,021 hold buffers from a 20 ps margin on every endpoint.
     - medium
     - Fixed: chains ordered by the tree's ancestry and the margin on the
       input ports alone; 15,220 + 1,288 buffers in run 017 and 10,970 +
       1,183 in run 018. Run 015's buffers by endpoint kind are in run
       016's record.
     - Runs 016, 017 and 018; ``scripts/hold_buffers.tcl``.
   * - C4
     - Hold misses at FF up to -20.8 ps on input-port paths that global
       route had met.
     - high
     - Fixed on the closed database: run 020 passes hold at every corner
       in the full sign-off (+1.2 ps at FF). The flow read the constraints
       before the parasitics; the repair stage, from run 019, repairs on
       the routed extraction and routes every net again, since the router
       could not route only the changed nets after larger changes (run
       016, and the first ECO trial). Run 020's finishing report still
       read the constraints first and showed -7.6 ps on five port paths
       that sign-off passes; it now reads them again after the SPEF, and
       run 021's flow adds a hold touch-up that routes only the changed
       nets (tried on run 020 up to its route). Run 022's ECO database
       missed hold at FF by 0.4 ps on one ingress path; run 023's touch-up
       repaired it, its route left -1.3 ps on two paths below a clock
       branch that a leaf split had made later, and the ECO's hold stage
       swapped their launching registers to RVT with no wire changed: +0.4
       ps at FF in the full sign-off.
     - Full ``signoff run`` of runs 020, 022 and 023 (slack); runs/016,
       019, 020, 022 and 023.
   * - C5
     - VSS drop 3.03% against 3% above the north SRAMs.
     - medium
     - Fixed on the closed database: an M6 strap of the far net beside each
       SRAM's top and bottom edge (run 017), and M5 straps beside the side
       edges (run 020), where two stacked BUFx24 clock buffers had sat
       7.7 µm beyond VDD's last strap (3.04% on run 018). Run 020 reads
       1.73% on VDD and 2.80% on VSS with no clock buffer moved, and its
       ECO database (runs 022 and 023) reads 1.73% and 2.93%.
     - Full ``signoff run`` of runs 019, 020, 022 and 023 (ir); runs/019,
       020, 022 and 023.
   * - C6
     - Slew at SS over 320 ps on 2 pins (run 015), 31 in run 017.
     - medium
     - Fixed: the last slew repair at global route has a 25% margin, kept
       by the post-route repair; no miss on runs 018, 019 or 020 (worst
       305.4 ps at FF on run 020). The ECO databases miss on SE pins of
       cloned clock gates at FF: 15 pins on run 018's (repaired with 10%)
       and 14 on run 022's (25%), up to 328.2 ps, all far loads of one
       ``scan_en`` net whose driver puts out 16.8 ps, so the slew is the
       wire's and ``repair_design`` does not see it. The ECO's touch-up
       splits loads over 85% of the limit off behind a buffer at their
       centre; run 023's database reads no pin over 320 ps (worst 274.2
       ps at FF). Run 024's first ECO sign-off missed on 14 load pins of
       one ``scan_en`` net at FF (334.4 ps), none of which the touch-up had
       read over its 272 ps, and which its route had routed again; the ECO's slew pass applies
       the touch-up's rule to the touch-up's own extraction, and run 024's
       database reads no pin over 320 ps (worst 271.7 ps at SS).
     - ``signoff run --only electrical`` on run 018, the full run on runs
       019, 020, 022, 023 and 024.
   * - C7
     - The planned size of about 50,000 instances against 141,000 measured.
     - low
     - Fixed: the Specification (Sizing) and the README state the measured
       size and its cause.
     - ``signoff run --only size``.
   * - C8
     - CI took 28 to 30 minutes against a 20-minute aim.
     - low
     - Fixed: independent steps run side by side at pinned thread counts.
     - CI on a clean clone: 18 min 38 s at commit b8024cf on an idle
       machine; 21 min 50 s at commit 104a8a0 beside three sign-off runs;
       22 min 20 s at commit af0ea78 beside a full sign-off.
   * - C9
     - No margin known for the kit update.
     - medium
     - Measured on runs 018 and 020. On the updated rules run 018's setup
       at SS fell from +60.3 to +27.0 ps and run 020's from +42.9 to -20.4
       ps on 13 endpoints, all in port 7's destination queue. The worst path
       runs from the ``reset_n`` register through eight buffers of its
       fan-out tree (938 ps of data path), and its launch clock arrives
       48.5 ps after the capture clock; run
       020's hold at FF stays at +0.8 ps, its insertion at SS rises from
       400.3 to 408.2 ps and its clock-pin slew at TT from 55.6 to 61.1 ps
       (8 pins). The ECO of run 020 (run 022) brought setup on those rules
       to +7.2 ps at SS in the full sign-off, with 331 slew and 338 hold
       buffers; its database reads 404.3 ps of insertion and 111.8 ps of
       skew at SS. Run 023's touch-up and hold stages leave +7.0 ps at SS
       and the same insertion and skew. Run 021's closed database on the
       updated rules reads setup +1.0 ps at SS, hold +6.1 ps at FF, 342.6
       ps of insertion and 65.5 ps of skew at SS, and 8 register clock pins
       over 60 ps at TT (worst 60.7 ps). Its ECO (run 024) passes sign-off
       on those rules with setup +10.4 ps at SS, hold +4.1 ps at FF and
       55.3 ps of clock-pin slew at TT, and adds 6.6 ps of insertion at SS
       to the closed database (334.6 to 341.2 ps).
     - ECO steps of runs 018, 022, 023 and 024, ``make eco-clock``, ``make
       updated-rc-timing`` on runs 020 and 021, and the full sign-off of runs 022,
       023 and 024.