# polypore-p2pr

`p2pr` is the peer-to-peer posted-write ordering unit of a PCIe root complex
with eight root ports. A memory write whose address falls in another root
port's downstream window is queued for that port and leaves on its egress
stream; every other TLP leaves in order on the source's host stream to the
coherent fabric. A TLP is released only when its source has no write
outstanding to any other destination, so producer-consumer order holds
across peers and host memory. The block is one flat hardened level in ASAP7
with eight fakeram7_64x256 SRAMs, built for 800 MHz at the SS corner.

![routed p2pr](doc/layout.png)

The picture is the final database of run 015: the eight SRAMs of the
destination queues, ports 0 to 3 along the south edge and 4 to 7 along the
north edge, the crossbar band between them, the host streams on the east
edge, and configuration, clock and scan on the west edge.

## Status

The design is **not signed off**. The full-size netlist has been taken through
every stage to a routed database with no router marker, a GDS and extracted
timing three times. On run 013's database `signoff run signoff/p2pr.toml` ran
to its end in both modes and left five checks open. Run 015 took the fixes
that run called for and was judged by `signoff run --only`; its database is
the best one so far, and its figures stand in the table below.

Run 017 fixed the power grid beside the SRAMs, ordered the scan chains by the
clock tree and put the hold margin on the input ports alone, which cut the
hold buffers from 57,021 to 16,508 and the sign-off hold misses from 122 to
68, none from a port. Its final netlist failed the workload in sign-off's
gate-level simulation, because the scan reorder had moved a functional buffer
onto another chain's last flop. The reorder is fixed and now fails the stage
on any such move, and the database must be rebuilt from the tree stage
(runs/017). The clock insertion delay stays open after four attempts, the
last two being a tree built by script and clock gates cloned down to their
registers' clusters at the tree stage.

### RTL freeze

The RTL is frozen at commit 3ccd36c, the last commit that changed `rtl/`.
Run 015 changed the synthesis mapping, not the RTL, and kept the outline.
The outline is 362.61 × 226.80 µm (82,240 µm²), with a core of
360.45 × 224.64 µm. From here on an RTL change needs a reason from a report,
a review finding or a failing test.

### Targets

Run 015's figures come from the flow at commit 1c62723 and run 017's from commit acdb03c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | setup WNS +76.3 ps at the slow corner and +296.4 ps at the fast one, extracted in the flow | 015 |
| setup in sign-off | not negative | +84.2 ps at SS in func | 015 `--only` |
| hold | not negative | -20.8 ps at FF on 122 of 91,612 endpoints and -10.0 ps at TT on 10, in both modes, 119 of the FF misses from input ports; +4.2 ps at SS (run 017: -9.9 ps at FF on 68, none from a port) | 015 `--only` |
| slew | Liberty's and the SDC's limits | 2 misses at SS, worst 348 ps against 320 ps; none at TT and FF | 015 `--only` |
| clock-pin slew | 60 ps at TT | 104.5 ps on 208 of 44,622 register clock pins (run 013: 90.1 ps on 17) | 015 `--only` |
| clock insertion delay | 350 ps at every corner | 393.1 ps at SS, 314.8 at TT, 277.4 at FF, SRAM clock pins included | 015 |
| clock skew | 80 ps at every corner | 76.2 ps at SS, 68.4 at TT, 67.3 at FF | 015 |
| scan shift | 16 chains | all 44,622 flops in 16 chains of 2,788 or 2,789 shift in order through the final netlist | 015 |
| instances | the measured size, about 141,000 cells besides buffers and ties at `STAGE_DEPTH` 1 (the Specification, Sizing); sign-off ceiling 1.5 × 100,000 | 141,223 cells besides buffers and ties after synthesis (151,840 in run 013); 226,388 instances routed in run 015 with 57,021 hold buffers, and 177,135 in run 017 with 16,508, taps and SRAMs included | 015, 017 |
| outline | 1.6:1 at 50%, fixed at RTL freeze | 362.61 × 226.80 µm as frozen, 48.6% at the floorplan, 58% routed | 015 |
| pin edges and order | as planned | floorplan check passed on the placed database | 015 |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, 0 antenna violations | 015 |
| SLVT share | at most 35% of instances | 2.55%, all clock buffers; no SLVT flop | 015 |
| static IR drop | 3% per rail | 1.77% on VDD (12.4 mV) and 3.03% on VSS (21.2 mV), over the limit at spots just above the north SRAMs; 35 bumps a rail (run 013: 1.73% and 1.37%) | 015 `--only` |
| DRC | the kit's deck, no class beyond a stock block's | passed, in 171 of 851 windows (run 013: 42 markers of M7.W.2 and 13 of M9.W.5) | 015 `--only` |
| LVS | every pin and port on its net | passed (wiring traced to the cells' pins; the kit has no device deck) | 015 `--only` |
| peer and host write pair | at most 100 cycles | 77, and 77 at every `STAGE_DEPTH` from 1 to 4 | bench `test=workload` |
| flush ack to released host beat | at most 5 cycles | 4 | bench `test=release` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 013 sign-off |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 013 sign-off |

The open items, each with its figure in `signoff/pending`:

- The clock insertion delay misses 350 ps at SS: 393.1 ps in run 015 and
  408.1 ps in run 017, whose skew of 83.6 ps also breaks the 80 ps limit.
  Four attempts missed it: the builder's own settings (runs 010 and 013),
  a tree built for M7's RC on M5 to M7 (runs 014 and 015), a tree built by
  script from the pin with an H to one tap per region, and clock gates
  cloned down to clusters of their registers (run 017, judged at the tree
  stage). The scripted tree reached its taps at 235 ps; the cloned gates gave
  the best spread and no clock pin over the slew aim, but the builder's
  leaves above them leave a 1% tail from 413 ps (the Clock tree document,
  Stage budget and Scripted tree).
- Hold misses of up to 9.9 ps at FF on 68 endpoints inside the queues (run
  017); run 015 missed by up to 20.8 ps, almost all on input ports. The
  post-route repair stage (`make repair`) takes them on extracted
  parasitics, and its detailed route takes up every net again.
- Clock-pin slew at TT: 208 register clock pins over 60 ps in run 015,
  worst 104.5 ps, on the leaves of the gated staging rows. The builder's
  tree in run 017 left 207 pins over 72 ps at SS at the tree stage; cloned
  gates left none.
- Slew at SS on 31 pins in run 017, worst 332 ps against 320 ps, and on the
  clock gates' scan-enable pins at TT and FF (2 pins in run 015).
- Static drop on VSS is 3.03% against 3% in the strip above the north SRAMs
  (run 015). Run 017 adds an M6 strap of the far net beside every SRAM edge;
  its drop was not measured, because the workload failed on its netlist.
- Run 017's final netlist fails gate-level simulation (scan reorder fault,
  fixed in the flow, database not rebuilt).
