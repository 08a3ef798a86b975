# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page numbers
through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page table over
an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control clock of half
the core rate. The block is one flat level, `iommu`, in ASAP7, with 36 SRAM macros in an L-shaped outline of
308 x 240 um. Release 1.4 adds a 1.25 GHz grade (800 ps) of revision A for the processor's faster part, implemented
again from synthesis with the function of release 1.3 and revision A's outline, notch and pins. Release 1.3, both
revisions at 1.175 GHz (851 ps) with ECO 1, ECO 2 (spare cells) and ECO 3 (a context-write interrupt), stays as
released. Revision B is not offered at 1.25 GHz.

<img src="doc/images/layout_fast.png" width="280" alt="Routed layout of the 1.25 GHz grade">

The picture is the 1.25 GHz grade, drawn by `make fast_picture`; revision A of release 1.3 is
`doc/images/layout_eco3.png`.

## Targets and results

The table gives the 1.25 GHz grade of release 1.4 (sign-off r37 and own checks, layout of commit 76d1a9f's scripts)
beside revision A of release 1.3 (r30 and r32, layout of commit bbda0f3's scripts). Figures on SRAM paths, power and
drop are estimates (typical-only SRAM views, assumed macro powers). Revision B and earlier releases are in the
release note.

| Target | Specification | Release 1.3, revision A | Release 1.4, 1.25 GHz grade | Source |
|---|---|---|---|---|
| Clock period | 851 ps, 800 ps | 851 ps | 800 ps | sign-off |
| Setup (slow), hold (fast) | at least 0 | +3.8 ps, +6.8 ps | +14.5 ps, +8.1 ps | sign-off, r32 and r37 |
| Request handshake inside the block | 146 ps, 135 ps | 142 ps | 118.5 ps (layout tool), +14.5 ps at sign-off | r35, r37 |
| Pins, outline, notch, macros against revision A | identical | | 907 of 907 pins, outline and 36 macros identical | pin comparison, r37 |
| Clock slew at registers, typical corner | at most 60 ps | 53.8 ps | 50.5 ps | sign-off, r32 and r37 |
| Static drop, worst rail | at most 3% | 2.65% | 2.96% | sign-off, r32 and r37 |
| Power, workload at typical | | 251.4 mW | 265.9 mW | sign-off, r32 and r37 |
| Utilization of the L-shaped core, placed and routed | result (outline binds), 64% ceiling | 57.94% (r32), 59.1% (r25) | 57.98%, 59.0% | floorplan check, r37 |
| Synthesized cells, SLVT share | about 80,000, at most 28% | 80,669, 15.03% | 81,704, 12.59% | sign-off and SLVT check |
| Spare groups, control-clock spare flops | 83 groups of release 1.2 | 83, 5 (3 free) | 86, 8 | spare check, r32 and r37 |
| Hit rate, hit latency, rehash turnaround | 2,000 per 1,000 cycles, 6, 6 cycles | 2,000, 6, 4 | 2,000, 6, 4 | bench, r32 and r37 |
| Mutants caught, line and branch coverage | 26 of 30 and 90% each | 29 of 30, 99.57%, 99.37% | 29 of 30, 99.57%, 99.37% | sign-off, r32 and r37 |
| Router violations, DRC beyond stock | 0 | 0 | 0 | sign-off, r32 and r37 |

## Status

Release 1.4 is signed off. `signoff run signoff/iommu_fast.toml --record` ended `SIGNOFF PASS iommu-a-fast: 28
passed` (r37), and `make signoff SIGNOFF_FLAGS=--release`, run once as one command in a clean clone of commit 4c2cf0b,
rebuilt releases 1.0 to 1.4 with all nine final DEFs byte-identical to the recorded ones, ended the release run with
`SIGNOFF PASS iommu-a-fast: 28 passed` (record 21 of 21; lock not applicable outside the working checkout, where the
record run passed it), and passed the grade's own checks and views, exit 0 after 1 h 11 min (r38). Figures are from
the layout that commit 76d1a9f's scripts build; commits after 4c2cf0b change only documents and run records.
Releases 1.0 to 1.3 remain signed off (r24, r27, r29, r33).

| Item | State |
|---|---|
| RTL (frozen at 6b44267; ECO 1 and ECO 3 as patches; no RTL change for the grade), bench, models, constraints | closed |
| 1.25 GHz grade: first run by class, fixes at the cause (handshake, pins, spares, routed hold repair) | closed (r34 to r36) |
| 1.25 GHz grade: own checks (routed design, floorplan, scan shift, SLVT, four-state reset, early drop, equivalence, clock slew, spares, pins) and views | closed (r37) |
| 1.25 GHz grade: sign-off `--record` | closed (r37) |
| 1.25 GHz grade: sign-off `--release` and `make signoff` as one command from a clean clone | closed: exit 0 at 4c2cf0b in 1 h 11 min (4,238 s) (r38) |
| CI (`make test`) with the grade | passes in a clean clone at 4c2cf0b in 25 minutes (1,505 s), beside `make signoff` (r38) |
| Open items in `signoff/pending` | none |

Known weaknesses, detailed in the release note:

- The grade's static drop on `VDD` is 2.96% of the 3% limit, on release 1.0's grid and bumps; the grid was not
  strengthened.
- The grade's spare groups are its own placement: 9 grid points with no register within 25 um have no group, and
  the spare check bounds reach only by the channel pitch.
- The grade's models carry a 3.0 ps guard band (1.5 ps in revision A's).
- Revision A's setup margin at 851 ps is small (+3.8 ps, the request handshake).
- The bench of release 1.3 runs `ctx_irq` in place of the second random seed, since sign-off takes twelve runs.
- Two mutants survive in the sign-off command's count; both are proved to change no output, outside the command.
- The DRC deck runs on a sample of windows, ASAP7 has no LVS deck, and the timing models were checked against the
  block alone.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

It runs the sign-off command's function checks (with the lock, design and bench checks of the patched designs and
of the 1.25 GHz grade) beside the layout chain, two targets at a time: revision A's flow to detailed routing with its
routed, floorplan, scan shift, early and equivalence checks, revision B with the pin comparison, ECO 1 on revision A
with its clock case, ECO 2 on revision A with its routed, floorplan and spare checks, ECO 3 on revision A with its
equivalence proof and spare check, and the 1.25 GHz grade through detailed routing and its routed hold repair with
its routed check and equivalence proof. The rebuilt DEFs of revision A, revision B, and the three ECOs on revision A
must equal the signed-off ones. CI leaves out revision B with the ECOs, the grade's fill and final database, the
whole sign-off, the proof of ECO 3's cell list, the paths, the hand-off views and the other own checks, which
`make signoff` runs, and the mutant proofs and protocol models, which run by hand.

