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

![Routed cluster](runs/r32-cluster-routed.png)

The routed cluster of release 1.4 (run r32): the receive macro on the south
edge, the four lanes over it, and the top's logic and 11 memories in the north
strip.

Release 1.4 (`doc/release.rst`), commit `3f32c86`, is **not signed off**:
the lane gives SIGNOFF PASS, and the cluster SIGNOFF OPEN, because sign-off's
sdc check fails the new capture mode on the period of `scan_clk` that the
locked limits give it (see Open). Every other check of both levels and every
project check on the layouts passes. Release 1.4 mends two faults of release
1.3. An AMP write no longer mixes two amplitudes in one word, since `amp` is
registered beside its triple, and `scan_en` has the scan ports' 2.0 ns: the
top takes it into a falling-edge register, and the enable's distribution is
timed in the layout and in sign-off. Both levels are built from the RTL
through every layout stage. The layouts come from run r32, `make signoff` of
commit `b9e0d93` from a clean checkout into an empty build folder:
SIGNOFF PASS for the lane (28 checks), SIGNOFF OPEN for the cluster (28
checks passed, `sdc` open), and every project check passes: flat timing in
func, shift and capture at SS, TT and FF, the lanes' edge timing, clock
insertion, scan shift and capture on the routed netlists, the four-state
reset check, the ring rule's and the AMP write's benches on the RTL and the
routed netlists, SLVT share, the per-bar drop at the receive macro, the spare
cells, the lane's abstract and the equivalence of both routed netlists with
the RTL. Run r33 judged r32's layouts with the release bars at the release
commit `3f32c86`, where nothing may stay open: SIGNOFF PASS for the lane (30
checks, lock and record included), SIGNOFF FAIL for the cluster on that one
`sdc` item (30 checks passed), and every project check passes again.
Releases 1.3 (commit `17cd70b`, run r28), 1.2 (`83281d4`,
run r26), 1.1 (`86f1341`, run r18) and 1.0 (`661ca3b`, run r12) stay
recorded as they were.

`signoff/pending` holds four rows. `xtc_cluster:sdc:period/capture`, and
its twin for the early run, is the capture mode's failing item: the locked
limits give `scan_clk` its 5.0 ns period in shift alone, so in a mode named
capture, which the locked `scan_en` entry names, `scan_clk` falls to the `*`
entry's 0.888 ns. The specification gives scan shift at 200 MHz from the test
pin and captures run on that clock, so the capture constraints keep 5.0 ns
and the item stays open until the locked limits name capture for `scan_clk`.
`macro_bars` is a `tool:` row: the sign-off command draws the receive macro's
current at one node (the VSS figure is that node, 11.3 mV at `u_rx`), so
it cannot show the drop with each slice of the macro drawing its own share.
It was tried again with the command as it stands (1.6d) on runs r30 and r32
and still sets the macro's 80.0 mW on the one instance. The project's `make
vdda-bars` stands in: a resistor model of the straps over the macro, in which
VDDA reads 1.74% and VSS 1.67% from the macro's current alone
against 2.0% (run r32). `top_cells` records that the top's routed cells miss
the 21,000 aimed at in release 1.1 (21,822 in r32); its reason gives
what limits the figure.

## Release 1.4 targets against run r32

Run r32 is `make signoff` of commit `b9e0d93` from a clean checkout into
an empty build folder (`runs/r32-release.rst`). Run a1 (`runs/a1-amp-write-test.rst`)
is the AMP bench on release 1.3's RTL, run r30 (`runs/r30-scan-enable-trial.rst`)
the trial build, and run r31 (`runs/r31-release-candidate.rst`) the first clean
build, which failed two own checks that r32 passes.

