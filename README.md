# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page
numbers through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page
table over an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control
clock of half the core rate. The block is one flat level, `iommu`, in ASAP7 at 1.175 GHz (851 ps), with 36 SRAM
macros in an L-shaped outline. It is delivered in two revisions: revision A of 308 x 240 um, and revision B, which
gives a full-width strip of 21 um along the south edge to the root-port block. Release 1.1 delivers both revisions
with ECO 1, which adds the access type of the faulting request to the fault record (`FAULT_INFO[4]`, version 0x02).

<img src="doc/images/layout_eco1.png" width="280" alt="Routed layout of revision A with ECO 1">

The picture shows the routed layout of revision A with ECO 1, written by `flow/picture.tcl` (`make picture_eco1_a`).
The notch in the northeast corner is left for the host bridge's ordering block, and the south strip holds the
request port buffers. Revision B's layout with ECO 1, cut from revision A's routed database without the strip and
then patched, is `doc/images/layout_b_eco1.png` (`make picture_eco1_b`). Release 1.0's layouts are
`doc/images/layout.png` and `layout_b.png`, and the placement density map of revision A is `doc/images/density.png`.

## Targets and results

The delivered design is release 1.1: both revisions with ECO 1. The table compares the specification's targets with
the results of both patched revisions in their release sign-off runs at commit 114a659 (run r27), on the layouts
that `make eco1_a eco1_b` built at commit a5dbb62 and a clean clone rebuilt byte-identical at commit cd3f34b. Release 1.0's figures (r24, commit fbf5320) are in `doc/release.rst`.
Figures of paths through an SRAM, of clock pins at the SRAMs, of power and of drop are estimates, since the SRAM
views are typical only and the macro powers are assumed.