| Target | What it does |
|---|---|
| `make gds`, `revision_b` | release 1.0: revision A's flow and the revision B cut |
| `make eco1_a`, `eco1_b`, `eco2_a`, `eco2_b` | releases 1.1 and 1.2: ECO 1 and ECO 2 on the routed databases before them |
| `make eco3_a`, `eco3_b` | release 1.3: ECO 3 on each routed 1.2 database |
| `make eco3_dry`, `eco3_list_a`, `eco3_list_b` | the taps of ECO 3 and the proof of its cell list on each 1.2 database |
| `make eco3_checks`, `eco3_paths`, `clock_slew` | release 1.3's own checks and rejected cases, its paths before and after, the clock slew trace |
| `make views` | the hand-off views of release 1.3, their port timing and a reading in OpenROAD |
| `make fast_gds`, `fast_checks`, `fast_views`, `fast_classes` | release 1.4: the 1.25 GHz grade from synthesis to GDS, its own checks and cases, its views, and its failing endpoints by class with the handshake path |
| `make signoff` | release 1.4 from an empty build folder with 1.0 to 1.3 rebuilt and every final DEF checked against `runs/release_defs.sha256`, the grade's sign-off, own checks and views (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_RELEASES="1.0 1.1 1.2 1.3 1.4"` for all) |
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
| `constraints/`, `flow/` | constraints by mode and grade, and the layout scripts by stage |
| `fast/` | the 1.25 GHz grade's make include, design description and revision A's pin table |
| `eco/` | the revision B cut, the patches, scripts and cell list of the ECOs, and their make includes |
| `formal/`, `scripts/` | the mutant proofs, and the project's own checks and view scripts |
| `signoff/` | sign-off configurations of each release and revision, the specification's limits, bumps, open items |
| `doc/` | interface specification, design plan, integration notes, design review, release note |
| `runs/` | run records, `runs.csv`, `signoff.csv` and the release DEF checksums |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool notes |
