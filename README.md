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

![Routed cluster](runs/r26-cluster-routed.png)

The routed cluster (run r26): the receive macro on the south edge, the four
lanes over it, and the top's logic and 11 memories in the north strip.

The design is **signed off** at release 1.2 (`doc/release.rst`), commit
`83281d4`, whose layouts come from run r26, `make signoff` from a clean checkout of commit `c74730f`
into an empty build folder: SIGNOFF PASS for the lane (28 checks) and the
cluster (29 checks), and every project check on the layouts passes: flat
timing in func, shift and capture at SS, TT and FF, the lanes' edge timing,
clock insertion, scan shift and capture on the routed netlists, the
four-state reset check, SLVT share, the per-bar drop at the receive macro,
the spare cells and the equivalence of both routed netlists with their RTL.
Run r27 judged r26's layouts with the release bars at the release commit:
SIGNOFF PASS, lane 30 and cluster 31 checks. Release 1.2 keeps release 1.1's pins, outline, supplies and bumps, and adds
spare cells at both levels, a test program under which every scan register
is controllable and observable, a grid that feeds its rail ends and lane
views that agree with flat timing. Release 1.1 (commit `86f1341`, run r18)
and release 1.0 (commit `661ca3b`, run r12) stay recorded as they were.

`signoff/pending` holds two rows. `macro_bars` is a `tool:` row: the sign-off
command draws the receive macro's current at one node (r26's VSS figure is
that node, 11.3 mV at `u_rx`), so it cannot show the drop with each slice of
the macro drawing its own share. It was tried again with the command as it
stands (1.6d) on r22's layout and still sets the macro's 80.0 mW on the one
instance. The project's `make vdda-bars` stands in: a resistor model of the
straps over the macro, in which VDDA reads 1.74% and VSS 1.67% from the
macro's current alone against 2.0% (runs r18 and r26). `top_cells` records
that the top's routed cells miss the 21,000 aimed at in release 1.1 (21,934
in r18, 21,586 in r26); its reason gives what limits the figure.

## Release 1.2 targets against run r26

Run r26 is `make signoff` of commit `c74730f` from a clean checkout into an
empty build folder (`runs/r26-release.rst`), followed by
`make handoff cell-breakdown probe-checks`. Run r25 (`runs/r25-eco-threshold.rst`)
was the third attempt at the cluster's setup; r23 and r24 were the first two.

| Target | Release 1.1 (r18) | r26 | Status |
|---|---|---|---|
| Pins that differ from release 1.1's abstracts | 209 moved since 1.0 | 0: frozen check passes at both levels, both abstracts equal 1.1's but for their first line, the bump map equal | met |
| Spare cells | none | lane 24 groups, 1.27%, every point within 22.3 um; top 25 groups, 1.62%, within 22.5 um | met |
| Scan registers not controllable and observable | not checked | 0 of 5,071 (lane) and 23,223 (cluster) | met |
| Drop from the bumps, VDD / VSS | 1.90 / 1.91%, cause unknown | 1.42 / 1.61%, cause in run i1 | met |
| Top's own timing against flat at the lane's edge | 28.5 ps on scan inputs | 304 of 304 groups within 5 ps, worst 3.1 ps | met |
| Sign-off setup at SS, cluster / lane | +31.0 / +37.9 ps | +23.0 / +34.7 ps | met |
| Sign-off hold at FF, cluster / lane | +7.5 / +6.0 ps | +8.5 / +7.2 ps | met |
| Top's routed standard cells, spares aside | 21,934 | 21,586 | met |
| Sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (28 and 29 checks) | met |
| Project checks on the layouts | all pass | all pass | met |

RTL freeze is declared at commit `ce73e95`, the last commit that changed
`rtl/`. From there on coverage is part of CI, and an RTL change needs a reason
from a report, a review or a failing test. The lane outline is fixed at
64.368 x 157.680 um (10,149.6 um2) and the cluster's die at
290.712 x 243.984 um (70,929.1 um2).

## Specification targets against release 1.2

