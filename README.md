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

![Routed subchannel partition, M1 to M6](doc/images/subchannel.png)

The picture shows the routed `subchannel` partition (103 x 134 um) of run R4s.

## Status

The figures below come from the runs named in the last column, on the commits
that [runs/runs.rst](runs/runs.rst) gives for each run. The block is **not
signed off**: no whole sign-off run has passed at either level yet.

| target (specification's limit) | limit | measured | run |
| --- | --- | --- | --- |
| line-pair rate of the slowest partition | at least 32 GB/s | 32.00 GB/s | sign-off bench check, commit 285cf41 |
| clean read latency, last DFI beat to last host beat | at most 8 cycles | 5 cycles | sign-off bench check, commit 285cf41 |
| corrected-pair interval times decoders | at most 16 | 16.0 x 1 | sign-off bench check, commit 285cf41 |
| decoders per partition | 1 to 4 | 1 | RTL, run R1 |
| line-pair rate with a working set larger than the cache | none | 3.84 GB/s | sign-off bench check, commit 285cf41 |
| corrected-pair interval with a working set larger than the cache | none | 46.8 cycles | sign-off bench check, commit 285cf41 |
| port budgets (DFI 400, host 450, scheduler 900, register 2,000 ps) | as written in both modes | early sign-off sdc check passes at both levels | CI steps, commit 6d1119b |
| partition setup at SS, 1 GHz, 5% OCV | no negative slack | +20.6 ps (sign-off slack check) | R4s, routed |
| partition hold at SS and FF | no negative slack | +6.4 ps at FF by sign-off; -4.5 ps by the flow's own estimate | R4s, R4 |
| top setup at SS | no negative slack | +32.6 ps (clk_dfi), ideal clocks | R3, placed only |
| partition utilization | 52% | 52.0% at floorplan, 62.9% routed, with the clock tree and repair buffers | R2, R4s |
| plain channels | at most 12 um | 10.03 um | R3 floorplan check |
| clk_dfi insertion delay | at most 600 ps | 222 to 279 ps inside the partition; the top's trees are not built yet | R4 |
| skew within a domain | at most 100 ps | 99.3 ps in the partition (sign-off figure) | R4s |
| SLVT share of instances | at most 28% | 7.1% partition, 3.1% top | R4, R3 |
| static IR drop per rail | at most 3% (0.6% partition, 2.4% top) | not run yet | |
| ratio-path skew and read latency on the routed database | at most 100 ps, 8 cycles | not run yet | |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, with
  every review finding covered by a named bench run, model case or flow run.
- The reference model, the two Murphi models of the cache ordering rules
  (each seeded fault gives a counterexample), the whole RTL at full size and
  the self-checking block bench: all twelve runs pass, the coverage check
  passes and the mutation check passes its bars.
- The partition through routing and GDS with no router violation, and its
  hand-off views; both levels through placement at 1 GHz.

Open, each with its reason:

- Whole sign-off runs of both levels have not passed; the top is not yet
  routed, so the block has no GDS.
- Two mutants survive that no legal stimulus at the block's ports can show:
  the tag macro's enable gate in scan mode and the bank's guard on the
  second beat of a write entry (see the specification, section Verification).
- The top holds 51,158 cells after placement, of which 10,253 are port
  buffers, against a plan of 16,000 to 28,000 of its own; the synthesized
  netlist (29,279 cells at commit 6d1119b) is within the size check.
- IR drop, flat timing across the hierarchy, ratio-path skew and the clean
  read latency on the routed database are not measured yet.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, equivalence and simulation tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a folder outside the checkout if you want the
results kept apart.

| command | what it does |
| --- | --- |
| `make ci` | the test command of continuous integration: reference-model self-test, unit benches, four-state run, block bench, design rules and mutants, the partition through global placement with its equivalence proof and floorplan check, scan shift, and the early sign-off of both levels |
| `make place-subchannel`, `make place-sorachi_ecc` | the flow of one level through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make model` | the two Murphi models of the cache's ordering rules (several minutes, outside CI) |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes and the review table. The runs that decided something
are recorded in [runs/](runs/runs.rst).
