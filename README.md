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

![Placed cluster](runs/p4-cluster-placed.png)

The cluster as placed at global placement: the receive macro on the south edge,
the four lanes over it, and the top's logic and 11 memories in the north strip.

The design is **not signed off**. The lane partition is signed off at its own
level: its whole sign-off run gives SIGNOFF PASS (run r2). The cluster has a first
clock tree and route on the routed lane's views (run r3): every clk sink lies
377 to 405 ps from the macro's clock output at SS, and it reached GDS, but its
whole sign-off fails on hold (-26 ps), a small setup miss (-14 ps), IR drop,
one clock-port buffer and unlisted crossings, and flat timing across the levels
fails on hold.

## Targets against results

Figures come from the runs named in the last column (records in `runs/`).
Runs p3 and p4 used the RTL of commit `ce73e95` and the flow of `58692f7`; runs
r1 and r2 signed off the layout of commit `f265447` (r2 with the benches of
commit `6485c74`'s parent).

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met | r2 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +33.8 ps, hold +12.0 ps in sign-off, func and shift | met | r2 |
| Lane insertion and skew | inside the cluster's window | 203 to 220 ps from the lane's clk pin at SS, skew 23.6 ps | met in the lane | r1 |
| Lane IR drop | 0.5% (its share of 2.5%) | 0.34% | met | r1 |
| Lane DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS pass, 0 router markers | met | r1 |
| Main clock at SS, cluster | 0.888 ns | WNS +55.3 ps, TNS 0 at placement, estimated 405 ps insertion | met at placement | p4 |
| Throughput | 24 symbols a cycle a lane | 24 (bench `FIGURE lane_symbols_per_cycle`) | met | bench |
| In-lane loop | at most 6 cycles | 6 cycles, 144 UI echo cancelled exactly | met | bench |
| Cross-lane loop | at most 11 cycles | 8 cycles, 264 UI echo cancelled exactly | met | bench |
| Lane size | about 24,000 cells | 23,578 at synthesis (4 taps) | near | s1 |
| Top's own size | about 13,000 cells | 13,178 at synthesis | near | p4 |
| SLVT share | at most 32% | lane 10.3%, top 8.0%, cluster 9.9% at placement (`make slvt-share`) | met at placement | p3, p4 |
| Lane outline | 52% utilization, about 1:2.5 | 64.368 x 157.680 um, 52.3% at floorplan | met | p3 |
| Channels between lanes | at most 12 um | 9.024 um | met | p4 |
| Reserved M6 over the lanes | a third of the tracks | 32.9% of the height in 18 bands | met | p3 |
| Insertion and skew, cluster | 595 ps, 100 ps; window 355 to 452 ps | 376.3 to 403.5 ps, 27.3 ps spread (`make clock-insertion`) | met | r3 |
| Flat timing across the levels | no negative slack at SS and FF | setup -41.2 ps, hold -41.2 ps (func SS), -96.9 ps (shift SS) | missed | r3 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, ir, electrical, crossings, record | missed | r3 |
| Port budgets (PCS 400 ps, ring 1.8/2.0 ns, scan 2.0 ns) | as stated | constrained, early sign-off passes | open until routed | early |
| Scan chains | full scan, every chain shifts | lane 4 chains, cluster 20, all shift (`make scan-shift-lane scan-shift-cluster`) | met at placement | p3, p4 |
| No unknown control output after reset | four-state | none unknown (`make xcheck`) | met on RTL | xcheck |
| Static IR drop, cluster | VDD, VSS 2.0% in the top, VDDA 2% | VDD 3.64%, VSS 5.93%, VDDA 6.53% | missed | r3 |
| Cluster DRC, LVS | clean | pass | met | r3 |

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
of both levels in the sign-off command (lock, design, bench and mutants), the
lane's placement, floorplan check, equivalence and scan shift, the four-state
reset check, the cluster's synthesis, and the early sign-off of both levels.

## Open

- The cluster's sign-off misses (hold without reconvergence credit, IR drop over the macro, the ring_clk port buffer, crossing entries) and flat timing.
- The insertion and skew script on the final layouts, the cluster's IR drop
  and the VDDA drop.
  The shift simulation and the four-state reset check run on the placed
  netlists and the RTL; they are to be repeated on the routed netlists.
- Coverage joins CI at RTL freeze, which has not been declared.
