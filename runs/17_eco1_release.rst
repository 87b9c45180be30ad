Run 17: ``make signoff`` with ECO 1, from a clean clone (release 1.2)
=====================================================================

Run 17 built release 1.1 from a clean clone with an empty build folder, applied ECO 1 to its routed database with
the scripts of commit d71bbdd (trial H of run 16), and judged both layouts. All of it ran on 2026-12-22 at the
flow's 8 threads, in a separate clone with ``HOME`` empty, beside other work on the machine.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Step
     - UTC
     - Outcome
   * - ``git clone`` of commit fca4e65, empty build folder, ``make final ir-sources eco-synth``
     - 00:42 to 03:36
     - Release 1.1 to GDS, the IR feed points and the patched RTL's synthesis. ``6_final.def`` has SHA-1
       b1059417, that of run 14R and of the rebuild from 3dc8ceb: the release 1.1 stages still build run 14's
       layout.
   * - Fast-forward of the clone to commit 103dfd6, then ``make signoff SIGNOFF_FLAGS="--release --record"``
     - 03:36 to 04:56 (exit 2)
     - Between fca4e65 and 103dfd6 only the ECO's scripts, the ``signoff`` recipe of the Makefile, the pending
       list and run 16's record changed; the release 1.1 stages read none of them, and make found them up to date.
   * - ECO stage (``eco/eco1.tcl``)
     - 03:36 to 03:58
     - 43 cells added, 85 changed nets routed; the router's checker left 15, 6, 3 and 0 new markers after rounds
       1 to 4 (17, 7 and 4 nets rerouted in rounds 2 to 4; 103 changed nets in all). Five markers of the
       region-sized check on ``net7735`` (3.96, 80.97 µm, M3) did not show in their own box and were not counted.
       The database's ``6_final.def`` has SHA-1 557cc387, the same as trial H's.
   * - Final report, GDS and ``eco/eco_timing.tcl``
     - 03:58 to 04:16
     - The ECO's paths: setup +374.2 ps at SS, hold +5.1 ps at FF (``cause_clear_held[2]`` SI). The block:
       setup +6.5 ps at SS, hold +5.1 ps at FF.
   * - ``signoff run signoff/shiraz_wdb.toml -j 6`` (sign-off run 10)
     - 04:16 to 04:56
     - ``SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` comparing every figure with release 1.1's row (``reports/run17_signoff_shiraz_wdb.txt``).
   * - Own checks on the ECO's layout, then ``make handoff`` (release 1.2), beside the sign-off runs
     - 04:16 to 04:55
     - ``OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization``: insertion 251.9 ps at SS and 178.2 ps at FF, skew 31.3 and 28.4 ps, port registers within 17.7 and 13.8 ps, every lane at least 6.0 ps inside its window, 54.2% of the L, SLVT 26.3%, all nine chains shifted intact (chains 0 to 4 of 1,312 flops, 5 to 7 of 1,311, chain 8 of 149). ``HANDOFF CHECK PASS: shiraz_wdb_1_2, ...``: most optimistic arc 1.0 ps (``lane0_data[0]``, late clock to output, SS) (``reports/run17_own_checks.txt``, ``reports/run17_model_check.txt``).
   * - ``signoff run signoff/shiraz_wdb_eco1.toml -j 6 --release --record``
     - 04:16
     - ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``: the
       command takes ``--release`` and ``--record`` only in separate runs, so this step judged nothing and
       ``make signoff`` ended with an error.
   * - ``signoff run signoff/shiraz_wdb_eco1.toml -j 8 --record`` in the same clone, by hand: the ECO's step of
       ``make signoff`` with its default flags (sign-off run 11)
     - 04:41 to 05:31
     - ``SIGNOFF PASS shiraz_wdb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``; ``record`` wrote the ECO's 20 figures to ``runs/signoff.csv``, committed in 3524202 (``reports/run17_signoff_eco1.txt``). Among the checks: ``frozen`` 5 of 5, ``goals`` 7 of 7, ``routing`` 6 of 6, ``drc`` 3 of 3, ``equiv``, ``crossings`` 8 of 8, ``slack`` 36 of 36, ``mutants``.
   * - ``signoff run signoff/shiraz_wdb_eco1.toml --release -j 14`` in the same clone at commit 3524202, which adds
       run 11's row of ``runs/signoff.csv`` (sign-off run 12)
     - 05:32 to 06:12
     - ``SIGNOFF PASS shiraz_wdb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with
       ``record`` 22 of 22 against run 11's figures, and nothing pending (``reports/run17_release_eco1.txt``).
       It gave 102 nets rerouted, clock-pin slew 29.5 ps at TT and IR drop 1.72%.

Figures
-------

The frozen figures and timing of the ECO, before (release 1.1, sign-off run 10) and after (sign-off run 11 and the
own checks of run 17). ``nets_rerouted`` comes from sign-off run 12 on the same layout: run 11's ``report.json`` was
emptied when run 12 started in the same folder, and its log gives the main figures only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.1
     - Release 1.2
   * - ``cells_added``
     - at most 80
     - 
     - 43 (12 flops, 31 gates)
   * - ``cells_moved`` (removed, resized)
     - 0
     - 
     - 0 (0, 0)
   * - ``nets_rerouted``
     - at most 602
     - 
     - 102
   * - Setup, worst (ps)
     - not negative
     - +6.5 (SS)
     - +6.5 (SS)
   * - Hold, worst (ps)
     - not negative
     - +5.7 (FF)
     - +5.1 (FF, ``cause_clear_held[2]`` SI)
   * - ECO paths, setup and hold (ps)
     - not negative
     - 
     - +374.2 at SS, +5.1 at FF
   * - Timed endpoints (excepted)
     - 
     - 45,894 (726)
     - 45,942 (742)
   * - Synthesized cells
     - 
     - 54,290
     - 54,406 (patched RTL)
   * - Cell area (µm²)
     - 
     - 8,278.9
     - 8,287.1
   * - Wire length (µm)
     - 
     - 426,070
     - 426,960
   * - Power, sustained workload, TT (mW)
     - 
     - 89.61
     - 89.63
   * - Clock insertion, skew, port registers (ps, SS / FF)
     - 350, 80, 30
     - 251.9 / 178.1, 31.3 / 28.4, 17.7 / 13.8 (run 14)
     - 251.9 / 178.2, 31.3 / 28.4, 17.7 / 13.8
   * - Lanes inside their window (ps)
     - at least 5
     - 6.0
     - 6.0
   * - Utilization of the L, SLVT share
     - 35% SLVT at most
     - 54.2%, 26.3%
     - 54.2%, 26.3%
   * - Router markers, DRC
     - none
     - 0, pass
     - 0, pass

What failed
-----------

- ``make signoff`` ended with an error: it was started with ``SIGNOFF_FLAGS="--release --record"``, which ``signoff``
  refuses in one run, so its ECO sign-off step judged nothing. That step was run by hand in the same clone with
  the Makefile's default flags (``--record``), and the release run followed once the record was committed. The
  rest of ``make signoff`` (the ECO stage, the other sign-off run, the own checks, the hand-off) ran as written.
- Nothing else failed. The release 1.1 stages ran in the clone at fca4e65 and the rest at 103dfd6, not all at one
  commit; the release 1.1 stages' files are the same at both.
