# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page numbers
through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page table over
an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control clock of half
the core rate. The block is one flat level, `iommu`, in ASAP7, with 36 SRAM macros. It comes as revisions A and B
(L-shaped outlines of 308 x 240 and 308 x 219 um) and C (a rectangle of 272 x 219 um) at 1.175 GHz (851 ps), and as
a 1.25 GHz grade of revision A. Release 1.6 is ECO 4 on all four layouts: a request that merges after an
invalidation's sweep with a walk that the invalidation marked now holds the invalidation back until its response has
been taken, so no response that uses a replaced entry leaves after completion, and `ID[15:8]` reads 0x04.

<img src="doc/images/layout_eco4.png" width="280" alt="Routed layout of revision A with ECO 4">

The picture is revision A of release 1.6, drawn by `make picture_eco4_a`; revision B's, the grade's and revision
C's are `doc/images/layout_b_eco4.png`, `doc/images/layout_fast_eco4.png` and `doc/images/layout_c_eco4.png`.

## Targets and results

The table gives the four layouts of release 1.6 (sign-off r45 and own checks, layouts of commit 5d241e6's
scripts, equalled at the release bars by r46 and r47), with the figures of the layouts they were made from (releases 1.3,
1.4 and 1.5) where ECO 4 changed them.
Figures on SRAM paths, power and drop are estimates (typical-only SRAM views, assumed macro powers). Earlier releases
are in the release note.

| Target | Specification | A | B | 1.25 GHz grade | C | Source |
|---|---|---|---|---|---|---|
| Die area | A 73,920 um2 box, C 59,568 um2 | 308 x 240 um L | 308 x 219 um L | 308 x 240 um L | 272 x 219 um | sign-off |
| Clock period | 851 ps, grade 800 ps | 851 ps | 851 ps | 800 ps | 851 ps | sign-off |
| Setup (slow), hold (fast) | at least 0 | +3.8 ps, +6.8 ps | +12.0 ps, +6.7 ps (+6.3) | +14.0 ps (+14.5), +8.2 ps (+8.1) | +14.6 ps (+15.8), +8.3 ps | sign-off, r45 |
| Clock slew at registers, typical | at most 60 ps | 53.8 ps | 56.3 ps (56.2) | 50.5 ps | 43.3 ps | sign-off, r45 |
| Static drop, VDD and VSS | at most 3% each | 2.65%, 1.99% | 1.55%, 2.14% | 2.96%, 2.14% | 1.96%, 1.46% | sign-off, r45 |
| Power, workload at typical | | 251.4 mW | 251.4 mW | 266.0 mW (265.9) | 251.2 mW | sign-off, r45 |
| Utilization, placed (routed) | A 58%, B 64%; grade 64%, C 67% ceilings | 57.98% (59.2%) | 64.00% (65.4%) | 59.1% routed | 65.96% (67.3%) | floorplan check, r45 |
| Synthesized cells, SLVT share | about 80,000, at most 28% | 80,856, 14.98% | 80,856, 14.98% | 80,856, 12.55% | 80,856, 14.57% | sign-off, SLVT check, r45 |
| Wire length | | 1.222 m (1.213) | 1.217 m (1.210) | 1.065 m (1.059) | 1.155 m (1.147) | sign-off, r45 |
| Cells added, resized, moved by ECO 4 | none moved | 292, 0, 0 | 292, 500, 0 | 290, 0, 0 | 293, 0, 0 | sign-off, r45 |
| Spare groups | 83 groups of release 1.2 | 83 | 83 | 86 | 96 | spare check, r45 |
| Hit rate, hit latency, rehash turnaround | 2,000 per 1,000 cycles, 6, 6 cycles | 2,000, 6, 4 | same | same | same | bench, r45 |
| Mutants caught, line and branch coverage | 26 of 30 and 90% each | 29 of 30, 99.58%, 99.37% | same | same | same | sign-off, r45 |
| Router violations, DRC beyond stock | 0 | 0 | 0 | 0 | 0 | sign-off, r45 |

## Status