| Target | Release 1.3 (r28) | r32 | Status |
|---|---|---|---|
| One AMP for each word's decisions and error signs | the word after an AMP write took its ±3 error signs from the old 3A | the AMP bench fails on release 1.3's RTL (58 errors, run a1) and passes on the RTL and the routed lane | met |
| No other configuration value registered apart from its register for one word | not looked for | LMS step and freeze, tap delays and enables, crossbar selects, copy delays and search settings read for it; none found | met |
| `scan_en` input budget, capture mode | 300 ps after a falling edge, timed by flat timing alone | 0 to 2.0 ns after a rising edge at the mean clock arrival; sign-off's port check passes it, and it reaches its register with +189.5 ps of setup at SS in flat timing | met |
| `scan_en` distribution timed in the flow and by sign-off, setup at SS, hold at FF | repaired for slew alone | timed in the layout's capture mode at both levels and in the cluster's sign-off; register to every enable +896.4 ps setup at SS, +163.4 ps hold at FF (flat) | met |
| Sign-off's capture mode | none | every check passes but `sdc` `period/capture`, which the locked limits decide (`signoff/pending`) | not met (limit) |
| Sign-off, lane / cluster | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS (28 checks) / SIGNOFF OPEN (28 checks passed, `sdc` open) | cluster open |
| Project checks on the layouts | all pass | all pass | met |
| Build from RTL | release 1.2's layout with a metal-only change | both levels from the RTL through every stage, release 1.1's pins (frozen) | met |

RTL freeze is declared at commit `ce73e95`. The RTL changes since then are
release 1.3's ring rule (commit `77fd515`) and release 1.4's AMP repair
(`813e0a8`) and scan enable register (`59cf858`), each with a test or check
that failed before it (runs e1 and a1, and design review row 35). Coverage is
part of CI. The lane outline is fixed at 64.368 x 157.680 um (10,149.6 um2)
and the cluster's die at 290.712 x 243.984 um (70,929.1 um2).

## Specification targets against release 1.4

