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

The picture shows the routed block of release 1.2 (run R14; 1,135 x 156 um,
the eight partitions beside the centre's SRAMs and bank logic), with the M8
and M9 supply mesh left out. A picture of the partition is in
[doc/images/subchannel.png](doc/images/subchannel.png).

## Release 1.2

Release 1.2 is signed off in run R14
([runs/r14_register_block.rst](runs/r14_register_block.rst)). The top's
RTL is that of commit aae53b0; the partition's RTL is that of the freeze
at commit 4d33336 with `DECODERS` = 1 (the specification, section RTL
freeze). The layout is built by the flow from synthesis, and no ECO
script or metal patch outside the flow belongs to it. Its flow inputs are
those of commit 831a090.

Both levels were built from an empty build folder in the project's
checkout, and both whole sign-off runs were made there, in that order.
Every input of the flow and of the two runs is as at commit 5909f61 (the
flow's unchanged since 831a090). A clean checkout of commit 15b63d3, with
the same inputs, rebuilt both final DEFs bit for bit (SHA-256 prefixes
`ce9488815a3514fd` for the partition, `f3ec60f52292a009` for the top).

- The partition's whole sign-off run ends `SIGNOFF PASS` (27 checks, lock
  included).
- The top's whole sign-off run ends `SIGNOFF PASS` (29 checks, lock and
  levels included), started after the partition's had ended.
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
| line-pair rate of the slowest partition, with the entries hitting the cache | at least 32 GB/s | 32.00 GB/s (RTL, sign-off bench; routed netlists of both levels); a write stream that misses in every bank runs at about 4 GB/s a partition (3.84 GB/s, sign-off bench) | R14 |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlist of the block with its partitions | R14 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R14 |
| decoders per partition | 1 to 4 | 1; 3 and 4 fall short of the rate (pending) | RTL freeze, R1 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +29.9 ps (a lane, ftr2 to ftq2), +4.9 ps (sign-off, `SIGNOFF PASS`) | R14 sign-off |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup +20.2 ps (func, SS, host2_req_tag[7] into partition 2), hold +8.5 ps (func and shift, FF, into a data SRAM's `wd_in`); met in every mode and corner | R14 sign-off |
| flat timing across the block, every mode and corner | no negative slack | setup +2.3 ps (func, SS, host2_req_tag[7] into partition 2's write encoder), hold +5.9 ps (func and shift, FF): met everywhere | R14 flat timing |
| clk_dfi insertion delay | at most 600 ps | 539.7 to 562.4 ps at SS | R14 flat timing |
| divided clocks' insertion delay | at most 715 ps | 541.1 to 557.8 ps (clk_par), 546.7 to 558.9 ps (clk_reg) | R14 flat timing |
| skew within each domain, block-wide | at most 100 ps | 32.8 (clk_dfi), 18.3 (clk_par), 12.3 ps (clk_reg) at SS | R14 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 18.2 ps worst of 10,222 pairs (SS), 23.3 ps (FF); R11: 101.5 ps | R14 flat timing |
| partition and block outline | 13,900 and 177,200 um2 | 13,882.7 and 177,115.3 um2 | R14 |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 60.3% routed; 10.80 um | R14 |
| SLVT share of instances | at most 28% | 8.1% partition, 4.3% top, 7.6% block | R14 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.28% partition; 1.51% (VDD, 10.5 mV) and 1.60% (VSS, 11.2 mV) top | R14 sign-off |
| DRC and LVS | clean | clean at both levels: DRC, LVS and routing (the top's DRC on its sampled windows) | R14 sign-off |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, mutants 29 of 30 and 19 of 20 (control) caught; partition: 91.5%, 97.9%, 30 of 30 and 19 of 20 (control) | R14 sign-off |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules,
  the whole RTL at full size and the self-checking block bench: all twelve
  runs pass on the RTL and on the routed netlists of both levels, coverage
  and mutants pass their bars, and CI runs them.
- The register block keeps dirty_lost and read_lead through a `clk_reg`
  reset, alone or with a `clk_par` reset, and sees a lost dirty entry at
  any divider phase that a `dfi_sync` realignment leaves (the design
  review, rows RB-1 to RB-3). The bench's `rst_par`, `sync` and `rst_reg`
  runs and the register block's unit bench cover each case.
- Both levels through scan, clock trees, routing, an ECO stage on the
  routed database and GDS, built from an empty build folder; a clean
  checkout rebuilds both final DEFs bit for bit. Scan shift through all
  72 chains and the four-state reset run pass.
- Both levels are signed off: their whole sign-off runs end `SIGNOFF PASS`
  (27 checks for the partition, 29 for the top) in run R14.
- The bench's `rst_dfi` run reads a pair whose write a `clk_dfi` reset
  lost only after its rewrite, as the integration notes require. On the
  RTL of release 1.2 it passes with each of the simulator's seeds 1 to
  60, and the `rst_par`, `sync` and `rst_reg` runs with seeds 1 to 20,
  each seed giving another log (run R14).
- Ratio skew: the worst clk_dfi to clk_par register pair differs by
  18.2 ps at SS and 23.3 ps at FF against 100 ps. The SRAMs' clock
  buffers do not climb onto the top's clk_par tree nets that their load
  would slow by more than 3 ps (the specification, section Clock tree
  plan).
- The top's own clk_dfi registers meet the partitions' at both corners
  within 1.1 ps, so the partitions' input budgets cost few hold buffers
  (739 on partition pins, against about 8,700 when the core tree's trunk
  net was picked by a single guess; run R14).
- Slew at the top: no pin over the 320 ps limit on either edge, with the
  test-mode case analysis lifted as sign-off times it. The ECO stage also
  routes again the nets of pins still over the limit whose wire runs far
  round their pins, and the top's global route keeps back 5% of M6 and M7
  for pin access.
- The port budgets between the levels (CR-2), the partition's scan shift
  constraints (CR-4), the supply grids (CR-3) and the hold and long-wire
  buffer counts (CR-5), each in the design review, section Found in
  closure.
- Flat timing: setup and hold are met in every mode and corner, every
  domain is within its insertion cap (clk_dfi 562.4 ps against 600 at SS)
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
  the design.
- The register block's write-1 clear of dirty_lost is gated by the
  `clk_reg` reset. No port shows that gate: a STATUS write held across
  the reset clears the bit when it is served after the reset either way,
  so no bench can catch a mutant that removes it.
- Flat timing leaves 2.3 ps of setup at func SS, on `host2_req_tag[7]`
  into partition 2's write encoder. The block's input budget counts from
  the clock arrival of a reference register (595.7 ps at SS), the
  capturing register sits 82 ps earlier in the clk_dfi tree, and six hold
  buffers on the path take 184 ps. The top's sign-off, which ends at the
  partition's pin with its budget, reads +20.2 ps there. Both meet their
  limit; the margin of the whole path is thin (run R14).
- The top holds 66,474 cells routed against a plan of 16,000 to 28,000 of
  its own: 9,746 hold buffers, 10,258 port buffers, 12,047 timing-repair
  cells and 3,906 long-wire and slew buffers (release 1.1: 61,685 cells,
  10,510 hold buffers). The clock tree stage's setup repair took back its
  buffer-removal pass, which in release 1.1's flow took out 6,294 buffers,
  because here it would have left -13.2 ps (run R14). Traced to the first
  register, SRAM or partition pin behind them, most hold buffers go to
  the banks' request registers (3,069), their `beat_data` registers
  (2,283), the data SRAMs' `wd_in` (1,288) and the fetcher's
  `rsp_data_q` (1,124). The synthesized netlist (29,220 cells, R14
  sign-off) is within the size check.
- The worst slew at the top is 302.1 ps against 320 ps (`rebuffer3226/A`,
  SS, R14 sign-off), so little room is left for a change that moves those
  routes.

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
