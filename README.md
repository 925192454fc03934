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

The routed cluster (run r26, release 1.2's layout, which release 1.3 keeps
but for the wires of its change): the receive macro on the south edge, the
four lanes over it, and the top's logic and 11 memories in the north strip.

The design is **signed off** at release 1.3 (`doc/release.rst`), commit
`17cd70b`. Release 1.3 defines the register ring's rule for a frame
whose accepted bit arrives set: no node takes it, and it passes every node
untouched (specification, Register ring). The rule is made in the metal
layers of release 1.2's layouts with spare cells at both levels. Its layouts
come from run r28, `make signoff` from a clean checkout of commit
`38e53c9` into an empty build folder, which rebuilt release 1.2 from its
commit, equal to run r26's, and changed it: SIGNOFF PASS for the lane (28
checks) and the cluster (29 checks), and every project check on the layouts
passes: flat timing in func, shift and capture at SS, TT and FF, the lanes'
edge timing, clock insertion, scan shift and capture on the routed netlists,
the four-state reset check, the ring rule's benches on the RTL and both
routed netlists, SLVT share, the per-bar drop at the receive macro, the spare
cells, the lane's abstract, the RTL change and the equivalence of both routed
netlists with the new RTL. Run r29 judged r28's layouts with the release bars
at the release commit: SIGNOFF PASS, lane 30 and cluster 31 checks, and every
own check passes again. Releases 1.2 (commit `83281d4`, run r26), 1.1
(`86f1341`, run r18) and 1.0 (`661ca3b`, run r12) stay recorded as they were.

`signoff/pending` holds three rows, two on sign-off's checks and `from_rtl`,
the project's own on the build from RTL (see Open). `macro_bars` is a `tool:` row: the sign-off
command draws the receive macro's current at one node (the VSS figure is that
node, 11.3 mV at `u_rx`), so it cannot show the drop with each slice of the
macro drawing its own share. It was tried again with the command as it
stands (1.6d) on run e2's layout and still sets the macro's 80.0 mW on the
one instance. The project's `make vdda-bars` stands in: a resistor model of
the straps over the macro, in which VDDA reads 1.74% and VSS 1.67% from the
macro's current alone against 2.0% (runs r18, r26 and r28). `top_cells`
records that the top's routed cells miss the 21,000 aimed at in release 1.1
(21,934 in r18, 21,586 in r26 and r28); its reason gives what limits the
figure.

## Release 1.3 targets against run r28

Run r28 is `make signoff` of commit `38e53c9` from a clean checkout into
an empty build folder (`runs/r28-release.rst`). Run r29 judged its layouts
with the release bars at the release commit in a copy of its build folder,
where `make handoff cell-breakdown probe-checks` followed. Run e1 (`runs/e1-ring-rule-test.rst`) is the
test on release 1.2, and run e2 (`runs/e2-ring-rule-change.rst`) the first
change on a copy of r26's build.

| Target | Release 1.2 (r26) | r28 | Status |
|---|---|---|---|
| Cells added, removed, moved or resized against release 1.2, each level | n/a | 0: frozen `base_layers` passes at both levels | met |
| Pins, pin order, outline, ports | release 1.1's | unchanged: frozen passes at both levels; lane abstract equal to 1.1's pin for pin | met |
| Layers with any changed wire or via | n/a | none from V4 up (frozen `layers`); the GDS differs on V1, M2, V2, M3, V3, M4 alone (`make change-masks`, run r29) | met |
| Nets rerouted (frozen `nets_rerouted`) | n/a | 5 at each level, the patch's nets and no other | met |
| Spares used; spares left | 0; lane 1.27%, top 1.62% | 2 at each level; lane 1.26%, top 1.61%, every point within 22.3 / 22.5 um of a group and 22.8 / 24.1 um of each type | met |
| Test of the new rule | n/a | fails on 1.2's RTL and r26's netlists (run e1); passes on 1.3's RTL and both routed netlists | met |
| Equivalence with the new RTL | n/a | sign-off `equiv` and `rtl`, and the own proofs of both routed netlists, pass | met |
| Sign-off setup at SS, cluster / lane | +23.0 / +34.7 ps | +23.0 / +34.7 ps, worst five in `runs/r28-release.rst` | met |
| Sign-off hold at FF, cluster / lane | +8.5 / +7.2 ps | +8.5 / +7.2 ps | met |
| Flat func setup at SS | +2.1 ps | +2.1 ps, unchanged: the same falling-edge sample paths, which the change does not touch | met |
| Time of the change stage, lane / top | full build 74 min (r26) | 27 s / 34 s at 8 threads, and 3 min for the lane's views | recorded |
| Sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (28 and 29 checks) | met |
| Project checks on the layouts | all pass | all pass | met |
| Build from RTL (`make signoff-from-rtl`, run f1) | n/a | lane SIGNOFF PASS; cluster SIGNOFF FAIL on `record` alone; every own check passes | listed (`from_rtl`) |

