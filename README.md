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

The picture shows the routed block of run R10 (1,135 x 156 um, the eight
partitions beside the centre's SRAMs and bank logic), with the M8 and M9
supply mesh left out. A picture of the partition is in
[doc/images/subchannel.png](doc/images/subchannel.png).

## Status

The RTL is frozen at commit 4d33336 with `DECODERS` = 1 (the
specification, section RTL freeze). Run R10, recorded in
[runs/r10_rebuild.rst](runs/r10_rebuild.rst), built both levels from an
empty build folder with `make`, and every figure below comes from its
databases, built at commit 406eebe.

- The partition `subchannel` is **signed off**: its whole sign-off run
  ends `SIGNOFF PASS` (27 checks).
- The block `sorachi_ecc` is **not signed off**. Its whole sign-off run
  passed 27 checks (slack, ir, drc, lvs, routing, clocks, sdc,
  constrained, exceptions, macros and power among them), holds
  electrical open on the pending slew row (3 pins over the 320 ps limit
  at SS, worst 349.2 ps), and failed levels, because it started before
  the partition's own run had ended and so found no passing run of the
  partition's GDS. Run again with `--only levels` after the partition's
  run, levels passes.
- The project's own checks pass except flat timing, which misses the
  clk_dfi insertion cap at SS and scan-shift hold at FF by 1.8 ps (see
  Closed and open).

The misses stand in [signoff/pending](signoff/pending) with their figures;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition | at least 32 GB/s | 32.00 GB/s (RTL, sign-off bench; routed netlists of both levels) | R10 |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlist of the block with its partitions | R10 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R10 |
| decoders per partition | 1 to 4 | 1; 3 and 4 fall short of the rate (pending) | RTL freeze, R1 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +31.2 ps, +5.3 ps (sign-off, `SIGNOFF PASS`) | R10 |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup +12.2 ps (func, SS), hold +1.6 ps (shift, FF), met in every mode and corner; the reset bound and the host request inputs that missed in R8 and R9 are met | R10 sign-off |
| flat timing across the block, every mode and corner | no negative slack | setup met (+26.1 ps func SS); hold met except scan shift at FF, -1.8 ps on 43 endpoints inside the partitions | R10 flat timing |
| clk_dfi insertion delay | at most 600 ps | 579.5 to 628.4 ps at SS (**over**) | R10 flat timing |
| divided clocks' insertion delay | at most 715 ps | 540 to 583 ps (clk_par), 572 to 584 ps (clk_reg) | R10 flat timing |
| skew within each domain, block-wide | at most 100 ps | 41.3 (clk_dfi), 47.3 (clk_par), 11.6 ps (clk_reg) at SS | R10 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 48.3 ps worst of 10,222 pairs (SS), 24.9 ps (FF) | R10 flat timing |
| partition and block outline | 13,900 and 177,200 um2 | 13,882.7 and 177,115.6 um2 | R10 |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 60.2% routed; 10.80 um | R10 |
| SLVT share of instances | at most 28% | 8.1% partition, 3.2% top, 7.4% block | R10 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.28% (VDD) and 0.30% (VSS) partition; 1.86% (VDD, 13.0 mV) and 1.79% (VSS, 12.6 mV) top | R10 sign-off |
| DRC and LVS | clean | partition clean; top: DRC (365 sampled windows of 1,824), LVS and routing clean | R10 sign-off |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, 96.7% of mutants killed; partition: 91.5%, 97.9%, 100% (sign-off's checks on the RTL of commit 4d33336) | R10 sign-off |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules,
  the whole RTL at full size and the self-checking block bench: all twelve
  runs pass on the RTL and on the routed netlists of both levels, coverage
  and mutants pass their bars, and CI runs them.
- Both levels through scan, clock trees, routing, an ECO stage on the
  routed database and GDS, all built by `make` from an empty build folder;
  scan shift through all 72 chains and the four-state reset run pass.
- The partition's whole sign-off (`SIGNOFF PASS`).
- The port budgets between the levels (CR-2), the partition's scan shift
  constraints (CR-4), the supply grids (CR-3) and the hold and long-wire
  buffer counts (CR-5), each in the design review, section Found in
  closure.
- The reset bounds: the 600 ps from each reset port to the synchronizers,
  split into 500 ps for the top and 100 ps inside the partition, met at
  both levels and in flat timing.
- Every port has a buffer of its own at both levels, and no port of the
  partition meets another without a cell between.
- The routed-database checks (SLVT share, utilization, channels), and the
  hand-off views of both levels (`make views`): LEF, SPEF, Liberty and
  constraints at all three corners, and the netlists' equivalence to the
  RTL, pass.

Open, each with its reason:

- Flat timing: clk_dfi reaches the latest registers at 628.4 ps at SS
  against the 600 ps cap, and scan shift at FF misses hold by 1.8 ps on 43
  endpoints. Both come from the partition's clk_par pin offsets: with the
  offset of 131 ps at SS its clock tree stage padded its clk_dfi root by
  about 40 ps, and its shift constraints assume 115 ps at FF where the top
  now delivers about 40 ps.
- The top's whole sign-off run failed levels only because it started
  before the partition's run had ended; the next whole run, made after the
  partition's, decides it.
- Slew on 3 pins at SS at the top (worst 349.2 ps against 320 ps), at
  cells in the strips beside the SRAM columns whose nets cross the columns
  on M6, the only horizontal layer there.
- Crosstalk noise is not analysed: sign-off has no noise check, and the
  layout tool's repair against it is off at the top (it added 28,944
  buffers and overflowed the router).
- `DECODERS` = 3 and 4 cannot sustain the correction rate, since the
  3-bit slot number caps the queue at 8 slots (run R1).
- Two mutants survive that no legal stimulus at the block's ports can show
  (the specification, section Verification).
- The top holds 56,759 cells routed against a plan of 16,000 to 28,000 of
  its own: 10,300 port buffers, 7,100 setup repair cells, 4,500 hold
  buffers and 3,300 long-wire buffers. The synthesized netlist (29,207
  cells) is within the size check.
- No release has been named: run R10 was made with several `make` calls
  (see its record), not by one `make signoff` from a clean checkout.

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level (the partition's beside the top's flow, the top's after it), the project's own checks and the checked hand-off views |
| `make signoff-subchannel`, `make signoff-sorachi_ecc` | one level's whole sign-off run, which writes its figures to `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode), each checked against the routed database |
| `make flat-timing`, `make check-final-LEVEL`, `make gate-sim-LEVEL`, `make scan-shift-LEVEL` | the project's own checks on the routed databases, one at a time |
| `make model` | the two Murphi models of the cache's ordering rules (several minutes, outside CI) |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes and the review table. The runs that decided something
are recorded in [runs/](runs/runs.rst).
