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

Release 1.4 (`doc/release.rst`), commit `d26b780`, is **signed off**: both
levels give SIGNOFF PASS with the release bars, lock and record included (run
r34: the lane 30 checks, the cluster 31). Both levels are built from the RTL
through every layout stage with release 1.1's pins, their order, outline and
ports. The layouts come from run r32, `make signoff` of commit `b9e0d93` from
a clean checkout into an empty build folder, and every project check on them
passes in r32 and again in r34: flat timing in func, shift and capture at SS,
TT and FF, the lanes' edge timing, clock insertion, scan shift and capture on
the routed netlists, the four-state reset check, the ring rule's and the AMP
write's benches on the RTL and the routed netlists, SLVT share, the per-bar
drop at the receive macro, the spare cells, the lane's abstract and the
equivalence of both routed netlists with the RTL. The records are
`runs/r34-release-signoff.rst` and `runs/r32-release.rst`.

`signoff/pending` holds two rows, and sign-off fails on neither.
`macro_bars` is a `tool:` row: the sign-off command draws the receive macro's
current at one node (the VSS figure is that node, 11.3 mV at `u_rx`), so
it cannot show the drop with each slice of the macro drawing its own share.
It was tried again with the command as it stands (1.6d) on runs r30, r32 and
r34 and still sets the macro's 80.0 mW on the one instance. The project's
`make vdda-bars` stands in: a resistor model of the straps over the macro, in
which VDDA reads 1.74% and VSS 1.67% from the macro's current alone against
2.0% (run r32). `top_cells` records that the top's routed cells miss the
21,000 aimed at in release 1.1 (21,822 in r32); its reason gives what limits
the figure.

RTL freeze is declared at commit `ce73e95`. The RTL changes since then are
release 1.3's ring rule (commit `77fd515`) and release 1.4's AMP repair
(`813e0a8`) and scan enable register (`59cf858`), each with a test or check
that failed before it (runs e1 and a1, and design review row 35). Coverage is
part of CI. The lane outline is fixed at 64.368 x 157.680 um (10,149.6 um2)
and the cluster's die at 290.712 x 243.984 um (70,929.1 um2).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`): r32
is the `make signoff` of commit `b9e0d93` that made the layouts, r34 the
release bars on them at the release commit, and a1 the AMP bench on release
1.3's RTL. Runs p3 and p4 used the RTL of commit `ce73e95` and the flow of
`58692f7`. Figures at the receive macro rest on its abstract and views, and
paths through a memory on its typical-only view, so they are estimates.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars | met | r34 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars, func, shift and capture | met | r34 |
| Pins, pin order, outline, ports | those of release 1.1 | unchanged at both levels (sign-off's frozen check); both abstracts equal release 1.1's pin for pin | met | r34 |
| One AMP for each word's decisions and error signs | specification, Symbols and arithmetic | the AMP bench passes on the RTL and the routed lane, and fails on release 1.3's RTL (58 errors, run a1); no other configuration value is registered apart from its register for one word | met | r32 |
| `scan_en` in capture | 0 to 2.0 ns after a rising edge of `scan_clk` | to its register +189.5 ps of setup at SS; the register to every enable +896.4 ps setup at SS and +163.4 ps hold at FF (flat); timed in the layout's and sign-off's capture mode | met | r32 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +40.2 ps, hold +8.4 ps in sign-off, func and shift | met | r32 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +38.8 ps, hold +9.8 ps in sign-off; shift and capture +196.3 / +9.8 ps | met | r32 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +14.9 ps, hold +10.5 ps; shift and capture: +173.3 / +10.5 ps; sample capture +64.7 / +54.9 ps; `scan_en` to its register +189.5 ps, the register to every enable +896.4 / +163.4 ps | met | r32 |
| Top's routed standard cells | at most 21,000 (release 1.1) | 21,822 beside 425 spares, in `signoff/pending` | not met | r32 |
| Top's hold cells | at most 2,500 (release 1.1) | 817 | met | r32 |
| Top's shift-path hold cells that also feed logic | 0 (release 1.1) | 0 of 4 | met | r32 |
| Lane's hold cells on SI pins | at most 300 (release 1.1) | 11 | met | r32 |
| Power in sign-off | none | cluster 325.26 mW, lane 42.37 mW | recorded | r32 |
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
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off's port checks pass in func, shift and capture, `scan_en` included at 2.0 ns in capture | met | r34 |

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
`flow/*.change.tcl`) stands outside the build and CI. It runs at commit
`17cd70b`, where `make signoff` rebuilds release 1.2 from commit `83281d4` and
changes it.

After `make signoff`, `make handoff` builds the views for chip integration into
`build/handoff/` (see `doc/integration.rst`), `make flat-timing-tables
FLAT_RUN=NAME` writes the macro interface and port budget tables,
`make cell-breakdown` counts the cells that each stage added, and
`make probe-checks` runs each own check once on a bad copy of the routed build.

## Open

Both levels are signed off (run r34). `signoff/pending` holds `macro_bars`
and `top_cells` (see above), on which sign-off does not fail. These are the
known weaknesses:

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
  clock buffers on rail ends (run i1). The grid feeds those ends, and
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
- The GDS streams follow the dates of their inputs, not their content, so in
  a fresh checkout they run again; in run r34 both files equalled r32's but
  for their date stamps.
