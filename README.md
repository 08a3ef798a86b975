# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page numbers
through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page table over
an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control clock of half
the core rate. The block is one flat level, `iommu`, in ASAP7 at 1.175 GHz (851 ps), with 36 SRAM macros in an
L-shaped outline. Revision A is 308 x 240 um, and revision B gives a 21 um strip along the south edge to the
root-port block. Release 1.2 delivers both revisions with ECO 1 (the access type in the fault record) and ECO 2
(83 groups of spare cells for fixes in metal only).

<img src="doc/images/layout_eco2.png" width="280" alt="Routed layout of revision A with ECO 2">

The picture is revision A with ECO 2, drawn by `make picture_eco2_a`; revision B's is `doc/images/layout_b_eco2.png`.

## Targets and results

The table gives release 1.2 in the sign-off runs of r29 and the own checks of r28, on the layouts that `make` builds
at commit 2f9d718 and later. Figures on SRAM paths, power and drop are estimates (typical-only SRAM views, assumed
macro powers). Earlier releases' figures are in the release note.

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Clock period, setup (slow) and hold (fast) | 851 ps | +3.8 ps, +6.8 ps | +12.2 ps, +6.3 ps | sign-off, r29 |
| Change against release 1.1 | within 0.5 ps (A), 2 ps (B) | 0.0 ps, +0.5 ps | -0.1 ps, -0.2 ps | sign-off, r27 and r29 |
| Clock slew at registers, typical corner | at most 60 ps | 53.8 ps | 56.2 ps | sign-off, r29 |
| Static drop | at most 3% | 2.65% | 2.14% | sign-off, r29 |
| Utilization of the L-shaped core, placed | 58% (A), 64% (B) | 57.94% | 64.00% | floorplan check, r28 |
| Cells moved by the ECO | at most 0.5% | 0 (1,004 added) | 0 (1,004 added, 1,515 resized) | sign-off frozen check, r29 |
| Spare groups, largest reach in the way channels | one every 30 um of channel | 83, 20.9 um | 83, 20.9 um | spare check, r28 |
| Revision B against A | pins identical, at most 25% of cells moved | | identical, 3.79% moved | pin comparison, r28 |
| Hit rate, hit latency, rehash turnaround | 2,000 per 1,000 cycles, 6, 6 cycles | 2,000, 6, 4 | 2,000, 6, 4 | bench, r29 |
| Synthesized cells, SLVT share | about 80,000, at most 28% | 80,847, 15.03% | 80,847, 15.03% | sign-off and SLVT check |
| Mutants caught, line and branch coverage | 26 of 30 and 90% each | 29 of 30, 99.6% and 99.4% | same | sign-off, r29 |
| Router violations, DRC beyond stock | 0 | 0 | 0 | sign-off, r29 |

## Status

Release 1.2 is signed off. `make signoff SIGNOFF_FLAGS=--release` in a clean clone at commit 40bbed6 rebuilt
releases 1.0, 1.1 and 1.2 byte for byte and ended both runs with `SIGNOFF PASS iommu-a-eco2: 30 passed` and
`SIGNOFF PASS iommu-b-eco2: 30 passed` (lock not applicable outside the working checkout, where the record runs
passed it). Releases 1.0 and 1.1 remain signed off (r24, r27). Figures are from commit 2f9d718's layouts (r28, r29).

| Item | State |
|---|---|
| RTL (frozen at 6b44267, ECO 1 as a patch), bench, protocol models, mutants, coverage, constraints | closed |
| Release 1.2 layouts and own checks (routed design, floorplan with recovery, spares, scan shift, SLVT, four-state reset run, early drop, equivalence, pins, views) | closed (r28, r29) |
| Release 1.2 sign-off, `--record` and `--release` | closed (r29) |
| `make signoff` from a clean clone | closed but for its last step: the path table needed release 1.1's routed checks, which the target now runs first; run by hand in the same clone (r29) |
| Mutant proofs on the patched RTL (`make mutant_proofs_eco1`) | closed, both proved (r29) |
| CI (`make test`) | passes in a clean clone in 17 minutes (r29) |
| Open items in `signoff/pending` | none |

Known weaknesses, detailed in the release note:

- Revision A's setup margin is small (+3.8 ps, the request handshake).
- Spares reach 35 to 46 um in the south band, the east leg and the notch channel, where the 10 um keep-outs of the
  handshake and the credit counters stand; the farthest control register is 53.6 um from a control-clock spare flop.
- The credit counters' keep-out covers the gates within eight cells of their next state, chosen so that one way
  channel keeps its spacing.
- Clock slew at the registers rose from 47.6 to 53.8 ps (A) and 47.9 to 56.2 ps (B) with the spare flops' stubs.
- Two mutants survive in the sign-off command's count; both are proved to change no output, outside the command.
- The DRC deck runs on a sample of windows, ASAP7 has no LVS deck, and the timing models were checked against the
  block alone.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

It runs the sign-off command's function checks beside the layout chain, two targets at a time: revision A's flow to
detailed routing with its routed, floorplan, scan shift, early and equivalence checks, revision B with the pin
comparison, ECO 1 on revision A with its clock case, and ECO 2 on revision A with its routed, floorplan and spare
checks, equivalence and the spare check's case. The rebuilt DEFs of revision A, revision B, and both ECOs on
revision A must equal the signed-off ones. CI leaves out revision B with the ECOs, the whole sign-off, the routed
checks of revision B and ECO 1, the hand-off views and the other own checks, which `make signoff` runs, and the
mutant proofs and protocol models, which run by hand.

| Target | What it does |
|---|---|
| `make gds`, `revision_b` | release 1.0: revision A's flow and the revision B cut |
| `make eco1_a`, `eco1_b` | release 1.1: ECO 1 on each routed 1.0 database |
| `make eco2_a`, `eco2_b` | release 1.2: ECO 2 on each routed 1.1 database |
| `make eco2_checks`, `eco2_paths` | release 1.2's own checks, their rejected cases, and its paths before and after |
| `make views` | the hand-off views of release 1.2, their port timing and a reading in OpenROAD |
| `make signoff` | release 1.2 from an empty build folder with 1.0 and 1.1 rebuilt and checked against `runs/release_defs.sha256`, both sign-offs, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_RELEASES="1.0 1.1 1.2"` for all) |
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
| `constraints/`, `flow/` | constraints by mode, and the layout scripts by stage |
| `eco/` | the revision B cut, ECO 1's patches and script, ECO 2's script, and their make includes |
| `formal/`, `scripts/` | the mutant proofs, and the project's own checks and view scripts |
| `signoff/` | sign-off configurations of each release and revision, the specification's limits, bumps, open items |
| `doc/` | interface specification, design plan, integration notes, design review, release note |
| `runs/` | run records, `runs.csv`, `signoff.csv` and the release DEF checksums |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool notes |
