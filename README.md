# Sorachi-ECC

Sorachi-ECC is the virtualized chipkill codec of a server DDR5 memory
controller. It sits between the DDR5 PHY and the controller's data path and
serves eight DDR5-8000 subchannels of x8 RDIMM devices. Each subchannel is
protected by a Reed-Solomon code over GF(2^8) that spans a line pair and
rebuilds any one failed device, with two extra check symbols per codeword
kept in ECC pages and cached on-block. The block, `sorachi_ecc`, is eight
copies of the hardened partition `subchannel` around a shared top that holds
the parity cache (16 SRAM macros), its fetcher and writeback engine, the
scheduler port and the register block. It is built in the ASAP7 kit at a
1 GHz DFI clock.

![Routed block, M1 to M7](doc/images/sorachi_ecc.png)

The picture shows the routed block of run R9 (1,135 x 156 um, the eight
partitions beside the centre's SRAMs and bank logic), with the M8 and M9
supply mesh left out. A picture of the partition is in
[doc/images/subchannel.png](doc/images/subchannel.png).

## Status

The RTL is frozen at commit 4d33336 with `DECODERS` = 1 (the
specification, section RTL freeze). Run R9 closed most of run R8's misses
(the design review, section Found in closure) and is recorded in
[runs/r9_closure.rst](runs/r9_closure.rst). The partition's whole run ends
`SIGNOFF PASS` (27 checks, with the constraints of commit 1255c8b on R9's
database). The block is **not signed off**: the top's
whole run on its final database (commit 2eefffd) had passed 14 checks
(lock, size, design, structure, equiv, bench, coverage, gatesim,
crossings, rtl, mutants, lvs, placement, grid, parasitics, corners) and
failed slack (one reset path, 13.6 ps) and electrical (slew on 22 pins
over the SRAM columns, one port without a buffer) when it was stopped at
the landing, with ir, drc, clocks, routing, sdc, constrained, exceptions,
power, macros and levels still to report. Run R9's partition database comes from commit f0de9af, the top's from the
route stage of commit 160ebd2 and the ECO stage of commit 2eefffd. The
misses stand in [signoff/pending](signoff/pending) with
their figures; [runs/runs.rst](runs/runs.rst) gives each run's commit.

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition | at least 32 GB/s | 32.00 GB/s (RTL and routed netlists) | R9 sign-off bench, R9 gate-level bench |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlist of the block with its partitions | R9 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R9 |
| decoders per partition | 1 to 4 | 1; 3 and 4 fall short of the rate (pending) | RTL freeze, R1 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +35.3 ps, +7.1 ps (sign-off, `SIGNOFF PASS`) | R9 |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup -13.6 ps on one endpoint, rst_par_n's bound to partition 0 (func, SS); hold met in every mode and corner; the host request inputs (-78.2 ps on 155 in R8) met | R9 sign-off |
| flat timing across the block, every mode and corner | no negative slack | setup -12.1 ps on rst_par_n's bound to partition 0's synchronizers (func and shift, SS); hold -1.2 ps (func, SS, 4), -4.1 ps (func, FF, 7), -3.7 ps (shift, SS, 22), -5.7 ps (shift, FF, 353), on clk_dfi to clk_par paths inside the partitions | R9 flat timing |
| clk_dfi insertion delay | at most 600 ps | 543 to 579 ps (SS) | R9 flat timing |
| divided clocks' insertion delay | at most 715 ps | 553 to 581 ps (clk_par), 573 to 581 ps (clk_reg) | R9 flat timing |
| skew within each domain, block-wide | at most 100 ps | 46.2 (clk_dfi), 30.2 (clk_par), 8.8 ps (clk_reg) at SS | R9 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 30.0 ps worst of 10,222 pairs (SS), 35.9 ps (FF) | R9 flat timing |
| partition and block outline | 13,900 and 177,200 um2 | 13,882.7 and 177,115.6 um2 | R9 |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 60.2% routed; 10.80 um | R9 |
| SLVT share of instances | at most 28% | 7.8% partition, 7.5% top, 7.7% block | R9 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.29% (VDD) and 0.32% (VSS) partition (sign-off); top not reported at the landing, 1.33% (VDD) and 1.38% (VSS) by the layout tool's own analysis of the new grid on R8's placement | R9 |
| DRC and LVS | clean | partition clean; top LVS clean and no router violation, top DRC not reported at the landing | R9 |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, 96.7% of mutants killed (sign-off's checks on the RTL of commit 4d33336); partition: 91.5%, 97.9%, 100% | R9, CI |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules,
  the whole RTL at full size and the self-checking block bench: all twelve
  runs pass on the RTL and on the routed netlists, coverage and mutants pass
  their bars, and CI runs them.
- Both levels through scan, clock trees, routing and GDS; scan shift
  through all 72 chains and the four-state reset run pass.
- The port budgets between the levels (CR-2): the partition's DFI and
  host budgets are derived from the block's, and the 2,002 setup misses of
  R8 behind the host inputs are gone in flat timing. The top's own
  registers sit within 12 ps of the partitions' at SS.
- The clock trees: the ECO stage trims the top's trunk and core pads on
  the extracted wires, and every insertion cap, skew and ratio-pair limit
  is met in flat timing.
- The partition's scan shift constraints (CR-4) and its sign-off, which
  passes whole.
- The supply grids (CR-3): the partition's M5 pairs every 5.4 um, and the
  top's M8/M9 mesh designed with the bump array, every site over straps of
  its own rail, with the bump script failing on a site without them.
- Hold buffers (CR-5): 4,896 in the partition (10,533 in R8) and 8,359 in
  the top (46,554), from the hold margins, the minimum budgets, the shift
  budgets of the DFI and host outputs and an ECO stage that pads each
  routed hold miss at its pin.
- The project's own checks: flat timing, insertion and skew, ratio pairs,
  routed-database figures (SLVT share, utilization, channels), the bench on
  routed netlists, each seen to fail once on a bad input.

Open, each with its reason:

- The top's whole sign-off run on its final database had not finished at
  the landing (see Status), so its slack, electrical, IR drop, DRC and
  clock checks are not reported. An earlier whole run on the route stage's
  database was killed by the out-of-memory handler after nine checks,
  while a CI rehearsal ran beside it.
- Flat timing still misses hold by 1.2 to 5.7 ps on a few hundred clk_dfi
  to clk_par paths inside the partitions (most in scan shift at FF) and
  setup by 12.1 ps on rst_par_n's bound to partition 0's synchronizers.
- Slew on 22 pins at SS at the top (sign-off), on wires that cross the
  SRAM columns, where M6 is the only horizontal layer and the router
  detours them.
- At the top, `reg_addr[0]` meets logic with no port buffer (sign-off),
  and rst_par_n's 600 ps bound to partition 0 misses by 13.6 ps through a
  chain of small repair buffers.
- `make` would rebuild the partition from its clock tree stage, since its
  shift constraints changed after run R9's database was built (same
  timing, a clock of their own in place of a pin latency), and the top's
  ECO stage of run R9 ran outside make for that reason.
- The views' Liberty check fails on both levels: the block's model leaves
  out the clk_par-launched paths to `host<n>_wack_valid` at FF and typical
  (up to 27.9 ps optimistic), and 2 of the partition's 89 sampled arcs are
  outside the tolerance at SS. The LEF, SPEF and netlist checks pass.
- `DECODERS` = 3 and 4 cannot sustain the correction rate, since the
  3-bit slot number caps the queue at 8 slots (run R1).
- Two mutants survive that no legal stimulus at the block's ports can show
  (the specification, section Verification).
- The top holds 79,304 cells routed against a plan of 16,000 to 28,000 of
  its own: port buffers, 22,000 buffers on the long wires over the SRAM
  columns and 8,400 hold buffers. The synthesized netlist (29,207 cells) is
  within the size check.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, equivalence and simulation tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a folder outside the checkout if you want the
results kept apart.

| command | what it does |
| --- | --- |
| `make ci` | the test command of continuous integration, in two lanes side by side: reference-model self-test, unit benches, four-state run, block bench with coverage and mutants, design rules; and the partition through global placement with its equivalence proof and floorplan check, its scan shift, and the early sign-off of both levels |
| `make place-subchannel`, `make place-sorachi_ecc` | the flow of one level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the checked hand-off views |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode), each checked against the routed database |
| `make flat-timing`, `make check-final-LEVEL`, `make gate-sim-LEVEL`, `make scan-shift-LEVEL` | the project's own checks on the routed databases, one at a time |
| `make model` | the two Murphi models of the cache's ordering rules (several minutes, outside CI) |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes and the review table. The runs that decided something
are recorded in [runs/](runs/runs.rst).
