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

![Routed block, M1 to M9](doc/images/sorachi_ecc.png)

![Routed subchannel partition, M1 to M6](doc/images/subchannel.png)

The pictures show the routed block (1,135 x 156 um, the eight partitions
beside the centre's SRAMs and bank logic) and one `subchannel` partition
(103 x 134 um), both of run R8.

## Status

The RTL is frozen at commit 4d33336 with `DECODERS` = 1 (the
specification, section RTL freeze). Both levels reach GDS with no router
violation, and whole sign-off runs of both were run (run R8). The block
is **not signed off**: the partition's run ends `SIGNOFF FAIL` on its IR
drop, and the top's run had failed four checks and had seven still to
report when it was cut at landing. The misses stand in
[signoff/pending](signoff/pending) with their figures. The figures
below come from the runs named in the last column; [runs/runs.rst](runs/runs.rst)
gives each run's commit. Run R8's databases were built from commit 1475778,
and its records are in [runs/r8_signoff_both_levels.rst](runs/r8_signoff_both_levels.rst).

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition | at least 32 GB/s | 32.00 GB/s (RTL and routed netlists) | R8 sign-off bench, R8 gate-level bench |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles, also on the routed netlists of both levels | R8 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | R8 |
| decoders per partition | 1 to 4 | 1 | RTL freeze |
| line-pair rate, corrected-pair interval with a working set larger than the cache | none | 3.84 GB/s, 45.1 cycles | R8 |
| partition setup at SS, hold at FF, 5% OCV | no negative slack | +9.9 ps, +13.0 ps (sign-off) | R8 |
| top setup and hold, sign-off with the partitions' views | no negative slack | setup -78.2 ps on 155 host request inputs (func, SS); hold -0.2 ps on 6 `scan_en` endpoints (shift, FF) | R8 |
| flat timing across the block, every mode and corner | no negative slack | setup -94.3 ps on 2,002 host request endpoints (func, SS); hold -15.7 ps (func, FF, 8), -37.8 ps (shift, SS, 46), -26.9 ps (shift, FF, 80) | R8 flat timing |
| clk_dfi insertion delay | at most 600 ps | 524 to 591 ps (SS) | R8 flat timing |
| divided clocks' insertion delay | at most 715 ps | 528 to 602 ps (clk_par), 581 to 588 ps (clk_reg) | R8 flat timing |
| skew within each domain, block-wide | at most 100 ps | 63.6 (clk_dfi), 77.0 (clk_par), 6.7 ps (clk_reg) at SS | R8 flat timing |
| skew at every clk_dfi to clk_par register pair | at most 100 ps | 75.0 ps worst of 10,222 pairs (SS) | R8 flat timing |
| partition utilization; plain channels | 52%; at most 12 um | 52% at the floorplan, 62.2% routed; 10.80 um | R8 |
| SLVT share of instances | at most 28% | 6.3% partition, 7.0% top, 6.5% block | R8 |
| static IR drop per rail | 0.6% partition, 2.4% top | 0.62% partition (VDD); 9.6% (VDD) and 25% (VSS) top, with the specification's 33 bumps per rail | R8 |
| DRC and LVS | clean | partition clean; top LVS clean, top DRC not reported when the run was cut at landing | R8 |
| coverage, mutants | 90% lines and branches; sign-off's bars | block bench: 94.5% lines, 98.1% branches, 96.7% of mutants killed (sign-off's checks on the RTL of commit 4d33336); partition: 91.5%, 97.9%, 100% | R8, CI |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules,
  the whole RTL at full size and the self-checking block bench: all twelve
  runs pass on the RTL and on the routed netlists, coverage and mutants pass
  their bars, and CI runs them.
- Both levels through scan, clock trees, routing, GDS and the partition's
  views per corner; scan shift through all 72 chains and the four-state
  reset run pass.
- The clock trees meet the insertion caps and the skew limits in flat
  timing, with the top's trunks and the divider offset (DR-9) of the plan.
- The project's own checks: flat timing, insertion and skew, ratio pairs,
  routed-database figures (SLVT share, utilization, channels), the bench on
  routed netlists, each seen to fail once on a bad input.

Open, each with its reason (the starting point for closure):

- The partitions' host request inputs (address, tag, kind,
  `host_rsp_ready`) miss setup at the top: the top's 450 ps budget counts
  from the top registers' late arrival and the partition captures at its
  pin's early arrival, so the 5% derates on both halves of the tree take
  about 45 ps beyond the 25 ps between the two levels' budgets. The
  partition's budget for these inputs must cover them.
- Hold in flat timing on a few dozen shift-mode and clk_par endpoints,
  which the top's flow, timed with the partitions' views, does not see.
- The partition's static IR drop is 0.02 points over its 0.6% share after
  three grids (run R8).
- The top's static IR drop is far over its 2.4%: 9.6% on VDD with the
  specification's 66 bump sites as point sources, and 25% on VSS, whose
  cause is not found yet.
- At the top, 24 pins behind long-wire repair buffers exceed the 320 ps
  slew limit, and the `clk_dfi` port drives the clock multiplexer with no
  port buffer.
- Two mutants survive that no legal stimulus at the block's ports can show
  (the specification, section Verification).
- The top holds 117,981 cells routed against a plan of 16,000 to 28,000 of
  its own: port buffers, buffers on the long wires to the partitions and
  hold buffers. The synthesized netlist (29,207 cells) is within the size
  check.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, equivalence and simulation tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a folder outside the checkout if you want the
results kept apart.

| command | what it does |
| --- | --- |
| `make ci` | the test command of continuous integration: reference-model self-test, unit benches, four-state run, block bench with coverage and mutants, design rules, the partition through global placement with its equivalence proof and floorplan check, scan shift of both levels, the bench on the partition's routed netlist, and the early sign-off of both levels |
| `make place-subchannel`, `make place-sorachi_ecc` | the flow of one level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make flat-timing`, `make check-final-LEVEL`, `make gate-sim-LEVEL`, `make scan-shift-LEVEL` | the project's own checks on the routed databases, one at a time |
| `make model` | the two Murphi models of the cache's ordering rules (several minutes, outside CI) |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes and the review table. The runs that decided something
are recorded in [runs/](runs/runs.rst).
