# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page numbers
through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page table over
an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control clock of half
the core rate. The block is one flat level, `iommu`, in ASAP7 at 1.175 GHz (851 ps), with 36 SRAM macros in an
L-shaped outline. Revision A is 308 x 240 um, and revision B gives a 21 um strip along the south edge to the
root-port block. Release 1.3 delivers both revisions with ECO 1 (the access type in the fault record), ECO 2 (83
groups of spare cells) and ECO 3 (an interrupt for a completed context write, `IRQ_STATUS[3]`, wired in metal only
from 55 of those spares).

<img src="doc/images/layout_eco3.png" width="280" alt="Routed layout of revision A with ECO 3">

The picture is revision A with ECO 3, drawn by `make picture_eco3_a`; revision B's is `doc/images/layout_b_eco3.png`.

## Targets and results

The table gives release 1.3 in the sign-off runs of r32 and the own checks of r30 and r32, on the layouts that
`make` builds at commit bbda0f3 and later. Figures on SRAM paths, power and drop are estimates (typical-only SRAM
views, assumed macro powers). Earlier releases' figures are in the release note.

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Clock period, setup (slow) and hold (fast) | 851 ps | +3.8 ps, +6.8 ps | +12.0 ps, +6.3 ps | sign-off, r32 |
| Change against release 1.2 | within 0.5 ps (A), 2 ps (B) | 0.0 ps, D+6.8 ps | -0.2 ps, D+6.3 ps | sign-off, r29 and r32 |
| Cells added, removed, moved, resized by ECO 3 | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen check, r32 |
| Base layers, ports, pins, outline, clock tree | as release 1.2 | kept | kept | sign-off frozen check, r32 |
| Longest net of an xp33 spare | about 40 um | 27.8 um | 28.0 um | ECO script, r30 |
| Clock slew at registers, typical corner | at most 60 ps | 53.8 ps (unchanged) | 56.2 ps (unchanged) | sign-off, r32 |
| Static drop | at most 3% | 2.65% | 2.14% | sign-off, r32 |
| Utilization of the L-shaped core, placed | 58% (A), 64% (B) | 57.94% | 64.00% | floorplan check, r32 |
| Revision B against A | pins identical, at most 25% of cells moved | | identical, 3.79% moved | pin comparison, r32 |
| Hit rate, hit latency, rehash turnaround | 2,000 per 1,000 cycles, 6, 6 cycles | 2,000, 6, 4 | 2,000, 6, 4 | bench, r32 |
| Synthesized cells, SLVT share | about 80,000, at most 28% | 80,669, 15.03% | 80,669, 15.03% | sign-off and SLVT check |
| Mutants caught, line and branch coverage | 26 of 30 and 90% each | 29 of 30, 99.57% and 99.37% | same | sign-off, r32 |
| Router violations, DRC beyond stock | 0 | 0 | 0 | sign-off, r32 |
| Nets routed again beside those whose pins changed | none | 21 (open) | 21 (open) | DEF comparison, r32 |

## Status

Release 1.3 is signed off. `signoff run --record` ended `SIGNOFF PASS iommu-a-eco3: 30 passed` and `SIGNOFF PASS
iommu-b-eco3: 30 passed` (r32), and `make signoff SIGNOFF_FLAGS=--release`, run once as one command in a clean clone
at commit a9a5e22, rebuilt releases 1.0 to 1.3 byte for byte and ended both release runs with `SIGNOFF PASS` and 30
passed (r33; lock not applicable outside the working checkout, where the record runs passed it). Figures are from
the layouts of commit bbda0f3's scripts (r30, r32). Releases 1.0, 1.1 and 1.2 remain signed off (r24, r27, r29).

