# Karonga-IOMMU

Karonga-IOMMU is the I/O translation unit of a server host bridge. Four request ports translate device page
numbers through a 4,096-entry, 8-way TLB in two banks, and misses are resolved by walkers that read a hashed page
table over an AXI4 read port. Invalidations, context writes and the fault log use an AXI4-Lite port on a control
clock of half the core rate. The block is one flat level, `iommu`, in ASAP7 at 1.175 GHz (851 ps), with 36 SRAM
macros in an L-shaped outline. It is delivered in two revisions: revision A of 308 x 240 um, and revision B, which
gives a full-width strip of 21 um along the south edge to the root-port block.

<img src="doc/images/layout.png" width="280" alt="Routed layout of revision A">

The picture shows the routed layout of revision A, written by `flow/picture.tcl` (`make picture`). The notch in
the northeast corner is left for the host bridge's ordering block, and the south strip holds the request port
buffers. Revision B's layout, cut from revision A's routed database without the strip, is `doc/images/layout_b.png`
(`make picture_b`), and the placement density map of revision A is `doc/images/density.png`.

## Targets and results

Release 1.0 is commit fbf5320. The table compares the specification's targets with the results of both
revisions in the release run r24, in which `make signoff SIGNOFF_FLAGS=--release` rebuilt both revisions from a clean
checkout of that commit and signed them off (`runs/r24_release.rst`). Figures of paths through an SRAM, of clock
pins at the SRAMs, of power and of drop are estimates, since the SRAM views are typical only and the macro powers
are assumed.

| Target | Specification | Revision A | Revision B | Source in r24 |
|---|---|---|---|---|
| Clock period | 851 ps | setup +3.8 ps (slow), hold +6.3 ps (fast) | setup +13.3 ps (slow), hold +6.5 ps (fast) | sign-off (estimate on SRAM paths) |
| Clock slew at register pins, typical corner | at most 60 ps | 47.6 ps | 47.9 ps | sign-off |
| Clock skew | | 43.1 ps | 42.9 ps | sign-off |
| Static drop | at most 3% | 2.65% (18.5 mV, VDD) | 2.14% (15.0 mV, VSS) | sign-off (estimate) |
| Power on the workload run | | 251 mW, 205 mW in the SRAMs | 251 mW | sign-off (estimate) |
| Die area (bounding box) | 73,920 um2 (A) | 73,920 um2 | 67,452 um2 | sign-off |
| Utilization of the L-shaped core | 58% (A), 64% (B) | 57.8% | 64.0% | floorplan check |
| Standard cells moved by revision B | at most a quarter | | 3,597 (3.8%) | sign-off |
| West, north and notch pins, macros | identical to revision A | | identical | pin comparison |
| Hit translations per 1,000 cycles | 2,000 | 2,000 | 2,000 | bench `+test=workload` |
| Hit latency | 6 cycles | 6 | 6 | bench, largest over all runs |
| Rehash turnaround | 4 cycles, at most 6 | 4 | 4 | bench, largest over all runs |
| Random-bank hit rate | 1,700 to 1,800 per 1,000 cycles | 1,747 | 1,747 | bench `+test=random` |
| Walks per walker per round trip | | 0.836 at a 44-cycle round trip | same | bench `+test=walks` |
| Synthesized cells | about 80,000 | 79,649 at 4 walkers | same netlist | sign-off |
| SLVT share of cells | at most 28% | 15.2% | 15.2% | `check_slvt`, `check_slvt_b` |
| Router violations | 0 | 0 | 0 | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | same | sign-off |
| Line and branch coverage | 90% each | 99.6%, 99.4% | same | sign-off |
| Timing model against routed block | stated | within +2.0 ps setup, +7.5 ps hold | same | port timing of the views |

The run records are in `runs/`, with one table of all runs in `runs/runs.csv`, and the recorded sign-off figures of
both revisions in `runs/signoff.csv` (written by `signoff run --record`). The release note is
`doc/release.rst`, and the views and their use are described in the integration notes (`doc/integration.rst`).

## Status

Both revisions are signed off at the release bars: `signoff run --release` ended with `SIGNOFF PASS iommu-a` and
`SIGNOFF PASS iommu-b` in r24, both inside `make signoff` and when run again by itself on each revision. RTL freeze is declared at commit 6b44267, the last change to the RTL.

| Item | State |
|---|---|
| RTL of every unit and macro at full size (WALKERS = 4), RTL freeze | closed |
| Protocol models (`make model`) | closed, no error in the models as they stand |
| Testbench, twelve runs, FIGURE lines within their goals | closed |
| Mutants and coverage in CI | closed: 29 of 30 and 19 of 20 caught, the two survivors proved equivalent outside the command (`make mutant_proofs`); 99.6% of lines and 99.4% of branches |
| Constraints against the specification's limits (`signoff run --early`) | closed |
| Revision A: placement, clock tree, routing, GDS and whole sign-off | closed: `SIGNOFF PASS iommu-a` at the release bars |
| Revision B: cut script, routing, GDS and whole sign-off | closed: `SIGNOFF PASS iommu-b` at the release bars |
| Pin comparison of revision B against revision A (`make compare_pins`) | closed: west, north and notch pins and macros identical, south pins in order |
| Equivalence of each routed netlist and the RTL, scan shift of all 16 chains | closed; revision A's in CI |
| Hand-off views of both revisions (GDS, LEF, Liberty, netlists, SPEF, SDC), `make views` | closed, built in CI and by `make signoff`; the models' error is stated in the integration notes |
| `make signoff` from a clean checkout, release 1.0 | closed (r24) |
| Open items in `signoff/pending` | none |

