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
  the specification named. They are ``beat_matches`` of the write encoder
  stuck at 1, a constant bit of the symbol port's ``store_next`` under
  reset, and ``prefer_expired`` of the correction queue stuck at 0. The
  misuse run now cuts writes by another write and holds queued pairs and
  expired answers together, which catches the first and the third
  (partition control draw 19 of 20 in ``--only bench,coverage,mutants``
  runs, the block's catches unchanged). The second only turns the write
  store's ring, which no port shows (the specification, section
  Verification).
- A bench check on the macros' ``ce_in`` pins, bound into the SRAM
  models, catches both of the block's survivors. Sign-off's design check
  rejects it, since a bench may not reach inside the design, so it was
  not kept.
- The bench's ``rst_dfi`` run passed with the stimulus seed that
  sign-off uses, but failed with 5 of 60 other seeds of the bench's
  random stimulus, on the first read of pair 0x64 after the reset. The
  fault was the bench's. The run holds a read of pair 0x64 over the
  reset and sent it in the first ready cycle, ahead of the rewrite of
  that pair's unacknowledged write, which the integration notes forbid
  (the specification's model case M9). On the failing seeds the reset
  had torn that write: with seed 7 in partition 6 the new data reached
  the DRAM while the entry never reached bank 6, busy with a fill, and
  the model predicted the correction from the new entry. The RTL did
  what the interface states for a ``clk_dfi`` reset.

  Commit 039705e moves the held read to the next pair without a lost
  write and makes the host driver flag a read of a pair whose rewrite is
  still queued. With the test unchanged, that check fired on exactly the
  five failing seeds. With both, ``rst_dfi`` passes all 60 seeds, and
  the other eleven runs pass seeds 1 to 40.

Sign-off again after the bench changes
--------------------------------------

Commits 039705e (the ``rst_dfi`` fault above) and 4842b7f (the two
mutants) change only the bench and the documents, so the databases of the
release run stand. Both whole sign-off runs were made again at 4842b7f in
the same build folder, the top's with ``-j 8`` and the partition's with
``-j 4`` once the top's mutants step had passed, to save time. A first try at 039705e,
with both runs side by side beside two ``--only`` runs of the mutants,
ran out of memory and the kernel stopped the top's run; the partition's
run of that try passed (27 checks).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2039 s
           note: survivor 99 (control): rtl/sc_symbol_port.sv:269: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_symbol_port.store_next (Yosys's $mux, pin B, bit 1 of 2)
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run passed every check but levels, with the same figures as at
71c5132 except power:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5178 s
   PASS  routing      5 of 5 items passed, 5575 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail subchannel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sorachi_ecc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run on the same GDS (SHA-256 ``ba2b6d6ff502518745f6...``)
had ended with ``SIGNOFF PASS`` about 43 minutes before the top's levels check,
but after the top's run had started. The top's run takes the partition's
run as it finds it when it starts: its power check, too, counted the
partition at its Liberty value (77.8 mW for the block) instead of its own
run's 20.53 mW. That run was then the one of commit 039705e, whose bench
differs. Started after the partition's run had ended, ``signoff run
--only levels`` passes (29 s). The runs must therefore follow each other,
as ``make signoff`` orders them, and the top's whole run was started again
at 4842b7f.

The top's whole run at 4842b7f, started after the partition's had ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  ir           2 of 2 items passed, 5056 s
   PASS  routing      5 of 5 items passed, 5740 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sorachi_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the run at 71c5132, power included (242.0 mW
for the block).

The bench on the routed netlists of both levels (``make gate-sim-subchannel
gate-sim-sorachi_ecc``) passes its twelve runs at 4842b7f. The other own
checks do not read the bench and were not repeated.

Not run
-------

- Crosstalk noise: sign-off has no noise check.
- DRC on the windows that sign-off did not draw.