| Item | State |
|---|---|
| RTL (frozen at 6b44267; ECO 1 and ECO 3 as patches), bench, protocol models, mutants, coverage, constraints | closed |
| ECO 3 cell list: taps, proof against the patched synthesis, and that synthesis against the patched RTL | closed (r30) |
| Release 1.3 layouts and own checks (routed design, floorplan, spares, scan shift, SLVT, four-state reset run, early drop, equivalence, pins, paths, clock slew) | closed (r30, r32) |
| Release 1.3 sign-off, `--record` and `--release` | closed (r32, r33) |
| `make signoff` as one command from a clean clone | closed: ran end to end at a9a5e22 in 2 h 40 min (9,622 s), exit 0 (r33) |
| CI (`make test`) | passes in a clean clone at a9a5e22 in 21 minutes, beside `make signoff` (r33) |
| Open items in `signoff/pending` | none |

Open: in each revision the router rerouted 21 neighbour nets besides the 94 whose pins changed, where the design
plan asks every other net to keep its wires (r32). Sign-off's frozen check passes, since base layers, ports, pins,
outline and the clock tree are kept; holding the neighbours needs a routing run with them as special nets.

Known weaknesses, detailed in the release note:

- Revision A's setup margin is small (+3.8 ps, the request handshake).
- A wrong cell list is refused by the proof without a counterexample (the search pairs no registers); the
  bench's `ctx_irq` run and its 13 planted faults give the failing cases. The list's proof names the two spare flops
  after the patched registers in its netlist copy.
- ECO 3 used two of the five control-clock spare flops; the farthest control register is now 80.1 um from a free
  one, and the north band's and notch channel's reach rose to 47 and 49 um.
- Clock slew at the registers stands at 53.8 ps (A) and 56.2 ps (B), set by two walker-strip spare flops; a sink
  added to either of their leaves would break 60 ps (r31).
- The bench of release 1.3 runs `ctx_irq` in place of the second random seed, since sign-off takes twelve runs.
- Two mutants survive in the sign-off command's count; both are proved to change no output, outside the command.
- The DRC deck runs on a sample of windows, ASAP7 has no LVS deck, and the timing models were checked against the
  block alone.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

It runs the sign-off command's function checks (with the lock, design and bench checks of the patched designs)
beside the layout chain, two targets at a time: revision A's flow to detailed routing with its routed, floorplan,
scan shift, early and equivalence checks, revision B with the pin comparison, ECO 1 on revision A with its clock
case, ECO 2 on revision A with its routed, floorplan and spare checks, and ECO 3 on revision A with its equivalence
proof and spare check. The rebuilt DEFs of revision A, revision B, and the three ECOs on revision A must equal the
signed-off ones. CI leaves out revision B with the ECOs, the whole sign-off, the proof of the cell list, the paths,
the hand-off views and the other own checks, which `make signoff` runs, and the mutant proofs and protocol models,
which run by hand.

| Target | What it does |
|---|---|
| `make gds`, `revision_b` | release 1.0: revision A's flow and the revision B cut |
| `make eco1_a`, `eco1_b`, `eco2_a`, `eco2_b` | releases 1.1 and 1.2: ECO 1 and ECO 2 on the routed databases before them |
| `make eco3_a`, `eco3_b` | release 1.3: ECO 3 on each routed 1.2 database |
| `make eco3_dry`, `eco3_list_a`, `eco3_list_b` | the taps of ECO 3 and the proof of its cell list on each 1.2 database |
| `make eco3_checks`, `eco3_paths`, `clock_slew` | release 1.3's own checks and rejected cases, its paths before and after, the clock slew trace |
| `make views` | the hand-off views of release 1.3, their port timing and a reading in OpenROAD |
| `make signoff` | release 1.3 from an empty build folder with 1.0 to 1.2 rebuilt and checked against `runs/release_defs.sha256`, both sign-offs, the own checks and the views (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"` for all) |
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
| `eco/` | the revision B cut, the patches, scripts and cell list of the ECOs, and their make includes |
| `formal/`, `scripts/` | the mutant proofs, and the project's own checks and view scripts |
| `signoff/` | sign-off configurations of each release and revision, the specification's limits, bumps, open items |
| `doc/` | interface specification, design plan, integration notes, design review, release note |
| `runs/` | run records, `runs.csv`, `signoff.csv` and the release DEF checksums |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool notes |