Known weaknesses:

- The sign-off command still counts two mutants as survivors: bit 1 of a response port's walk-wait counter and the
  record-3 compare of a stale fill record in the miss handler. Both change no output. `make mutant_proofs` proves the
  first by an unbounded model check of the module against its mutant, and the second in a harness of the miss
  handler and the maintenance unit that assumes the rest of the block's inputs free; the list of readers of record 3
  that the second proof compares was taken from the RTL by hand. Each proof has a case in `tests/cases/` that it
  rejects (`make mutant_proofs_case`).
- The random-bank rate check draws its traffic from the bench's own generator seeded by `+seed`, so a reseeded
  gate-level run reads the same figure as the RTL run. Over 200 seeds the figure ranged from 1,726 to 1,771, with a
  standard deviation of 9.6, against the band of 1,700 to 1,800: the listed seeds cannot fail falsely, and an
  arbitrary seed would fail about twice in ten million if the spread is normal.
- Revision A's setup margin at the slow corner is small (+3.8 ps, the request handshake), and moved by about 10 ps
  between runs with small netlist changes.
- The layout tool reads the request handshake about 35 ps worse than sign-off, so the routed-design check times
  slack in OpenROAD (`tools/README.rst`).
- Revision B moves 3.8% of the standard cells, against the plan's estimate of 2% and the limit of a quarter, to keep
  the timing of the paths above the cut (run r18).
- The DRC deck ran on 149 of 744 windows in revision A and 137 of 682 in revision B, and ASAP7 has no LVS deck, so
  the GDS's wires were traced to the cells' pins without device extraction.
- The timing models cover functional mode only. They read hold on `ctl_clk_en` up to 7.5 ps optimistic and the
  AXI4-Lite inputs up to 25 ps pessimistic against the routed block (r23), and were not checked against flat timing
  of a chip. The views were read into OpenROAD and OpenSTA, but no chip was routed to them.
- CI builds revision B from revision A's routed database and checks its routing, slack, pins and views, but not its
  equivalence proof or drop, which `make signoff` runs.
- One commit (6b44267) also carries grid channel straps that were staged in git's index at the time.

## Building and testing

CI runs `.ci/run`, which installs what it needs and calls the test command:

    make test

`make test` runs the sign-off command's function checks (lock, design, bench, coverage and mutants), the flow of
revision A from synthesis to detailed routing, the routed-design check against `signoff/pending`, the floorplan and
scan check, the scan shift simulation of the routed netlist, the sign-off command's early checks on the placed
design and the equivalence proof of the routed netlist, then revision A's fill and final stages, the revision B cut
through detailed routing and final, revision B's routed-design check and the pin comparison, and then the hand-off
views of both revisions with their port timing and reading, and the cases that the port table and the reading must
reject. At the release commit fbf5320 it took 33 minutes (1,992 s) with an empty HOME in a clean clone, with the
default 8 threads for the layout tool and 4 for sign-off and the views, and rebuilt both revisions to the same DEFs
as the signed-off layouts. Other targets:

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
| `make views` | the hand-off views of both revisions in `build/iommu/views` and `build/iommu_b/views`, the port timing of each model against its routed block, and a reading of the abstract and models in OpenROAD |
| `make signoff` | both revisions from an empty build folder, the whole sign-off of each, then the project's own checks and the views of each; `SIGNOFF_FLAGS=--release` applies the release bars |

A stage reruns when the content of its inputs changes, and saves its database under `build/iommu/` (revision A) or
`build/iommu_b/` (revision B). The build folder is never committed.

## Tools

The project needs the following tools, all installed on the build machine.

- The `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` signs a revision off, and open items
  stand in `signoff/pending`.
- A synthesis tool, a place-and-route tool, a four-state simulator and an equivalence checker. `tools/README.rst`
  names them, with their versions and the step each one runs, and only files in `tools/` name them.
- Verilator, which the sign-off command uses for the bench, Rumur for the protocol models, and SBY with Yosys, ABC
  and Z3 for the mutant proofs.
- OpenROAD for the layout pictures, for timing the routed slack as sign-off does and for reading the hand-off views,
  OpenSTA for the port timing of the views, KLayout for the GDS merge, GNU make, Python 3 and docutils.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the SRAM macros, and cell models for own simulations |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | the functional and scan shift constraints, and the synthesis budget |
| `flow/` | the layout scripts and their settings, by stage |
| `eco/` | the script that cuts revision B from revision A's routed database, and its make include |
| `formal/` | the proofs that the two surviving mutants change no output |
| `scripts/` | the project's own checks, and the scripts that finish, time and read the hand-off views |
| `signoff/` | the sign-off configurations of both revisions, the specification's limits, the bump feed points and the list of open items |
| `doc/` | the interface specification, the design plan, the integration notes, the design review and the release note |
| `runs/` | records of the flow runs |
| `tests/cases/` | inputs that the project's checks must reject |
| `tools/` | the tool commands, the synthesis script and the tool versions |
