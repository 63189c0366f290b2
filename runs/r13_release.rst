R13: release run of both levels at commit 71c5132
==================================================

Run R12 left one miss, the levels check of the top's whole sign-off run,
because the partition's own whole run on the same GDS lay in another build
folder (run R12's record, section Second top build). Run R13 is the
release run that R12 named as the next step: one ``make signoff`` from a
clean checkout of commit 71c5132, beside the project's folder, with an
empty build folder. Commit 71c5132 changes no input of the flow from
2be31e8, the commit that R12's top was built at.

Build
-----

``make signoff`` started at 13:13 UTC. It built both levels to GDS and
ran the partition's whole sign-off beside the top's flow, the top's whole
run after it, and then the project's own checks and the hand-off views.
The top's ECO stage gave R12's figures, and again left three endpoints at 9.2 ps and over, under its 10 ps hold margin, for
lack of setup room:

.. code-block:: text

   eco: hold clk_dfi func_fast wns 9.2 tns 0.0 failing 0
   eco: hold clk_par func_fast wns 10.0 tns 0.0 failing 0
   eco: hold scan_clk shift_fast wns 10.0 tns 0.0 failing 0

The final DEFs have the SHA-256 prefixes ``ce9488815a3514fd`` (partition)
and ``202066c7a7b254af`` (top).

Sign-off
--------

The partition's whole run took 31 minutes and the top's 69:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 813 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  sdc          21 of 21 items passed, 1865 s
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 890 s
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  ir           2 of 2 items passed, 3828 s
   PASS  routing      5 of 5 items passed, 4120 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sorachi_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs were made with ``--record`` and the lock of the specification's
limits. With the partition's run beside it, the top's power check counts
each partition with the 20.53 mW of its own run, so the block reads
242.0 mW at the workload where R12's top alone read 77.8 mW. No other
recorded figure moved.

.. list-table:: Figures against R12
   :header-rows: 1

   * - figure
     - R12 (2be31e8)
     - R13 (71c5132)
   * - partition sign-off
     - PASS (27), release run of afcc557
     - PASS (27)
   * - top sign-off
     - FAIL on levels only (28 passed)
     - PASS (29)
   * - top setup, func SS
     - +18.7 ps
     - +18.7 ps (``host1_req_tag[6]`` into partition 1)
   * - top hold, shift FF and func FF
     - +2.2 and +5.0 ps
     - +2.2 and +5.0 ps (``u_bank3.beat_data[72]``)
   * - partition setup, func SS; hold, FF
     - +29.9 and +4.9 ps
     - +29.9 and +4.9 ps
   * - worst slew, top
     - 306.3 ps
     - 306.3 ps (``load_slew32872/A``, limit 320)
   * - IR drop, top VDD and VSS
     - 1.50 and 1.58 %
     - 1.51 % (10.6 mV) and 1.59 % (11.2 mV)
   * - IR drop, partition
     - 0.28 %
     - 0.28 % (1.93 mV)
   * - power at the workload
     - 77.8 mW (top alone), 20.5 mW (partition)
     - 242.0 mW (block), 20.5 mW (partition)
   * - DRC
     - clean
     - clean on 365 of the top's 1,824 windows and 36 of the partition's 154

Own checks
----------

The project's own scripts ran after the top's sign-off and pass: flat
timing in every mode and corner (setup +16.8 ps at func SS, hold +2.4 ps
at shift FF, ``clk_dfi`` insertion 544.2 to 579.5 ps at SS, worst ratio
pair 47.0 ps at SS and 41.0 ps at FF), scan shift through all 72 chains,
the four-state reset runs of both levels, the twelve bench runs on the
routed netlists of both levels, the routed-database checks (top 61,685
cells, SLVT 1.6 % top and 7.3 % block, channels 5.89 to 10.80 um) and the
checked hand-off views of both levels.

Found beside the run
--------------------

- Mutants: the partition's run has three survivors in its control draw
  (17 of 20 caught against a bar of 14), not only the block's two that
  the specification names. They are ``beat_matches`` of the write encoder
  stuck at 1, a constant bit of the symbol port's ``store_next`` under
  reset, and ``prefer_expired`` of the correction queue stuck at 0.
- A bench check on the macros' ``ce_in`` pins, bound into the SRAM
  models, catches both of the block's survivors. Sign-off's design check
  rejects it, since a bench may not reach inside the design, so it was
  not kept.
- The bench's ``rst_dfi`` run passes with the stimulus seed that sign-off
  uses, but with other seeds of the bench's random stimulus it fails on
  the first read of pair 64 after the reset: 5 of 60 seeds (7, 30, 32, 37
  and 57). The cause is not yet known.

Not run
-------

- Crosstalk noise: sign-off has no noise check.
- DRC on the windows that sign-off did not draw.