Figures come from the runs named in the last column (records in `runs/`); r26
is the `make signoff` of commit `c74730f` described above. Runs p3 and p4
used the RTL of commit `ce73e95` and the flow of `58692f7`. Figures at the
receive macro rest on its abstract and views, and paths through a memory on
its typical-only view, so they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r26 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met | r26 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +34.7 ps, hold +7.2 ps in sign-off, func and shift | met | r26 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +23.0 ps, hold +8.5 ps in sign-off | met | r26 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +2.1 ps, hold +10.2 ps; shift: setup +220.1 ps, hold +7.2 ps; sample capture +122.5 / +63.7 ps; capture with `scan_en` 300 ps after the falling edge: +171.1 / +100.7 ps | met | r26 |
| Top's routed standard cells | at most 21,000 (release 1.1) | 21,586 beside 425 spares (r18: 21,934), in `signoff/pending` | not met | r26 |
| Top's hold cells | at most 2,500 (release 1.1) | 678 | met | r26 |
| Top's shift-path hold cells that also feed logic | 0 (release 1.1) | 0 of 17 | met | r26 |
| Lane's hold cells on SI pins | at most 300 (release 1.1) | 8 | met | r26 |
| Power in sign-off | none; release 1.1: lower than release 1.0 | cluster 324.88 mW (r18: 324.29, r12: 324.63), lane 42.30 mW (r18: 42.17); the spare flops add clock power | recorded | r26 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 374.5 to 434.0 ps at SS | met | r26 |
| Skew across lanes and top | 100 ps | clk 59.5 ps, ring_clk 82.3 ps | met | r26 |
| Insertion, ring_clk | 595 ps | 393.3 to 475.7 ps | met | r26 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.42%, VSS 1.61%, VDDA 0.34% (sign-off, macro drawn at one node) | met | r26 |
| Drop at the receive macro's bars, each slice drawing its share | VDDA 2%, VSS 2.0% | VDDA 1.74%, VSS 1.67% from the macro's current alone (estimates) | met | r26 |
| Lane IR drop | 0.5% (its share of 2.5%) | VDD 0.32%, VSS 0.37% | met | r26 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r26 |
| Equivalence of the routed netlists | equivalent to the RTL | both levels equivalent | met | r26 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches; lane 99.8%, 98.4% | met | r26 |
| Mutants | every survivor caught or shown equivalent | cluster 50 of 50 caught; lane 47 of 50, the three survivors shown equivalent in `doc/verification.rst` | met | r26 |
| Lane size | about 24,000 cells | 23,573 at synthesis (4 taps) | near | r26 |
| Top's own size | about 13,000 cells | 13,177 at synthesis | near | r26 |
| SLVT share | at most 32% | lane 10.9%, top 18.5%, cluster 12.2% routed | met | r26 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | r26 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, ordered along the clock trees, all shift on the routed netlists; with the test program's rising-then-falling capture all 5,071 lane and 23,223 cluster registers are controllable and observable | met | r26 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists | met | r26 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off port checks pass | met | r26 |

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
It runs outside CI and took 74 min on 8 cores (run r26), 88 min (run r18) and 114 min beside a CI run (run r22).
`SIGNOFF_FLAGS=--release SIGNOFF_RECORD=` judges both levels by the release
bars against the figures recorded in `runs/signoff.csv`.

`make signoff`'s own checks include the load, capture and unload of every
chain (`scan-capture-*-final`), the spare cells' reach and share
(`check-spares`) and the comparison of the top's own timing with flat timing
at the lanes' edges (`edge-timing`). `make pin-plan` writes the pin plans from
release 1.1's abstracts in `views/release-1.1`.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

`signoff/pending` holds the two rows above; nothing else of release 1.2 is
open. These are the known weaknesses:

- The top's cell count misses release 1.1's 21,000 (21,586 beside 425
  spares, run r26).
- The cluster's setup at SS rests on the memory reads into
  `u_history.aligned`, +23.0 ps in sign-off (run r26), on the memory's
  typical-only view; the router's own timing reads them above its 25 ps aim,
  so neither its repair nor the ECO's threshold step works on them. Flat
  func setup is +2.1 ps at SS on the falling-edge sample registers'
  half-cycle paths, whose cells are SLVT already.
- Hold at FF stands close to its bound: +8.5 ps in the cluster and +7.2 ps in
  the lane in r26's sign-off, since no end is padded past the flow's 10 ps
  margin.
- The `scan_en` tree is repaired for slew alone, since both layout modes hold
  `scan_en` constant. The capture program gives it 300 ps after the falling
  edge (flat capture timing +171.1 ps at SS, r26); a tree timed in the flow
  would be the lasting fix (design review row 35).
- The drop from the bumps depends on where the legalizer puts the memories'
  clock buffers on rail ends (run i1). The grid now feeds those ends, and
  sign-off's VSS figure is the receive macro's single node (1.61%, r26).
- With the new program a chip that joins a cluster's `scan_out` straight to a
  `scan_in` headed by falling-edge flops loses one register's bit at the join
  (see `doc/integration.rst`).
- The spare cells serve a metal-only change that no flow stage makes yet, and
  a lane spare can only be used by a change of the hardened lane (design
  review rows 33 and 34).
- The per-bar model at the receive macro leaves out the digital current on
  VSS (see the specification, Power).
- The layout and sign-off time shift with `scan_en` held high. Its switch to
  capture is timed only by the project's flat timing in the capture
  constraints.