- The non-posted side queue (design review S3) is not built; the
  Integration notes give the rule that the fabric must keep.
- One mutant survives (port 7's arbiter fit compare for source 7), which no
  input can reach, since no window decoder returns its own port.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6d), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
and Python 3. `make model` also needs Debian's `rumur`. Only `SIGNOFF PASS`
from `signoff run signoff/p2pr.toml` means signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lint, `signoff` lock, design, bench, coverage and mutants, the four-state reset check and its failing case, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check's failing cases |
| `make signoff` | the whole build to GDS, every project check below and the full `signoff run`, then the ECO, its checks and views and `signoff run signoff/p2pr_eco.toml`; all of them run, and the failures are listed at the end |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run` of the bench alone |
| `make model` | the Murphi ordering models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth floorplan pdn place cts groute route finish` | the flow stages, each writing a database under `build/flow`, rebuilt when the content of its inputs changes |
| `make check-floorplan-selftest` | frozen outline, utilization, pin side and order, macro and scan checks on the placed database, and their failing cases |
| `make check-clock-selftest` | insertion delay and skew at SS, TT and FF in both modes on the final database, and the cases that must fail |
| `make check-port-reference-selftest` | port budgets against the mean clock arrival on the clock-tree database, and the bare-clock case that must fail |
| `make check-cells-selftest` | threshold-voltage shares and SLVT flops on the final database, and the cases that must fail |
| `make scan-shift-selftest` | a shift through all 16 chains of the final netlist against the chain list, and the cases that must fail |
| `make depth-sweep-selftest` | the workload and rate streams at `STAGE_DEPTH` 1 to 4 (design review R2), and the cases that must fail |
| `make repair` | hold, slew and load repair on the routed database's extracted parasitics and a detailed route of the changed nets (runs/016); not ahead of `finish`, because the router still takes up every net |
| `make views`, `make eco-views`, `make views-selftest` | the hand-off views of the closed and the ECO database (GDS, netlists, LEF, slow and fast Liberty, SPEF, SDC of each mode) and their check, with failing cases |
| `make kit` | the kit update in `build/kit`: layer RC and extraction rules with 15% more capacitance on M2 to M5, and the banned-cell list from the Liberty |
| `make eco`, `make eco-checks` | the ECO on the closed database (Kit update and ECO document), then banned cells, clock, scan shift and SLVT share on the ECO database |
| `make check-banned-selftest` | banned instances on the ECO database, and the cases that must fail |
| `make updated-rc-timing UPDATED_ODB=...` | setup, hold and clock figures of a routed database on the updated extraction rules |
| `make power-sources` | writes the bump feed points of `signoff/p2pr.power.toml` from the power grid |

`signoff` itself measures timing, routing, DRC, LVS, power and drop. The
project's own scripts cover only what it does not: the scan shift, the
four-state reset simulation, clock insertion and skew, utilization, SLVT
share, pin sides and order, and the depth sweep. No item of the command is open as a fault of the tool.

With the bench, coverage and mutants beside the flow, a cold `make ci` took
17 minutes 47 seconds on a clean clone with an empty HOME on 7 cores beside a
detailed route, and 18 minutes 38 seconds on a clean clone of commit b8024cf.

`build/` is a scratch folder and may be a link to a cache outside the
checkout. Everything in it is rebuilt from committed files.

## Documents

The documents in `doc/` are written as a reference manual: Specification
(the design, its targets and sizes), Interface (what is seen at the ports and
registers), Microarchitecture (the unit boundaries), Floorplan (die, pins,
SRAMs, power grid and scan chains), Clock tree, Ordering model, Verification
(the test plan), Design review and Integration notes. Runs are recorded in
`runs/`.
