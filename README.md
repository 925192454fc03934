# Vasteras-XTC

Vasteras-XTC is a four-lane PAM4 receive crosstalk and reflection canceller for
a 12.8 Tb/s switch, in ASAP7 at 1.125 GHz. The receive macro hands each lane 24
equalized 8-bit samples a cycle. Each lane subtracts four reflection taps on its
own decisions and two crosstalk taps on its neighbors' decisions, slices the
result into 48 bits of decisions for the PCS, adapts every coefficient by
sign-sign LMS and searches for echo delays by correlation. The cluster
(`xtc_cluster`) holds the macro, four hardened lane partitions (`xtc_lane`) and
a top with the decision copies, the crossbar, the crosstalk search and the
register ring, with 31 memories in all.

![Routed cluster](runs/r12-cluster-routed.png)

The routed cluster (run r12): the receive macro on the south edge, the four
lanes over it, and the top's logic and 11 memories in the north strip.

The design is **signed off**. Run r12, `make signoff` from a clean checkout of
commit `fc2cbe9` into an empty build folder, gives SIGNOFF PASS for the lane
(27 checks) and for the cluster (28 checks), and every project check on the
layouts passes: flat timing in func, shift and capture at SS, TT and FF,
clock insertion, scan shift, the four-state reset check, SLVT share, the
per-bar drop at the receive macro and the equivalence of both routed netlists
with their RTL. Release 1.0 (`doc/release.rst`) is commit `661ca3b`, which
changes no layout input of `fc2cbe9`. Its release bars were judged on r12's
layouts in r12's build folder, where no layout stage was rebuilt: run r13 ran
`make signoff` with the release bars at `9b60623`, and run r14 ran the sign-off
command's release bars again at `661ca3b`, which adds the one row of
`signoff/pending`. Both give SIGNOFF PASS at both levels.

That row is a `tool:` row. The sign-off command draws the receive macro's
current at one node joined to the centres of its supply bars, so it cannot
show the drop with each slice of the macro drawing its own share. The
project's `make vdda-bars` stands in: a resistor model of the straps over the
macro, in which VDDA reads 1.74% and VSS 1.67% from the macro's current alone
against 2.0% (run r12).

RTL freeze is declared at commit `ce73e95`, the last commit that changed
`rtl/`. From there on coverage is part of CI, and an RTL change needs a reason
from a report, a review or a failing test. The lane outline is fixed at
64.368 x 157.680 um (10,149.6 um2) and the cluster's die at
290.712 x 243.984 um (70,929.1 um2).

## Targets against results

Figures come from the runs named in the last column (records in `runs/`); r12
is the `make signoff` described above. Runs p3 and p4 used the RTL of commit
`ce73e95` and the flow of `58692f7`; runs r1 and r2 signed off the lane layout
of commit `f265447`, which r4 to r12 rebuilt unchanged and judged again.
Figures at the receive macro rest on its abstract and views, and paths through
a memory on its typical-only view, so they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met | r12 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r12 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +33.8 ps, hold +12.0 ps in sign-off, func and shift | met | r12 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +0.8 ps, hold +13.3 ps in sign-off | met | r12 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +4.0 ps, hold +12.2 ps; shift and capture: setup +177.1 ps, hold +6.2 ps; sample capture +14.4 / +71.3 ps; `scan_en` +242.1 / +50.2 ps | met | r12 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 385.9 to 447.8 ps at SS | met | r12 |
| Skew across lanes and top | 100 ps | clk 61.9 ps, ring_clk 87.8 ps | met | r12 |
| Insertion, ring_clk | 595 ps | 380.3 to 468.1 ps | met | r12 |
| Lane insertion and skew | inside the cluster's window | 201.8 to 215.3 ps from the lane's clk pin at SS, skew 13.5 ps | met in the lane | r12 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.64%, VSS 1.63%, VDDA 0.34% (sign-off, macro drawn at one node) | met | r12 |
| Drop at the receive macro's bars, each slice drawing its share | VDDA 2%, VSS 2.0% | VDDA 1.74%, VSS 1.67% from the macro's current alone (estimates) | met | r12 |
| Lanes' two clock pins in shift | reported; flat shift timing is the check | -14.2 to -3.2 ps at SS, up to +4.3 ps at FF; flat shift hold +6.2 ps | met | r12 |
| Lane IR drop | 0.5% (its share of 2.5%) | 0.34% | met | r12 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r12 |
| Equivalence of the routed netlists | equivalent to the RTL | both levels equivalent | met | r12 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches; lane 99.8%, 98.4% | met | r13 |
| Mutants | every survivor caught or shown equivalent | cluster 50 of 50 caught; lane 47 of 50, the three survivors shown equivalent in `doc/verification.rst` | met | r13 |
| Lane size | about 24,000 cells | 23,573 at synthesis (4 taps) | near | r12 |
| Top's own size | about 13,000 cells | 13,172 at synthesis | near | r12 |
| SLVT share | at most 32% | lane 10.2%, top 16.7%, cluster 11.5% routed | met | r12 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | p3 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, all shift on the routed netlists | met | r12 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists | met | r12 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off port checks pass | met | r12 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog RTL: `common/` (wrappers, ring node, search core), `lane/`, `top/` |
| `models/` | simulation models of the memory, the receive macro and the clock gate cell |
| `views/` | the receive macro's LEF and Liberty, and the LEF's generator |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors |
| `tb/` | lane and cluster testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and view scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | the run table and records |

## Building and testing

The build needs the machine's tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every
result.

- `make test` runs the checks that CI runs (the test command, `scripts/ci.sh`).
- `make place-lane check-floorplan equiv-lane` takes the lane through global
  placement and proves its placed netlist equal to the RTL.
- `make place-cluster check-cluster-floorplan` places the cluster with planning
  views of the lane.
- `make pictures` draws both placed levels.

`make test` runs the model's tests, the macro views' check, the function checks
of both levels in the sign-off command (lock, design, bench, mutants and
coverage), the lane's placement, floorplan check, equivalence and scan shift,
the four-state reset check, the cluster's synthesis, and the early sign-off of
both levels.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
lane and then on the cluster, and then the project's own checks on the
layouts (see `doc/verification.rst`). It fails at the end if any step failed.
It runs outside CI and took 2 h 31 min on 8 cores (run r12).
`SIGNOFF_FLAGS=--release SIGNOFF_RECORD=` judges both levels by the release
bars against the figures recorded in `runs/signoff.csv`.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

`signoff/pending` holds the `tool:` row above. These are the known weaknesses:

- The half-cycle paths from the top's falling-edge sample registers are the
  design's tightest: +0.8 ps at SS in sign-off and +4.0 ps in flat timing
  (run r12). Any change to the top's placement or tree needs them judged
  again.
- The lane's timing views keep the data inputs' driving cell, which the views
  count into each input arc. Flat timing, which reads both routed netlists,
  is the check on the paths across the lane's edge, and it passes.
- The per-bar model at the receive macro leaves out the digital current on
  VSS (see the specification, Power).
- The layout and sign-off time shift with `scan_en` held high. Its switch to
  capture is timed only by the project's flat timing in the capture
  constraints.