RTL freeze is declared at commit `ce73e95`. The one RTL change since then is
release 1.3's ring rule (commit `77fd515`), whose reasons are the
specification's new rule and the test that failed on release 1.2 (run e1).
Coverage is part of CI. The lane outline is fixed at 64.368 x 157.680 um
(10,149.6 um2) and the cluster's die at 290.712 x 243.984 um (70,929.1 um2).

## Specification targets against release 1.3

Figures come from the runs named in the last column (records in `runs/`); r28
is the `make signoff` of commit `38e53c9` described above, and r26 the run
whose layouts release 1.3 keeps. Runs p3 and p4 used the RTL of commit
`ce73e95` and the flow of `58692f7`. Figures at the receive macro rest on its
abstract and views, and paths through a memory on its typical-only view, so
they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r28 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met | r28 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +34.7 ps, hold +7.2 ps in sign-off, func and shift | met | r28 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +23.0 ps, hold +8.5 ps in sign-off | met | r28 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +2.1 ps, hold +10.2 ps; shift: setup +220.1 ps, hold +7.2 ps; sample capture +122.5 / +63.7 ps; capture with `scan_en` 300 ps after the falling edge: +171.1 / +100.7 ps | met | r28 |
| Top's routed standard cells | at most 21,000 (release 1.1) | 21,586 beside 425 spares (r18: 21,934), in `signoff/pending` | not met | r28 |
| Top's hold cells | at most 2,500 (release 1.1) | 678 | met | r28 |
| Top's shift-path hold cells that also feed logic | 0 (release 1.1) | 0 of 17 | met | r28 |
| Lane's hold cells on SI pins | at most 300 (release 1.1) | 8 | met | r28 |
| Power in sign-off | none; release 1.1: lower than release 1.0 | cluster 324.88 mW (r18: 324.29, r12: 324.63), lane 42.30 mW (r18: 42.17); the spare flops add clock power | recorded | r28 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 374.5 to 434.0 ps at SS | met | r28 |
| Skew across lanes and top | 100 ps | clk 59.5 ps, ring_clk 82.4 ps | met | r28 |
| Insertion, ring_clk | 595 ps | 393.3 to 475.7 ps | met | r28 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.42%, VSS 1.61%, VDDA 0.34% (sign-off, macro drawn at one node) | met | r28 |
| Drop at the receive macro's bars, each slice drawing its share | VDDA 2%, VSS 2.0% | VDDA 1.74%, VSS 1.67% from the macro's current alone (estimates) | met | r28 |
| Lane IR drop | 0.5% (its share of 2.5%) | VDD 0.32%, VSS 0.37% | met | r28 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r28 |
| Equivalence of the routed netlists | equivalent to the RTL | both levels equivalent to release 1.3's RTL | met | r28 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches; lane 99.8%, 98.4% | met | r28 |
| Mutants | every survivor caught or shown equivalent | cluster 50 of 50 caught; lane 47 of 50, the three survivors shown equivalent in `doc/verification.rst` | met | r28 |
| Lane size | about 24,000 cells | 23,488 at synthesis of release 1.3 (4 taps); the layout is release 1.2's, from 23,573 | near | r28 |
| Top's own size | about 13,000 cells | 13,342 at synthesis of release 1.3; the layout is release 1.2's, from 13,177 | near | r28 |
| SLVT share | at most 32% | lane 10.9%, top 18.5%, cluster 12.2% routed | met | r28 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | r28 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, ordered along the clock trees, all shift on the routed netlists; with the test program's rising-then-falling capture all 5,071 lane and 23,223 cluster registers are controllable and observable | met | r28 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists | met | r28 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off port checks pass | met | r28 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog RTL: `common/` (wrappers, ring node, search core), `lane/`, `top/` |
| `models/` | simulation models of the memory, the receive macro and the clock gate cell |
| `views/` | the receive macro's LEF and Liberty and the LEF's generator, release 1.1's abstracts and floorplans, release 1.2's checksums |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors |
| `tb/` | lane and cluster testbenches, and the ring rule's benches (`tb/ring_rule/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, view and change scripts |
| `eco/` | the patch files of metal-only changes, and the RTL change against release 1.2 |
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
the four-state reset check, the ring rule's benches on the RTL, the cluster's
synthesis, and the early sign-off of both levels.

