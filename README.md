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

The picture shows the routed block of release 1.1 (runs R12 and R13; 1,135 x 156 um,
the eight partitions beside the centre's SRAMs and bank logic), with the M8
and M9 supply mesh left out. A picture of the partition is in
[doc/images/subchannel.png](doc/images/subchannel.png).

## Release 1.1

Release 1.1 is signed off in run R13
([runs/r13_release.rst](runs/r13_release.rst)). One `make signoff` from a
clean checkout of commit 71c5132, beside the project's folder, with an
empty build folder, built both levels to GDS and ran both whole sign-off
runs and the project's own checks. Commits 039705e and 4842b7f then
changed the bench alone: the first mends a fault of the bench in its
`clk_dfi` reset run, the second catches two surviving mutants of the
partition. Both whole sign-off runs were made again at 4842b7f on the
same databases (below). The flow's inputs are those of commit 2be31e8, the top of
run R12 ([runs/r12_ratio.rst](runs/r12_ratio.rst)). Release 1.0 (commit
7c0db07, run R11) missed the ratio-skew limit of flat timing by 1.5 ps;
release 1.1 meets it with 53 ps to spare. The RTL is frozen at commit
4d33336 with `DECODERS` = 1 (the specification, section RTL freeze).

- The partition's whole sign-off run ends `SIGNOFF PASS` (27 checks, lock
  included), at 71c5132 and again at 4842b7f.
- The top's whole sign-off run ends `SIGNOFF PASS` (29 checks, lock and
  levels included), at 71c5132 and again at 4842b7f, each after the
  partition's own run on the same GDS. A first run at 4842b7f, started
  before the partition's had ended, failed levels alone.
- The project's own checks pass on these databases: flat timing in every
  mode and corner (setup, hold, insertion, skew and ratio pairs), scan
  shift through all 72 chains, the four-state reset runs, the bench on the
  routed netlists of both levels, the routed-database checks and the
  checked hand-off views of both levels.
- The weaknesses that stand are under Closed and open below.

