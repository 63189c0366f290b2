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

The picture shows the routed block of release 1.0 (run R11; 1,135 x 156 um,
the eight partitions beside the centre's SRAMs and bank logic), with the M8
and M9 supply mesh left out. A picture of the partition is in
[doc/images/subchannel.png](doc/images/subchannel.png).

## Release 1.0

Release 1.0 is commit 7c0db07. Its databases come from the release run,
run R11 in [runs/r11_release.rst](runs/r11_release.rst): one `make signoff`
from a clean checkout of commit 0e3ee2a with an empty build folder, which
built both levels to GDS, ran the sign-off command on the partition and
the block, ran the project's own checks and built the checked hand-off
views. Commit 7c0db07 changes no input of the flow; it only takes out the
pending slew row that the release run found empty, and both whole
sign-off runs were made at it on the release run's databases. Every
figure below comes from those runs. The RTL is frozen at commit 4d33336
with `DECODERS` = 1 (the specification, section RTL freeze).

- The partition `subchannel` is **signed off**: its whole sign-off run at
  commit 7c0db07 ends `SIGNOFF PASS` (27 checks), as did the release run's
  own (26 checks; lock was not applicable in a checkout outside the
  project's folder).
- The block `sorachi_ecc` is **signed off**: its whole sign-off run at
  commit 7c0db07 ends `SIGNOFF PASS` (29 checks, levels and lock among
  them). The release run's own top sign-off found every slew item met and
  failed electrical only on the pending slew row kept from R10, which had
  nothing left under it; it was then stopped by the machine's memory limit
  after 22 checks (run R11's record gives the order of events).
- The project's own checks pass on the release run's databases (scan shift
  through all 72 chains, four-state reset, the bench on the routed
  netlists of both levels, the routed-database checks, every hand-off view
  and its check) except flat timing at func, SS, which meets setup, hold
  and every insertion cap but misses the ratio-skew limit by 1.5 ps.

The misses stand in [signoff/pending](signoff/pending) with their figures;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition | at least 32 GB/s | 32.00 GB/s (RTL, sign-off bench; routed netlists of both levels) | R11 |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlist of the block with its partitions | R11 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R11 |
| decoders per partition | 1 to 4 | 1; 3 and 4 fall short of the rate (pending) | RTL freeze, R1 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +29.9 ps (a lane, ftr2 to ftq2), +4.9 ps (sign-off, `SIGNOFF PASS`) | R11 sign-off |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup +15.2 ps (func, SS), hold +1.2 ps (func and shift, FF), met in every mode and corner | R11 sign-off |
| flat timing across the block, every mode and corner | no negative slack | setup +16.6 ps (func, SS), hold +0.6 ps (func and shift, FF): met everywhere | R11 flat timing |
| clk_dfi insertion delay | at most 600 ps | 543.3 to 574.7 ps at SS | R11 flat timing |
| divided clocks' insertion delay | at most 715 ps | 559.7 to 643.1 ps (clk_par), 552.9 to 557.9 ps (clk_reg) | R11 flat timing |
| skew within each domain, block-wide | at most 100 ps | 27.6 (clk_dfi), 90.2 (clk_par), 6.4 ps (clk_reg) at SS | R11 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 101.5 ps worst of 10,222 pairs (SS, **over**), 75.3 ps (FF) | R11 flat timing |
| partition and block outline | 13,900 and 177,200 um2 | 13,882.7 and 177,115.3 um2 | R11 |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 60.3% routed; 10.80 um | R11 |
| SLVT share of instances | at most 28% | 8.1% partition, 2.4% top, 7.3% block | R11 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.28% (VDD) and 0.27% (VSS) partition; 1.51% (VDD, 10.6 mV) and 1.59% (VSS, 11.2 mV) top | R11 sign-off |
| DRC and LVS | clean | clean at both levels: DRC, LVS and routing (the top's DRC on its sampled windows) | R11 sign-off |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, 96.7% of mutants killed; partition: 91.5%, 97.9%, 100% (sign-off's checks on the RTL of commit 4d33336) | R11 sign-off |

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
- Both levels' whole sign-off runs end `SIGNOFF PASS` at commit 7c0db07,
  on the release run's databases: the partition with 27 checks, the block
  with 29, the partition's signed-off GDS inside it (levels).
- Slew at the top: no pin over the 320 ps limit (R10: 3 pins up to
  349.2 ps), once the top's global route keeps back 5% of M6 and M7 for
  pin access instead of a quarter, so that fewer nets across the SRAM
  groups are routed round them.
- The port budgets between the levels (CR-2), the partition's scan shift
  constraints (CR-4), the supply grids (CR-3) and the hold and long-wire
  buffer counts (CR-5), each in the design review, section Found in
  closure.
- Flat timing: setup and hold are met in every mode and corner, and every
  domain is within its insertion cap (clk_dfi 574.7 ps against 600 at SS).
  R10's misses, clk_dfi insertion at 628.4 ps and scan-shift hold at FF,
  are gone: the partition builds its clk_par tree alone, and its shift
  constraints give the clk_par pin a range of offsets.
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

- Ratio skew: the worst clk_dfi to clk_par register pair differs by
  101.5 ps at SS against 100 ps, from partition 1's symbol port into
  bank 1. The top's clk_par tree has a level-2 net of 362 um across the
  west SRAM group, loaded with eight SRAM clock buffers as well as five
  tree buffers, and bank 1's registers on the group's far side are the
  domain's latest. `make flat-timing` fails on this figure at func, SS.
- Crosstalk noise is not analysed: sign-off has no noise check, and the
  layout tool's repair against it is off at the top (it added 28,944
  buffers and overflowed the router in run R10).
- `DECODERS` = 3 and 4 cannot sustain the correction rate, since the
  3-bit slot number caps the queue at 8 slots (run R1).
- Two mutants survive that no legal stimulus at the block's ports can show
  (the specification, section Verification).
- The top holds 63,267 cells routed against a plan of 16,000 to 28,000 of
  its own: 11,539 hold buffers, 10,228 port buffers, 7,856 setup repair
  cells and 2,099 long-wire buffers. Its hold buffers rose from 4,513 in
  R10, most on the scheduler's response inputs into the fetcher, whose
  clk_par registers sit about 100 ps after the domain's mean at the route
  stage. The synthesized netlist (29,207 cells) is within the size check.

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