`make signoff` builds release 1.3: it rebuilds release 1.2 from its commit
(`83281d4`, extracted from the clone's history into `build/release-1.2`),
stops unless its routed files equal run r26's, makes the metal-only change
of both levels from the patches in `eco/` (specification, Spare cells), runs
the sign-off command on the lane and then on the cluster, and then the
project's own checks on the layouts (see `doc/verification.rst`). It fails at
the end if any step failed. It runs outside CI.
`SIGNOFF_FLAGS=--release SIGNOFF_RECORD=` judges both levels by the release
bars against the figures recorded in `runs/signoff.csv`.
`make signoff-from-rtl` builds both levels from the RTL through every layout
stage instead, with release 1.1's pins, into `build/from-rtl`, and signs them
off there without recording figures; it is the start of the next build on
all layers.

`make signoff`'s own checks include the load, capture and unload of every
chain (`scan-capture-*-final`), the spare cells' reach and share
(`check-spares`), the comparison of the top's own timing with flat timing
at the lanes' edges (`edge-timing`), the ring rule's benches on both routed
netlists (`ring-rule-final`), the lane's abstract against release 1.1's
(`check-abstract`) and the RTL change against release 1.2's RTL
(`check-rtl-change`). `make changed-cone` lists the registers that the new
RTL changes, and `make change-pictures` draws each level's change. `make pin-plan` writes the pin plans from
release 1.1's abstracts in `views/release-1.1`.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

`signoff/pending` holds the two sign-off rows above and `from_rtl`, the
project's own row for the build from RTL (`make signoff-from-rtl`): run f1 signs off the lane, and the
cluster fails sign-off's `record` check alone, since a new layout's wire
length and excepted endpoints differ from the release's recorded figures by
more than 2%. Nothing else of release 1.3 is open. These are the known
weaknesses:

- The top's cell count misses release 1.1's 21,000 (21,586 beside 425
  spares, two of them now used, runs r26 and r28).
- The cluster's setup at SS rests on the memory reads into
  `u_history.aligned`, +23.0 ps in sign-off (runs r26 and r28), on the
  memory's typical-only view; the router's own timing reads them above its
  25 ps aim, so neither its repair nor the ECO's threshold step works on
  them. Flat func setup is +2.1 ps at SS on the falling-edge sample
  registers' half-cycle paths, whose cells are SLVT already. The build from
  RTL (run f1) has +20.0 ps there, from another placement.
- Hold at FF stands close to its bound: +8.5 ps in the cluster and +7.2 ps in
  the lane in r28's sign-off, since no end is padded past the flow's 10 ps
  margin.
- The `scan_en` tree is repaired for slew alone, since both layout modes hold
  `scan_en` constant. The capture program gives it 300 ps after the falling
  edge (flat capture timing +171.1 ps at SS, r28); a tree timed in the flow
  would be the lasting fix (design review row 35).
- The drop from the bumps depends on where the legalizer puts the memories'
  clock buffers on rail ends (run i1). The grid now feeds those ends, and
  sign-off's VSS figure is the receive macro's single node (1.61%, r28).
- With the new program a chip that joins a cluster's `scan_out` straight to a
  `scan_in` headed by falling-edge flops loses one register's bit at the join
  (see `doc/integration.rst`).
- A lane spare can only be used by a change of the hardened lane, which then
  serves all four lanes (design review row 34).
- Rebuilding the release needs the clone's history (commit `83281d4`) and
  the same tool versions, because the base's checksums cover files that
  begin with the tools' version line.
- `make check-spares` reads only the spare pins that lie on a net, so
  sign-off's structure check stands in for a floating spare input (design
  review row 47).
- The per-bar model at the receive macro leaves out the digital current on
  VSS (see the specification, Power).
- The layout and sign-off time shift with `scan_en` held high. Its switch to
  capture is timed only by the project's flat timing in the capture
  constraints.