| Target | Specification | Revision A with ECO 1 | Revision B with ECO 1 | Source in r27 |
|---|---|---|---|---|
| Clock period | 851 ps | setup +3.8 ps (slow), hold +6.3 ps (fast) | setup +12.3 ps (slow), hold +6.5 ps (fast) | sign-off (estimate on SRAM paths) |
| Clock slew at register pins, typical corner | at most 60 ps | 47.6 ps | 47.9 ps | sign-off |
| Clock skew | | 43.7 ps | 43.3 ps | sign-off |
| Static drop | at most 3% | 2.65% (18.5 mV, VDD) | 2.14% (15.0 mV, VSS) | sign-off (estimate) |
| Power on the workload run | | 251 mW, 205 mW in the SRAMs | 251 mW | sign-off (estimate) |
| Die area (bounding box) | 73,920 um2 (A) | 73,920 um2 | 67,452 um2 | sign-off |
| Utilization of the L-shaped core, placed | 58% (A), 64% (B) | 57.8% | 64.0% | floorplan check (r25) |
| Standard cells moved by revision B | at most a quarter | | 3,597 (3.8%) | pin comparison |
| West, north and notch pins, macros | identical to revision A | | identical | pin comparison |
| Cells moved by the ECO | at most 0.5% | 0 (128 added, 1,423 nets rerouted) | 0 (128 added, 1,461 nets rerouted) | sign-off frozen check |
| Hit translations per 1,000 cycles | 2,000 | 2,000 | 2,000 | bench `+test=workload` |
| Hit latency | 6 cycles | 6 | 6 | bench, largest over all runs |
| Rehash turnaround | 4 cycles, at most 6 | 4 | 4 | bench, largest over all runs |
| Random-bank hit rate | 1,700 to 1,800 per 1,000 cycles | 1,747 | 1,747 | bench `+test=random` |
| Walks per walker per round trip | | 0.836 at a 44-cycle round trip | same | bench `+test=walks` |
| Synthesized cells | about 80,000 | 80,847 (patched synthesis; the layouts keep 1.0's 79,649 and add 128) | same | sign-off |
| SLVT share of cells | at most 28% | 15.2% | 15.2% | `check_slvt_eco1_a`, `_b` |
| Router violations | 0 | 0 | 0 | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | same | sign-off |
| Line and branch coverage | 90% each | 99.6%, 99.4% | same | sign-off |
| Planted faults of the ECO | each caught | 4 of 4 | 4 of 4 | sign-off |
| Timing model against routed block | never optimistic | -0.65 to -38.0 ps setup, -1.0 to -36.6 ps hold | -0.67 to -37.8 ps, -1.1 to -36.6 ps | port timing of the views |

The run records are in `runs/`, with one table of all runs in `runs/runs.csv`, and the recorded sign-off figures of
all four configurations in `runs/signoff.csv` (written by `signoff run --record`). The release note is
`doc/release.rst`, and the views and their use are described in the integration notes (`doc/integration.rst`).

## Status

Both revisions with ECO 1 are signed off: `signoff run --record` ended with `SIGNOFF PASS iommu-a-eco1` and
`SIGNOFF PASS iommu-b-eco1`, and `signoff run --release` ended with `SIGNOFF PASS iommu-a-eco1: 31 passed` and
`SIGNOFF PASS iommu-b-eco1: 31 passed` (r27), at commit 114a659, which is release 1.1. Release 1.0's revisions passed at
the release bars in r24 and are rebuilt unchanged by `make`. RTL freeze is declared at commit 6b44267; the ECO's RTL
change is a patch in `eco/`.

| Item | State |
|---|---|
| RTL of every unit and macro at full size (WALKERS = 4), RTL freeze | closed |
| Protocol models (`make model`) | closed, no error in the models as they stand |
| Testbench, twelve runs, FIGURE lines within their goals | closed, for release 1.0 and, patched, for ECO 1 |
| Mutants and coverage | closed: 29 of 30 and 19 of 20 caught on both RTLs, the two survivors proved equivalent outside the command (`make mutant_proofs`); 99.6% of lines and 99.4% of branches |
| Constraints against the specification's limits (`signoff run --early`) | closed |
| Release 1.0, revisions A and B: layout and whole sign-off | closed: `SIGNOFF PASS iommu-a` and `iommu-b` at the release bars (r24) |
| ECO 1 on both revisions: patches, script, frozen table, whole sign-off | closed: `SIGNOFF PASS iommu-a-eco1` and `iommu-b-eco1` (r27) |
| ECO 1's own checks on both revisions: routed-design, floorplan, scan shift of all chains, SLVT, four-state reset run on the netlists, early drop, equivalence, pin comparison | closed (r25) |
| Pin comparison of revision B against revision A | closed, for release 1.0 and for ECO 1: west, north and notch pins and macros identical, south pins in order |
| Timing models never optimistic against the routed block | closed (r26, r27) |
| Hand-off views of both patched revisions, `make views` | closed, revision A's built in CI |
| CI (`make test`) | passes at 829cfdd in 39 minutes |
| `make signoff` from a clean checkout, release 1.1 | open: not run as one command. Its parts were run: the clean clone at cd3f34b rebuilt all layouts byte-identical, and the four sign-off runs, own checks and views ran on them |
| Open items in `signoff/pending` | none |

Known weaknesses:

- ECO 1 costs revision B's drain paths from the write queues' ready registers 1.3 to 1.8 ps of setup slack in
  sign-off's timing (`dr_ppage[9]` +17.7 to +15.9 ps, r27), since the new drain bit shares their entry selects; the
  request handshake and revision A's drain paths keep their slack (`make eco1_paths`, r25). Revision B's worst setup
  path, on `rsp_ready[2]`, which the patch does not reach, moved from +13.3 to +12.3 ps with the rerouting.
- No mutant of the sign-off command's draw falls on ECO 1's logic. Four planted faults (bank bits swapped, the drain's
  bit from the wrong entry, the bit tied to 0, the version left at 0x01) each fail the patched bench.
- Two scan chains take links of 252 and 319 um to ECO 1's flops, to keep the chains within one flop of each other.
- The sign-off command still counts two mutants as survivors: bit 1 of a response port's walk-wait counter and the
  record-3 compare of a stale fill record in the miss handler. Both change no output. `make mutant_proofs` proves the
  first by an unbounded model check of the module against its mutant, and the second in a harness of the miss
  handler and the maintenance unit that assumes the rest of the block's inputs free; the list of readers of record 3
  that the second proof compares was taken from the RTL by hand. Each proof has a case in `tests/cases/` that it
  rejects (`make mutant_proofs_case`). The proofs ran on release 1.0's RTL and were not run again on the patched
  RTL; ECO 1 leaves the response port unchanged and adds only the drain's new record bit to the miss handler.
- The random-bank rate check draws its traffic from the bench's own generator seeded by `+seed`, so a reseeded
  gate-level run reads the same figure as the RTL run. Over 200 seeds the figure ranged from 1,726 to 1,771, with a
  standard deviation of 9.6, against the band of 1,700 to 1,800.
- Revision A's setup margin at the slow corner is small (+3.8 ps, the request handshake).
- The layout tool reads the request handshake about 35 ps worse than sign-off, so the routed-design check times
  slack in OpenROAD (`tools/README.rst`), and ECO 1 repairs no setup with it.
- Revision B moves 3.8% of the standard cells, against the plan's estimate of 2% and the limit of a quarter, to keep
  the timing of the paths above the cut (run r18).
- The DRC deck ran on 149 of 744 windows in revision A and 137 of 682 in revision B, and ASAP7 has no LVS deck, so
  the GDS's wires were traced to the cells' pins without device extraction.
- The timing models cover functional mode only and were checked against the routed block in one context of drivers
  and loads, not against flat timing of a chip; they carry a guard band of 1.5 ps and read the AXI4-Lite inputs up
  to 38 ps pessimistic. The views were read into OpenROAD and OpenSTA, but no chip was routed to them.
- CI runs ECO 1 on revision A through its routed check and equivalence proof, but not on revision B, nor the ECO's
  coverage, mutants and planted faults, nor revision B's equivalence proof or drop; `make signoff` runs them.
- One commit (6b44267) also carries grid channel straps that were staged in git's index at the time.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

`make test` runs the sign-off command's function checks (lock, design, bench, coverage and mutants) and the patched
design's lock, design and bench checks, the flow of revision A from synthesis to detailed routing, the routed-design
check against `signoff/pending`, the floorplan and scan check, the scan shift simulation of the routed netlist, the
sign-off command's early checks on the placed design and the equivalence proof of the routed netlist, then revision
A's fill and final stages, the revision B cut through detailed routing and final, revision B's routed-design check
and the pin comparison, then ECO 1 on revision A through detailed routing with its routed-design check, the
equivalence proof against the patched RTL and the clock check's rejected case, and last the hand-off views of
revision A with ECO 1, with their port timing and reading and the cases that the port table and the reading must
reject. At commit 829cfdd it passed in a clean clone with an empty HOME in 39 minutes (2,337 s), with the default
8 threads for the layout tool and 4 for sign-off and the views, and rebuilt revision A, revision B and ECO 1 on
revision A to the same DEFs as the signed-off layouts. Other targets:

| Target | What it does |
|---|---|
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `picture` | one stage of revision A's flow and those before it |
| `make revision_b`, `picture_b` | revision B, cut from revision A's final database by `eco/cut.tcl`, to GDS, and its picture |
| `make check_flow`, `check_floorplan` and `check_flow_b`, `check_floorplan_b` | the routed-design and floorplan checks of each revision; the `_case` targets show each failing on a broken design |
| `make compare_pins` | the comparison of revision B's pins, macros and moved cells with revision A's; `compare_pins_case` shows it failing |
| `make early` | the sign-off command's checks of constraints and taps on the placed design |
| `make equivalence`, `equivalence_b` | the equivalence proof of each routed netlist against the RTL |
| `make scan_shift`, `check_slvt`, `unknowns`, `early_ir` (and the `_b` forms) | the scan shift simulation, the SLVT share, the four-state check of known outputs after reset, and the early drop analysis |
| `make mutant_proofs`, `mutant_proofs_case`, `rate_band_case` | the proofs of the two surviving mutants, their rejected cases, and the rejected rate-band case (outside CI) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make eco1_sources`, `eco1_synth` | the copy of the RTL and bench with ECO 1's patches, and its synthesis |
| `make eco1_a`, `eco1_b`, `picture_eco1_a`, `picture_eco1_b` | ECO 1 on each revision's routed 1.0 database by `eco/eco1.tcl`, to GDS, and its picture |
| `make eco1_checks` | the routed-design, floorplan, scan shift, SLVT, early drop and equivalence checks of both patched revisions and their pin comparison |
| `make unknowns_netlist` (`_b`, `_eco1_a`, `_eco1_b`), `unknowns_netlist_case` | the four-state reset run on each routed netlist, and its rejected case |
| `make eco1_paths`, `eco1_paths_case`, `eco1_clock_case` | the slack of the handshake, the drain paths and every new register before and after ECO 1, and the rejected cases of the path table and the clock check |
| `make views` | the hand-off views of both revisions with ECO 1 in `build/iommu_eco1/views` and `build/iommu_b_eco1/views` (release 1.0's with `VIEWS_A_DIR=build/iommu VIEWS_B_DIR=build/iommu_b`), the port timing of each model against its routed block, and a reading of the abstract and models in OpenROAD |
| `make signoff` | release 1.0's revisions and both with ECO 1 from an empty build folder, the whole sign-off of each one at a time, then the project's own checks of each and the views of the patched revisions; `SIGNOFF_FLAGS=--release` applies the release bars |

A stage reruns when the content of its inputs changes, and saves its database under `build/iommu/` (revision A),
`build/iommu_b/` (revision B), `build/iommu_eco1/` or `build/iommu_b_eco1/` (ECO 1). The build folder is never
committed.

## Tools

The project needs the following tools, all installed on the build machine.

- The `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` signs a revision off, and open items
  stand in `signoff/pending`.
- A synthesis tool, a place-and-route tool, a four-state simulator and an equivalence checker. `tools/README.rst`
  names them, with their versions and the step each one runs, and only files in `tools/` name them.
- Verilator, which the sign-off command uses for the bench, Rumur for the protocol models, and SBY with Yosys, ABC
  and Z3 for the mutant proofs.
- OpenROAD for the layout pictures, for timing the routed slack as sign-off does and for reading the hand-off views,
  OpenSTA for the port timing of the views, KLayout for the GDS merge, GNU make, GNU patch, bc, Python 3 and
  docutils.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the SRAM macros, and cell models for own simulations |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | the functional and scan shift constraints, and the synthesis budget |
| `flow/` | the layout scripts and their settings, by stage |
| `eco/` | the script that cuts revision B from revision A's routed database, ECO 1's RTL and bench patches, its script on the routed databases and its design description, and their make includes |
| `formal/` | the proofs that the two surviving mutants change no output |
| `scripts/` | the project's own checks, and the scripts that finish, time and read the hand-off views |
| `signoff/` | the sign-off configurations of both revisions and of both with ECO 1, the specification's limits, the bump feed points and the list of open items |
| `doc/` | the interface specification, the design plan, the integration notes, the design review and the release note |
| `runs/` | records of the flow runs |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool versions |
