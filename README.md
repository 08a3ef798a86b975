# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page numbers
through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page table over
an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control clock of half
the core rate. The block is one flat level, `iommu`, in ASAP7, with 36 SRAM macros. Release 1.5 adds revision C, the
block in a rectangle of 272 x 219 um for a host bridge that places its ordering block beside the block's east edge,
implemented again from synthesis at 1.175 GHz (851 ps) with the function of release 1.3. Release 1.3 (revisions A
and B, L-shaped outlines of 308 x 240 and 308 x 219 um) and release 1.4 (the 1.25 GHz grade of revision A) stay as
released.

<img src="doc/images/layout_c.png" width="280" alt="Routed layout of revision C">

The picture is revision C, drawn by `make c_picture`; revision A of release 1.3 is `doc/images/layout_eco3.png`.

## Targets and results

The table gives revision C of release 1.5 (sign-off r41 and own checks, layout of commit 9e88f52's scripts, with the
same figures in the release run r42 at commit 0e749f9) beside revisions A and B of release 1.3 (r30 and r32, layout
of commit bbda0f3's scripts). Figures on SRAM paths, power and drop are estimates (typical-only SRAM views, assumed
macro powers). The 1.25 GHz grade and earlier releases are in the release note.

| Target | Specification | Release 1.3, A | Release 1.3, B | Release 1.5, C | Source |
|---|---|---|---|---|---|
| Die area | A 73,920 um2 box, C 59,568 um2 | 308 x 240 um L | 308 x 219 um L | 272 x 219 um | sign-off |
| Clock period | 851 ps | 851 ps | 851 ps | 851 ps | sign-off |
| Setup (slow), hold (fast) | at least 0 | +3.8 ps, +6.8 ps | +12.0 ps, +6.3 ps | +15.8 ps, +8.3 ps | sign-off, r32, r41 |
| Request handshake inside the block, layout tool at global routing | budget 146 ps | 144.3 ps | 128.4 ps | 115.5 ps | r41 |
| Clock slew at registers, typical | at most 60 ps | 53.8 ps | 56.2 ps | 43.3 ps | sign-off, r32, r41 |
| Static drop, VDD and VSS | at most 3% each | 2.65%, 1.99% | 1.55%, 2.14% | 1.96%, 1.46% | sign-off, r21, r22, r41 |
| Power, workload at typical | | 251.4 mW | 251.4 mW | 251.2 mW | sign-off, r32, r41 |
| Utilization, placed and routed | result; C 67% placed ceiling | 57.94%, 59.1% | 64.00%, 65.3% | 65.91%, 67.2% | floorplan check, r32, r41 |
| Gcell edges over adjusted capacity | no overflow | 82 | 560 | 19 | global routing, r17, r19, r40 |
| Synthesized cells, SLVT share | about 80,000, at most 28% | 80,669, 15.03% | 80,669, 15.03% | 80,669, 14.62% | sign-off, SLVT check, r32, r41 |
| Wire length | | 1.213 m | 1.210 m | 1.147 m | sign-off, r32, r41 |
| Spare groups, control-clock spare flops | 83 groups of release 1.2 | 83, 5 | 83, 5 | 96, 9 | spare check, r32, r41 |
| Hit rate, hit latency, rehash turnaround | 2,000 per 1,000 cycles, 6, 6 cycles | 2,000, 6, 4 | 2,000, 6, 4 | 2,000, 6, 4 | bench, r32, r41 |
| Mutants caught, line and branch coverage | 26 of 30 and 90% each | 29 of 30, 99.57%, 99.37% | same | 29 of 30, 99.57%, 99.37% | sign-off, r32, r41 |
| Router violations, DRC beyond stock | 0 | 0 | 0 | 0 | sign-off, r32, r41 |

## Status

Release 1.5 is signed off. Revision C passed the whole sign-off with `--record` (r41) and then at the release bars,
`SIGNOFF PASS iommu-c: 28 passed`, in `make signoff SIGNOFF_FLAGS=--release`, run as one command from a clean clone
of the release commit 0e749f9 (r42). That run rebuilt releases 1.0 to 1.5 with every final DEF as signed off and
passed C's own checks and views. C's layout is built by commit 9e88f52's scripts; later commits change the views'
guard band setting, which no layout stage reads, make targets, documents and run records. Releases 1.0 to 1.4 remain
signed off (r24, r27, r29, r33, r38). Nothing is open in `signoff/pending`; the weaknesses below stay open.

