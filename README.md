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

![Routed cluster](runs/r9-cluster-routed.png)

The routed cluster (run r9): the receive macro on the south edge, the four
lanes over it, and the top's logic and 11 memories in the north strip.

The design is **not signed off**. Run r9, `make signoff` from a clean
checkout, gives SIGNOFF PASS for the lane and SIGNOFF FAIL for the cluster on
one check of 28: slew at the select of the `clk` mux at the receive macro,
0.327 ns against 0.32 ns at SS. Setup and hold, the clocks and the drop fed
from the bumps pass in sign-off, and flat timing across both levels passes
in func and shift at SS, TT and FF. r9 checked out commit `b9f4dc6` and was
brought to `3e10e55`, which changes only the timing ECO, before its ECO stage
ran. Run r10 rebuilt r9's cluster from the timing ECO on at commit
`c08243c`, which sizes up the inverter on that select: every cluster check
passes there except `levels`, because that build folder held no lane run.
The open items stand in `signoff/pending` with their figures.

RTL freeze is declared at commit `ce73e95`, the last commit that changed
`rtl/`. From there on coverage is part of CI, and an RTL change needs a reason
from a report, a review or a failing test. The lane outline is fixed at
64.368 x 157.680 um (10,149.6 um2) and the cluster's die at
290.712 x 243.984 um (70,929.1 um2).

## Targets against results

Figures come from the runs named in the last column (records in `runs/`); r9
is the `make signoff` described above, r8 the one of commit `b256a88`, and r5
the one of commit `e5aa79e`.
Runs p3 and p4 used the RTL of commit `ce73e95` and the flow of `58692f7`; runs
r1 and r2 signed off the lane layout of commit `f265447`, which r4 to r9
rebuilt unchanged and judged again.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, layout identical to r1 and r5 | met | r9 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical (slew at the clk mux select); 27 checks pass | missed | r9 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +33.8 ps, hold +12.0 ps in sign-off, func and shift | met | r2, r4 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup +1.5 ps, hold +12.9 ps in sign-off | met | r9 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup +5.3 ps, hold +12.2 ps; shift: setup +176.8 ps, hold +6.2 ps; sample capture +106.3 / +71.3 ps | met | r9 |
| Insertion, clk, cluster | 595 ps; 452 ps at the sample capture registers | 387.0 to 453.0 ps at SS, the capture registers at about 381 ps | met | r9 |
| Skew across lanes and top | 100 ps | clk 66.0 ps, ring_clk 95.7 ps | met | r9 |
| Insertion, ring_clk | 595 ps | 372.4 to 468.1 ps | met | r9 |
| Lane insertion and skew | inside the cluster's window | 203 to 220 ps from the lane's clk pin at SS, skew 23.6 ps | met in the lane | r1 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.64%, VSS 1.77%, VDDA 0.34% (figures at the macro are estimates) | met | r9 |
| Lanes' two clock pins in shift | reported; flat shift timing is the check | -13.7 to -3.7 ps at SS, up to +4.3 ps at FF; flat shift hold +6.1 ps | met | r8 |
| Lane IR drop | 0.5% (its share of 2.5%) | 0.34% | met | r1 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r9 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Coverage | 90% of lines and branches | cluster 99.7% lines, 97.7% branches | met | r3, r4 |
| Lane size | about 24,000 cells | 23,573 at synthesis (4 taps) | near | s1 |
| Top's own size | about 13,000 cells | 13,172 at synthesis | near | r4 |
| SLVT share | at most 32% | lane 10.2%, top 13.7% routed (`make slvt-share-final`) | met | r8 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | p3 |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, all shift on the routed netlists (`make scan-shift-lane-final scan-shift-cluster-final`) | met | r8 |
| No unknown control output after reset | four-state | none unknown on the RTL and the routed netlists (`make xcheck xcheck-final`) | met | r8 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | sign-off port checks pass | met | r4 |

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
It runs outside CI and takes about two hours on 8 cores.

## Open

- Slew at the `clk` mux's select, 0.327 ns against 0.32 ns at SS (run r9):
  the inverter on the select stands 140 um from the mux, and `test_mode` is
  constant, so repair never sees the net. The timing ECO now sizes it up, and
  run r10 passes every cluster check on that layout but `levels`; a whole
  `make signoff` from a clean checkout has not judged it yet.
- The half-cycle paths from the top's falling-edge sample registers are the
  design's tightest: +1.5 ps at SS in sign-off and +5.3 ps in flat timing
  (run r9), after the placement stage holds the registers at the middle of
  their endpoints and the timing ECO delays 15 capture leaves within the skew
  limit.
- The insertion check's 452 ps bound now applies at the sample capture
  registers alone, as the specification derives it; r9 read 453.0 ps at a
  history memory's `rclk` under the earlier rule that bounded every pin.
- The drop at the receive macro is an estimate: the analysis joins the
  macro's bar centres into one node (design review row 16), and no check
  bounds the per-bar draw. `scan_en` is not timed (row 19).
- Release 1.0 waits for the closure. On r8's build `make handoff` built its
  26 views, and on r9's the equivalence tool proves both levels' final
  netlists equal to their RTL.
- The lane's three and the cluster's two surviving mutants change nothing at
  the ports (see `runs/r2-lane-signoff.rst`).