The misses stand in [signoff/pending](signoff/pending) with their figures;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition, with the entries hitting the cache | at least 32 GB/s | 32.00 GB/s (RTL, sign-off bench; routed netlists of both levels); a write stream that misses in every bank runs at about 4 GB/s a partition | R13 |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlist of the block with its partitions | R13 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R13 |
| decoders per partition | 1 to 4 | 1; 3 and 4 fall short of the rate (pending) | RTL freeze, R1 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +29.9 ps (a lane, ftr2 to ftq2), +4.9 ps (sign-off, `SIGNOFF PASS`) | R13 sign-off |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup +18.7 ps (func, SS, host1_req_tag[6]), hold +2.2 ps (shift, FF) and +5.0 ps (func, FF); met in every mode and corner | R13 sign-off |
| flat timing across the block, every mode and corner | no negative slack | setup +16.8 ps (func, SS), hold +2.4 ps (shift, FF): met everywhere | R13 flat timing |
| clk_dfi insertion delay | at most 600 ps | 544.2 to 579.5 ps at SS | R13 flat timing |
| divided clocks' insertion delay | at most 715 ps | 566.2 to 592.8 ps (clk_par), 553.9 to 557.8 ps (clk_reg) | R13 flat timing |
| skew within each domain, block-wide | at most 100 ps | 31.9 (clk_dfi), 28.9 (clk_par), 4.9 ps (clk_reg) at SS | R13 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 47.0 ps worst of 10,221 pairs (SS), 41.0 ps (FF); R11: 101.5 ps | R13 flat timing |
| partition and block outline | 13,900 and 177,200 um2 | 13,882.7 and 177,115.3 um2 | R13 |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 60.3% routed; 10.80 um | R13 |
| SLVT share of instances | at most 28% | 8.1% partition, 1.6% top, 7.3% block | R13 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.28% partition; 1.51% (VDD, 10.6 mV) and 1.59% (VSS, 11.2 mV) top | R13 sign-off |
| DRC and LVS | clean | clean at both levels: DRC, LVS and routing (the top's DRC on its sampled windows) | R13 sign-off |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, mutants 29 of 30 and 19 of 20 (control) caught; partition: 91.5%, 97.9%, 30 of 30 and 19 of 20 (control) | R13 sign-off |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules,
  the whole RTL at full size and the self-checking block bench: all twelve
  runs pass on the RTL and on the routed netlists of both levels, coverage
  and mutants pass their bars, and CI runs them.
- Both levels through scan, clock trees, routing, an ECO stage on the
  routed database and GDS, built by one `make signoff` from a clean
  checkout; scan shift through all 72 chains and the four-state reset run
  pass.
- Both levels are signed off: their whole sign-off runs end `SIGNOFF PASS`
  (27 checks for the partition, 29 for the top) in run R13, on databases
  that one `make signoff` rebuilt from a clean checkout.
- The bench's `rst_dfi` run passes with every one of 60 stimulus seeds.
  Before commit 039705e it failed with 5 of them: its held read of pair
  0x64 went out after the `clk_dfi` reset ahead of the rewrite of that
  pair's lost write, which the integration notes forbid, and the model
  predicted the correction from the lost entry. The bench now reads such
  a pair only after its rewrite and flags a read that comes first.
- Ratio skew: the worst clk_dfi to clk_par register pair differs by
  47.0 ps at SS and 41.0 ps at FF against 100 ps (R11: 101.5 ps). The
  SRAMs' clock buffers no longer climb onto the top's clk_par tree nets
  that their load would slow by more than 3 ps; in R11 eight of them sat
  on one level-2 net of 362 um across the west SRAM group, and the
  registers beyond the group came out 75 ps after the others.
- Slew at the top: no pin over the 320 ps limit. The ECO stage routes
  again the nets of pins still over the limit whose wire runs far round
  their pins (R12's first build left five such pins, up to 441 ps on
  313 um of wire for 75 um between the pins), and the top's global route
  keeps back 5% of M6 and M7 for pin access instead of a quarter (R11).
- The port budgets between the levels (CR-2), the partition's scan shift
  constraints (CR-4), the supply grids (CR-3) and the hold and long-wire
  buffer counts (CR-5), each in the design review, section Found in
  closure.
- Flat timing: setup and hold are met in every mode and corner, every
  domain is within its insertion cap (clk_dfi 579.5 ps against 600 at SS)
  and within its skew limit, and so is every ratio-path pair.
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

- Crosstalk noise is not analysed: sign-off has no noise check, and the
  layout tool's repair against it is off at the top (it added 28,944
  buffers and overflowed the router in run R10).
- `DECODERS` = 3 and 4 cannot sustain the correction rate, since the
  3-bit slot number caps the queue at 8 slots (run R1).
- Three mutants survive, within sign-off's bars: two at the block (the
  tag macro's enable held open in scan mode, and the bank's guard on the
  second beat of a write entry), which change only what is written into a
  macro, and one in the partition's control draw (a constant of the symbol
  port's `store_next` under reset), which only turns the write store's
  ring and shows a power-on register value on `host_wack_tag` while
  `host_wack_valid` is 0. No check at the block's ports can show them (the
  specification, section Verification). A bench check on the macros' pins
  caught the block's two, but sign-off does not let a bench reach inside
  the design. The partition's other two survivors of run R13, the write
  encoder's `beat_matches` stuck at 1 and the correction queue's
  `prefer_expired` stuck at 0, fail the misuse run's newer checks.
- The top holds 61,685 cells routed against a plan of 16,000 to 28,000 of
  its own: 10,510 hold buffers, 10,254 port buffers, 7,704 setup repair
  cells and 1,754 long-wire buffers (R11: 63,267 cells, 11,539 hold
  buffers). Traced to the first register or SRAM pin behind them, most
  hold buffers go to the banks' request registers (3,822), the data
  SRAMs' inputs (2,044), the banks' registers behind the partitions'
  symbol ports (2,012) and the fetcher's response registers (1,169). The
  synthesized netlist (29,269 cells, R13 sign-off) is within the size check.
- The worst slew at the top is 306.3 ps against 320 ps, on a wire across
  the west SRAM group, so little room is left there for a change that
  moves those routes.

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
