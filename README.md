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

![Routed cluster](runs/r5-cluster-routed.png)

The routed cluster (run r5): the receive macro on the south edge, the four
lanes over it, and the top's logic and 11 memories in the north strip.

The design is **not signed off**. Run r8, the latest whole sign-off, gives
SIGNOFF PASS for the lane and SIGNOFF FAIL for the cluster on three checks:
setup at SS (-38.7 ps on the half-cycle paths from the top's falling-edge
sample registers), slew at the scan enables of two clock gate copies, and the
skew of two PCS port registers. The drop fed from the bumps, r5's other miss,
now passes (VDD 1.96%, VSS 1.77%, VDDA 0.34%), flat timing in shift passes at
SS, TT and FF, and the clock insertion check passes. r8 ran `make signoff` at
commit `b256a88` in the build folder of r7, a clean checkout of `d4fa7db`
whose stages up to the route had the same inputs. Each miss stands in
`signoff/pending` with its figure.

RTL freeze is declared at commit `ce73e95`, the last commit that changed
`rtl/`. From there on coverage is part of CI, and an RTL change needs a reason
from a report, a review or a failing test. The lane outline is fixed at
64.368 x 157.680 um (10,149.6 um2) and the cluster's die at
290.712 x 243.984 um (70,929.1 um2).

## Targets against results

Figures come from the runs named in the last column (records in `runs/`); r8
is the `make signoff` of commit `b256a88` described above, and r5 the
`make signoff` of commit `e5aa79e` from a clean checkout.
Runs p3 and p4 used the RTL of commit `ce73e95` and the flow of `58692f7`; runs
r1 and r2 signed off the lane layout of commit `f265447`, which r4 to r8
rebuilt unchanged and judged again.

| Target (specification) | Limit | Result | Status | Run |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, layout identical to r1 and r5 | met | r8 |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical and clocks; 25 checks pass | missed | r8 |
| Main clock, lane, routed | 0.888 ns at SS and FF | setup +33.8 ps, hold +12.0 ps in sign-off, func and shift | met | r2, r4 |
| Main clock, cluster, routed | 0.888 ns at SS and FF | setup -38.7 ps (20 endpoints), hold +18.7 ps in sign-off | missed | r8 |
| Flat timing across the levels | no negative slack at SS, TT and FF | func: setup -45.8 ps (sample registers' half-cycle paths), hold +12.2 ps; shift: setup +117.6 ps, hold +6.1 ps; sample capture +101.2 / +87.7 ps | missed in func | r8 |
| Insertion, clk, cluster | 595 ps; 452 ps for the sample capture | 364.1 to 443.1 ps at SS | met | r8 |
| Skew across lanes and top | 100 ps | clk 79.0 ps, ring_clk 80.4 ps | met | r8 |
| Insertion, ring_clk | 595 ps | 387.1 to 467.5 ps | met | r8 |
| Lane insertion and skew | inside the cluster's window | 203 to 220 ps from the lane's clk pin at SS, skew 23.6 ps | met in the lane | r1 |
| Static IR drop, cluster, fed from the bumps | VDD and VSS 2.0% in the top, VDDA 2% | VDD 1.96%, VSS 1.77%, VDDA 0.34% (figures at the macro are estimates) | met | r8 |
| Lanes' two clock pins in shift | reported; flat shift timing is the check | -13.7 to -3.7 ps at SS, up to +4.3 ps at FF; flat shift hold +6.1 ps | met | r8 |
| Lane IR drop | 0.5% (its share of 2.5%) | 0.34% | met | r1 |
| DRC, LVS, routing | clean | pass at both levels, 0 router markers | met | r8 |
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

- Cluster setup at SS, -38.7 ps (run r8), and flat func setup -45.8 ps on the
  same paths: `word_valid`, taken from the top's four falling-edge sample
  registers, reaches the history and the crosstalk search across the strip in
  half a cycle. The timing ECO delays the capture leaves as far as the 100 ps
  skew limit allows (58 delay cells on r8). The placement stage now holds the
  sample registers at the middle of their endpoints; that layout had not been
  judged when these figures were written.
- Slew at two clock gate copies' scan enables and the skew of two PCS port
  registers (run r8). The timing ECO now buffers far gate enables and leaves
  every leaf that clocks a port register at its insertion; not yet judged.
- The drop at the receive macro is an estimate: the analysis joins the
  macro's bar centres into one node (design review row 16), and no check
  bounds the per-bar draw. `scan_en` is not timed (row 19).
- Release 1.0 waits for the closure. On r5's build the equivalence tool proved
  both levels' final netlists equal to their RTL and `make handoff` built its
  26 views; on r8's build the equivalence tool proves both again.
- The lane's three and the cluster's two surviving mutants change nothing at
  the ports (see `runs/r2-lane-signoff.rst`).