Figures come from the runs named in the last column (records in `runs/`); r32
is the `make signoff` of commit `b9e0d93` described above. Runs p3 and
p4 used the RTL of commit `ce73e95` and the flow of `58692f7`. Figures at the
receive macro rest on its abstract and views, and paths through a memory on
its typical-only view, so they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r32 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, `sdc` fails the capture mode's `scan_clk` period against the locked limits (`signoff/pending`) | not met (limit) | r32 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +40.2 ps, hold +8.4 ps in sign-off, func and shift | met | r32 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +38.8 ps, hold +9.8 ps in sign-off; shift and capture +196.3 / +9.8 ps | met | r32 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +14.9 ps, hold +10.5 ps; shift and capture: +173.3 / +10.5 ps; sample capture +64.7 / +54.9 ps; `scan_en` to its register +189.5 ps, the register to every enable +896.4 / +163.4 ps | met | r32 |
| Top's routed standard cells | at most 21,000 (release 1.1) | 21,822 beside 425 spares, in `signoff/pending` | not met | r32 |
| Top's hold cells | at most 2,500 (release 1.1) | 817 | met | r32 |
| Top's shift-path hold cells that also feed logic | 0 (release 1.1) | 0 of 4 | met | r32 |
| Lane's hold cells on SI pins | at most 300 (release 1.1) | 11 | met | r32 |
| Power in sign-off | none; release 1.1: lower than release 1.0 | cluster 325.26 mW (r28: 324.88), lane 42.37 mW (r28: 42.30) | recorded | r32 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 377.4 to 441.9 ps at SS | met | r32 |
| Skew across lanes and top | 100 ps | clk 64.5 ps, ring_clk 52.7 ps | met | r32 |
| Insertion, ring_clk | 595 ps | 417.6 to 470.3 ps | met | r32 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.42%, VSS 1.61%, VDDA 0.34% (sign-off, macro drawn at one node) | met | r32 |
| Drop at the receive macro's bars, each slice drawing its share | VDDA 2%, VSS 2.0% | VDDA 1.74%, VSS 1.67% from the macro's current alone (estimates) | met | r32 |
| Lane IR drop | 0.5% (its share of 2.5%) | VDD 0.32%, VSS 0.38% | met | r32 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r32 |
| Equivalence of the routed netlists | equivalent to the RTL | both levels equivalent to the RTL (the cluster with `test_mode` low) | met | r32 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches; lane 99.8%, 98.4% | met | r32 |
| Mutants | every survivor caught or shown equivalent | cluster 30 of 30 and 20 of 20 in control; lane 29 of 30 and 19 of 20, the survivors 12 and 103 shown equivalent in `doc/verification.rst` | met | r32 |
| Lane size | about 24,000 cells | 23,433 at synthesis (4 taps) | near | r32 |
| Top's own size | about 13,000 cells | 13,275 at synthesis | near | r32 |
| SLVT share | at most 32% | lane 11.0%, top 21.1%, cluster 12.7% routed | met | r32 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | r32 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, ordered along the clock trees, all shift on the routed netlists; with the test program's rising-then-falling capture all 5,079 lane and 23,255 cluster registers on the chains are controllable and observable; the scan enable register is the one flop off them | met | r32 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists | met | r32 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off's port checks pass in func, shift and capture, `scan_en` included at 2.0 ns in capture; the capture mode's `scan_clk` period fails the locked limits (see above) | met; sign-off item open | r32 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog RTL: `common/` (wrappers, ring node, search core), `lane/`, `top/` |
| `models/` | simulation models of the memory, the receive macro and the clock gate cell |
| `views/` | the receive macro's LEF and Liberty and the LEF's generator, release 1.1's abstracts and floorplans, release 1.2's checksums |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors |
| `tb/` | lane and cluster testbenches, the ring rule's benches (`tb/ring_rule/`) and the AMP write's (`tb/amp_write/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, view and change scripts |
| `eco/` | release 1.3's metal-only change: its patches, its RTL change against release 1.2 and its make file, outside the build |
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
the four-state reset check, the ring rule's and the AMP write's benches on the
RTL, the cluster's synthesis, and the early sign-off of both levels.

`make signoff` builds both levels from the RTL through every layout stage,
with release 1.1's pins, runs the sign-off command on the lane and then on the
cluster, and then the project's own checks on the layouts (see
`doc/verification.rst`). It fails at the end if any step failed. It runs
outside CI. `SIGNOFF_FLAGS=--release SIGNOFF_RECORD=` judges both levels by
the release bars against the figures recorded in `runs/signoff.csv`.

`make signoff`'s own checks include the load, capture and unload of every
chain (`scan-capture-*-final`), flat timing across both levels in func, shift
and capture (`flat-timing`), the spare cells' reach and share
(`check-spares`), the comparison of the top's own timing with flat timing
at the lanes' edges (`edge-timing`), the ring rule's and the AMP write's
benches on the routed netlists (`ring-rule-final`, `amp-write-final`) and the
lane's abstract against release 1.1's (`check-abstract`). `make pin-plan`
writes the pin plans from release 1.1's abstracts in `views/release-1.1`.

Release 1.3's metal-only change on release 1.2's layouts
(`eco/release-1.3.mk`, the patches in `eco/`, `flow/change_route.tcl` and
`flow/*.change.tcl`) is no longer part of the build or CI. It runs at commit
`17cd70b`, where `make signoff` rebuilt release 1.2 from commit `83281d4` and
changed it.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

`signoff/pending` holds the capture mode's `sdc` item (for the whole run and
the early run), `macro_bars` and `top_cells` (see above). The capture mode's
item is the only reason the cluster is not signed off. These are the known
weaknesses:

- The top's cell count misses release 1.1's 21,000 (21,822 beside
  425 spares, run r32).
- Hold at FF stands close to its bound: +9.8 ps in the cluster and +8.4 ps
  in the lane in r32's sign-off, since no end is padded past the flow's
  10 ps margin.
- The cluster's equivalence proofs hold `test_mode` low or the scan flops'
  scan enables at 0, so the scan muxes are proven in functional operation
  alone, and test mode rests on the scan shift and capture simulations.
- The scan enable register is the one flop that no chain passes through, so
  its own output is neither controlled nor observed by the chains.
- The top brings `scan_en` to the lanes' pins at most 980.9 ps after the
  falling edge (lane 3, SS, run r32), 19.1 ps inside the lane's own budget of
  1.0 ns. The top's layout times the whole path through the lanes' views and
  does not hold its own share to that budget (design review row 55).
- The drop from the bumps depends on where the legalizer puts the memories'
  clock buffers on rail ends (run i1). The grid now feeds those ends, and
  sign-off's VSS figure is the receive macro's single node (1.61%, r32).
- A chip that joins a cluster's `scan_out` straight to a `scan_in` headed by
  falling-edge flops loses one register's bit at the join (see
  `doc/integration.rst`).
- A lane spare can only be used by a change of the hardened lane, which then
  serves all four lanes (design review row 34).
- `make check-spares` reads only the spare pins that lie on a net, so
  sign-off's structure check stands in for a floating spare input (design
  review row 47).
- The per-bar model at the receive macro leaves out the digital current on
  VSS (see the specification, Power).