| Item | State |
|---|---|
| RTL (frozen at 6b44267; ECO 1 and ECO 3 as patches; no RTL change for C), bench, models, constraints | closed |
| Revision C: floorplan, first run by class, fixes at the cause (grid pairs, spare keep-out, kept rows) | closed (r39, r40) |
| Revision C: own checks (routed design, floorplan, scan shift, SLVT, four-state reset, early drop, equivalence, clock slew, spares, pin sides) and views | closed (r41) |
| Revision C: sign-off `--record` | closed (r41) |
| Revision C: sign-off `--release` and `make signoff` as one command from a clean clone | closed (r42, 0e749f9, 1 h 25 min) |
| CI (`make test`) with revision C | closed (r42, 0e749f9, 33 min on an idle machine) |
| Open items in `signoff/pending` | none |

Known weaknesses, detailed in the release note:

- Revision C's response pins crowd 75 um of the east edge (0.36 um mean pitch), where the pin placer put them
  toward their cells.
- Revision C's models carry a 5.0 ps guard band, since with the release's 1.5 ps their output hold read up to 3.2 ps
  optimistic.
- The 1.25 GHz grade's static drop on `VDD` is 2.96% of 3% on release 1.0's grid; C's grid additions took 1.05 points
  off C's, and the grade can take them in a later release.
- Revision A's setup margin at 851 ps is small (+3.8 ps, the request handshake).
- The bench of release 1.3 runs `ctx_irq` in place of the second random seed, since sign-off takes twelve runs.
- Two mutants survive in the sign-off command's count; both are proved to change no output, outside the command.
- The DRC deck runs on a sample of windows, ASAP7 has no LVS deck, and the timing models were checked against the
  block alone.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

It runs the sign-off command's function checks (with the lock, design and bench checks of the patched designs, the
1.25 GHz grade and revision C) beside the layout chain, two targets at a time: revision A's flow to detailed routing
with its routed, floorplan, scan shift, early and equivalence checks, revision B with the pin comparison, ECO 1 on
revision A with its clock case, ECO 2 on revision A with its routed, floorplan and spare checks, ECO 3 on revision A
with its equivalence proof and spare check, and revision C through detailed routing and its routed hold repair with
its routed check, equivalence proof and early sign-off checks. The rebuilt DEFs of revision A, revision B, and the
three ECOs on revision A must equal the signed-off ones. CI leaves out the 1.25 GHz grade's layout, which took CI
from 25 to 34 minutes once revision C was in, revision B with the ECOs, C's fill and final database, the whole
sign-off, the proof of ECO 3's cell list, the paths, the hand-off views and the other own checks, which `make
signoff` runs, and the mutant proofs and protocol models, which run by hand.

| Target | What it does |
|---|---|
| `make gds`, `revision_b` | release 1.0: revision A's flow and the revision B cut |
| `make eco1_a`, `eco1_b`, `eco2_a`, `eco2_b`, `eco3_a`, `eco3_b` | releases 1.1 to 1.3: the ECOs on the routed databases before them |
| `make eco3_checks`, `eco3_paths`, `clock_slew`, `views` | release 1.3's own checks and cases, its paths, the clock slew trace, the hand-off views |
| `make fast_gds`, `fast_checks`, `fast_views`, `fast_classes` | release 1.4: the 1.25 GHz grade to GDS, its own checks and cases, its views, its classes |
| `make c_gds`, `c_checks`, `c_views`, `c_classes`, `c_pin_table` | release 1.5: revision C to GDS, its own checks and cases, its views, its classes and region table, its pin table |
| `make signoff` | release 1.5 from an empty build folder with 1.0 to 1.4 rebuilt and every final DEF checked against `runs/release_defs.sha256`, C's sign-off, own checks and views (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4 1.5"` for all) |
| `make mutant_proofs`, `mutant_proofs_eco1`, `model` | the surviving mutants' proofs and the protocol models |

`make help` lists the other targets. Stages rerun when the content of their inputs changes; the build folder is
never committed.

## Tools

- The `signoff` command is the project's sign-off. Only `SIGNOFF PASS` signs a revision off, and open items stand in
  `signoff/pending`.
- A synthesis tool, a place-and-route tool, a four-state simulator and an equivalence checker, named with their
  versions and steps in the tool notes in `tools/`, the only files that name them.
- Verilator, Rumur, SBY with Yosys, ABC and Z3, OpenROAD and OpenSTA, KLayout, GNU make, patch and bc, Python 3 and
  docutils.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/`, `model/` | RTL, SRAM and cell models, testbench, protocol models |
| `constraints/`, `flow/` | constraints by mode and grade, and the layout scripts by stage with each grade's and revision's settings |
| `fast/`, `c/` | the 1.25 GHz grade's and revision C's make includes, design descriptions and pin tables |
| `eco/` | the revision B cut, the patches, scripts and cell list of the ECOs, and their make includes |
| `formal/`, `scripts/` | the mutant proofs, and the project's own checks and view scripts |
| `signoff/` | sign-off configurations of each release and revision, the specification's limits, bumps, open items |
| `doc/` | interface specification, design plan, integration notes, design review, release note |
| `runs/` | run records, `runs.csv`, `signoff.csv` and the release DEF checksums |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool notes |