Release 1.6 is signed off with `--record`: `SIGNOFF PASS` for revision A (`iommu-a-eco4`, 30 passed), revision B
(`iommu-b-eco4`, 30 passed), the 1.25 GHz grade (`iommu-a-fast-eco4`, 29 passed) and revision C (`iommu-c-eco4`,
29 passed), each with no cell moved or removed against the layout it was made from (r45). At the release bars, in
the build of `make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit abbd2d7, all four gave `SIGNOFF PASS`
with the figures of r45, every final DEF of releases 1.0 to 1.6 was rebuilt byte for byte, and the command ended
with exit 0 as one run in 3 h 59 min (r47). The layouts are built by commit 5d241e6's scripts; later commits change
only documents, run records, make targets of checks and views, and CI. Releases 1.0 to 1.5 remain signed off (r24, r27, r29, r33, r38, r42). Nothing is open in `signoff/pending`; the
items below and the weaknesses stay open.

| Item | State |
|---|---|
| ECO 4 RTL and bench (patches on ECO 1 and ECO 3), planted faults, mutant proofs, protocol models | closed (r43) |
| ECO 4 layouts on A, B, the grade and C | closed (r44) |
| Own checks (routed design, floorplan, scan shift, proof, spares, SLVT) and views of the four layouts | closed (r45) |
| Sign-off `--record` of the four layouts | closed (r45) |
| Sign-off `--release` of the four layouts, rebuilt from a clean clone | closed (r46) |
| `make signoff SIGNOFF_FLAGS=--release` ending with exit 0 as one command, for release 1.6 | closed (abbd2d7, 14,320 s, r47) |
| CI (`make test`) with the ECO 4 bench and ECO 4 on revision A | closed (d6be976, 22 min on an idle machine, r46) |
| Open items in `signoff/pending` | none |

Known weaknesses, detailed in the release note:

- No bench run shows the link behind the record before it, onto a marked slot, acting for a new-epoch request; r43
  argues that no such request can reach it. The logic is in the RTL and in every proved netlist.
- Revision C's path from the stale-slot tree to `entry_epoch` reads +1.6 ps in the layout tool's routed timing
  (sign-off reads +29.9 ps).
- Revision B pays for ECO 4 by downsizing 500 cells and keeps its stale-slot trees by the match registers (r44).
- Revision C's response pins crowd 75 um of the east edge (0.36 um mean pitch), and its models carry a 5.0 ps guard
  band.
- The 1.25 GHz grade's static drop on `VDD` is 2.96% of 3% on release 1.0's grid.
- Revision A's setup margin at 851 ps is small (+3.8 ps, the request handshake).
- From release 1.3 on, the bench runs `ctx_irq` in place of the second random seed, since sign-off takes twelve runs.
- Two mutants survive in the sign-off command's count; both are proved to change no output, outside the command.
- The DRC deck runs on a sample of windows, ASAP7 has no LVS deck, and the timing models were checked against the
  block alone.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

It runs the sign-off command's function checks (with the lock, design and bench checks of the patched designs, the
1.25 GHz grade, revision C and release 1.6's bench) beside the layout chain, four targets at a time: revision A's
flow to detailed routing with its routed, floorplan, scan shift, early and equivalence checks, revision B with the
pin comparison, ECO 1 on revision A with its clock case, ECO 2 on revision A with its routed, floorplan and spare
checks, ECO 3 on revision A with its equivalence proof and spare check, ECO 4 on revision A with its proof and
floorplan check, and revision C through detailed routing and its routed hold repair with its routed check,
equivalence proof and early sign-off checks. The rebuilt DEFs of revision A, revision B, and the four ECOs on
revision A must equal the signed-off ones. CI leaves out the 1.25 GHz grade's layout, revision B with the ECOs, ECO 4
on the grade and on C, C's fill and final database, the whole sign-off, the proof of ECO 3's cell list, the paths,
the hand-off views and the other own checks, which `make signoff` runs, and the mutant proofs and protocol models,
which run by hand. In a clean clone of commit d6be976, CI passed in 22 minutes (1,316 s) on the idle machine
(r46); the ECO chain of revision A sets its end.

| Target | What it does |
|---|---|
| `make gds`, `revision_b` | release 1.0: revision A's flow and the revision B cut |
| `make eco1_a`, `eco1_b`, `eco2_a`, `eco2_b`, `eco3_a`, `eco3_b` | releases 1.1 to 1.3: the ECOs on the routed databases before them |
| `make eco3_checks`, `eco3_paths`, `clock_slew`, `views` | release 1.3's own checks and cases, its paths, the clock slew trace, the hand-off views |
| `make fast_gds`, `fast_checks`, `fast_views`, `fast_classes` | release 1.4: the 1.25 GHz grade to GDS, its own checks and cases, its views, its classes |
| `make c_gds`, `c_checks`, `c_views`, `c_classes`, `c_pin_table` | release 1.5: revision C to GDS, its own checks and cases, its views, its classes and region table, its pin table |
| `make eco4_a`, `eco4_b`, `eco4_fast`, `eco4_c` | release 1.6: ECO 4 on revisions A and B of 1.3, the grade and C |
| `make eco4_checks_a` (`_b`, `_fast`, `_c`), `views_eco4`, `eco4_clock_case`, `check_floorplan_eco4_case` | release 1.6's own checks, views and cases |
| `make signoff` | release 1.6 from an empty build folder with 1.0 to 1.5 rebuilt and every final DEF checked against `runs/release_defs.sha256`, the four sign-offs two at a time, own checks and views (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4 1.5 1.6"` for all) |
| `make mutant_proofs`, `mutant_proofs_eco1`, `mutant_proofs_eco4`, `model` | the surviving mutants' proofs and the protocol models |

`make help` lists the other targets. Stages rerun when the content of their inputs changes; the build folder is
never committed. The release run of `make signoff` left 53 GB in its clone (r46, r47), so it needs that much free disk.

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
