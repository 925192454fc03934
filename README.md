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

![Routed cluster](runs/r18-cluster-routed.png)

The routed cluster (run r18): the receive macro on the south edge, the four
lanes over it, and the top's logic and 11 memories in the north strip.

The design is **signed off**. Release 1.1 (`doc/release.rst`), commit
`86f1341`, comes from run
r18, `make signoff` from a clean checkout of commit `3338db5` into an empty
build folder: SIGNOFF PASS for the lane (27 checks) and the cluster (28
checks), and every project check on the layouts passes: flat timing in func,
shift and capture at SS, TT and FF, clock insertion, scan shift, the
four-state reset check, SLVT share, the per-bar drop at the receive macro and
the equivalence of both routed netlists with their RTL. Run r19 judged r18's
layouts with the release bars at the release commit, where no layout stage was
rebuilt. Release 1.1 changes the back end only: `clk` is generated at the
receive macro's `clk_out`, so that sign-off credits the common clock tree, the
scan chains are ordered along the clock trees, and hold repair, ties and the
timing ECO work at their causes. The top shrinks from 27,743 to 21,934 cells
and its hold cells from 7,517 to 752 (runs c1, t2 to t5 and r15 to r19 in
`runs/`). Release 1.0 (commit `661ca3b`, run r12) stays recorded as it was.

`signoff/pending` holds two rows. `macro_bars` is a `tool:` row: the sign-off
command draws the receive macro's current at one node joined to the centres of
its supply bars, so it cannot show the drop with each slice of the macro
drawing its own share. The project's `make vdda-bars` stands in: a resistor
model of the straps over the macro, in which VDDA reads 1.74% and VSS 1.67%
from the macro's current alone against 2.0% (run r18). `top_cells` records
that the top's 21,934 cells miss the 21,000 aimed at; its reason gives what
limits the figure.

RTL freeze is declared at commit `ce73e95`, the last commit that changed
`rtl/`. From there on coverage is part of CI, and an RTL change needs a reason
from a report, a review or a failing test. The lane outline is fixed at
64.368 x 157.680 um (10,149.6 um2) and the cluster's die at
290.712 x 243.984 um (70,929.1 um2).

## Targets against results

Figures come from the runs named in the last column (records in `runs/`); r18
is the `make signoff` of commit `3338db5` described above and r19 its release
bars. Runs p3 and p4 used the RTL of commit `ce73e95` and the flow of
`58692f7`. Figures at the receive macro rest on its abstract and views, and
paths through a memory on its typical-only view, so they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | met | r18 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r18 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +37.9 ps, hold +6.0 ps in sign-off, func and shift | met | r18 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +31.0 ps (r12: +0.8), hold +7.5 ps in sign-off | met | r18 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +10.3 ps, hold +10.4 ps; shift: setup +202.2 ps, hold +9.8 ps; sample capture +33.3 / +61.6 ps (r18); capture with `scan_en` after the falling edge: setup +158.5 ps, hold +9.8 ps, `scan_en` +158.5 / +70.2 ps (r20) | met | r18, r20 |
| Top's routed standard cells | at most 21,000 | 21,934 (r12: 27,743), in `signoff/pending` | not met | r18 |
| Top's hold cells | at most 2,500 | 752 (r12: 7,517) | met | r18 |
| Top's shift-path hold cells that also feed logic | 0 | 0 of 23 (r12: 2,455 of 5,354) | met | r18 |
| Lane's hold cells on SI pins | at most 300 | 8 (r12: 601) | met | r18 |
| Power in sign-off | lower than release 1.0 | cluster 324.29 mW (r12: 324.63), lane 42.17 (42.23), top's own 7.40 (7.48) | met | r18 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 372.3 to 432.3 ps at SS | met | r18 |
| Skew across lanes and top | 100 ps | clk 60.0 ps, ring_clk 68.0 ps | met | r18 |
| Insertion, ring_clk | 595 ps | 395.6 to 463.6 ps | met | r18 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.90%, VSS 1.91%, VDDA 0.34% (sign-off, macro drawn at one node) | met | r18 |
| Drop at the receive macro's bars, each slice drawing its share | VDDA 2%, VSS 2.0% | VDDA 1.74%, VSS 1.67% from the macro's current alone (estimates) | met | r18 |
| Lane IR drop | 0.5% (its share of 2.5%) | 0.34% | met | r18 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r18 |
| Equivalence of the routed netlists | equivalent to the RTL | both levels equivalent | met | r18 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches; lane 99.8%, 98.4% | met | r13 |
| Mutants | every survivor caught or shown equivalent | cluster 50 of 50 caught; lane 47 of 50, the three survivors shown equivalent in `doc/verification.rst` | met | r13 |
| Lane size | about 24,000 cells | 23,573 at synthesis (4 taps) | near | r18 |
| Top's own size | about 13,000 cells | 13,177 at synthesis | near | r18 |
| SLVT share | at most 32% | lane 10.2%, top 16.9%, cluster 11.3% routed | met | r18 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | r18 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, ordered along the clock trees, all shift on the routed netlists (r18); with the test program's rising-then-falling capture all 5,071 lane and 23,223 cluster registers are controllable and observable (r20) | met | r18, r20 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists | met | r18 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off port checks pass | met | r18 |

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
It runs outside CI and took 88 min on 8 cores (run r18).
`SIGNOFF_FLAGS=--release SIGNOFF_RECORD=` judges both levels by the release
bars against the figures recorded in `runs/signoff.csv`.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

`signoff/pending` holds the two rows above. These are the known weaknesses:

- The top's cell count misses 21,000 by 934 cells (run r18). Setup repair at
  the clock tree stage and on extracted wires buys near misses with buffers
  (2,153 against 460 in r12); its price for them is the next thing to bound.
- Hold at FF now stands closer to its bound: +7.5 ps in the cluster and
  +6.0 ps in the lane in sign-off, since no end is padded past the flow's
  10 ps margin (run r18).
- The drop from the bumps rose from 1.64 to 1.91% at an equal power between
  runs r12 and r18, and its cause was not found.
- Release 1.1's lane views left the lane's derates out of the input checks
  and counted the lane's insertion off the reset bounds, and flat timing took
  the port budgets from a mean over the lanes' registers too, so the top's own
  timing read the scan inputs 34 ps and the reset paths up to 205 ps better
  than flat timing, and the timing ECO repaired the scan inputs against a
  160 ps budget. The views and flat timing now agree within 1.2 ps on every
  path across a lane's edge (`make edge-timing`, run v1), and the ECO keeps
  the 100 ps budget, but the cluster has not been rebuilt on them.
- Release 1.1's test program, which changed `scan_en` after rising edges,
  left the last falling-edge flop of each chain headed by falling-edge flops
  neither controllable nor observable (design review row 26). From release
  1.2 `scan_en` changes after falling edges, and the capture check passes on
  every register of r18's netlists (run r20). A chip that joins a cluster's
  `scan_out` straight to a `scan_in` headed by falling-edge flops meets the
  same loss at the join (see `doc/integration.rst`).
- The per-bar model at the receive macro leaves out the digital current on
  VSS (see the specification, Power).
- The layout and sign-off time shift with `scan_en` held high. Its switch to
  capture is timed only by the project's flat timing in the capture
  constraints.
