.. ============================================================================
.. 2026-12-25_release5.rst   Release run from an empty build (first part)
.. ============================================================================

===============
Run release-5
===============

1 What was run
==============

* Run release-5: ``make signoff PORT_SIGNOFF_ARGS=--release`` at commit
  be75bed, in a fresh clone of the repository whose build folder was empty
  when the run started (01:52). Every stage was built by the run itself.
* The run was stopped at 07:37, 1.5 minutes into the top's sign-off run,
  after top-gds had ended, since the whole command takes longer than the
  working window in which it was started (section 3).
  Each finished stage left its stamp, so ``make signoff`` in the same clone
  and build folder goes on from the first stage that is not built; the
  sign-off runs and the project's checks run again in full. The release
  run is completed by that second start, recorded here once made.
* At commit dc6eebc, after the run had started, ``make signoff`` runs the
  project's checks beside the top's sign-off run (section 4); the running
  make still holds be75bed's recipe.

2 Results so far
================

.. table:: Stages of run release-5 (wall clock, 8 threads)

   ================================ ============= ============================
   stage                            time          result
   ================================ ============= ============================
   partition synthesis to GDS       01:52 - 03:42 detailed route 90 min, 0
                                                  violations
   partition views (3 corners)      03:42 - 03:43 dirchk_port_{slow,typ,fast}
   partition sign-off, --release    03:43 - 04:03 SIGNOFF PASS, 28 passed
                                                  (1,205 s at 4 threads)
   top synthesis to routing         03:43 - 04:49 detailed route 31 min, 0
                                                  violations
   top-eco (two passes)             04:49 - 06:27 98 min; same FLW and DRT lines
                                                  as release-3/4
   top-touch (two passes)           06:27 - 07:30 63 min; same FLW and DRT lines
                                                  as release-4
   top-final, top-gds               07:30 - 07:37 6_final.v byte for byte
                                                  release-4's
   top sign-off run                 07:36 - 07:37 stopped (section 1)
   ================================ ============= ============================

The partition's databases are byte for byte those of runs rebuild-3 to
release-4 (6_final.odb SHA-256 5c700a21099c, 5_route.odb 5d00a8784939),
and its sign-off report gives the same slack, hold-buffer, electrical and
IR items as run release-4's: setup +13.6 ps at SS, functional hold +8.6 /
+9.6 / +4.2 ps and shift hold +6.5 / +6.5 / +2.8 ps at SS / TT / FF.

The top's databases up to the tree (1_synth.odb, 3_place.odb, 4_cts.odb)
are byte for byte release-4's. From global routing on, the ODB files differ
in a few hundred bytes that the DEF does not carry: the routed DEF written
from 5_route.odb is byte for byte release-3's, the route guides are equal,
and the logs of global and detailed routing and of the ECO stage's first
pass print the same lines (FLW and DRT counts, slacks, violations) as
release-3's, paths and run times aside. The SDC that the flow writes lists
the SRAM derates in another order. The touch stage's two passes print
release-4's lines too (after the repair pass: setup +6.0 ps slow, +343.1 ps
fast; hold +17.9 ps slow, +7.9 ps fast, on the flow's estimates), and the
final netlist (touch/6_final.v) is byte for byte release-4's; its SPEF
differs in the date line.

3 Why the run does not fit one working window
=============================================

From an empty build the command takes about 6.5 hours at 8 threads: the
partition 110 minutes (90 of them detailed route), the top to routing 66,
the ECO stage 98, the touch stage 63 to 77, final and GDS 7, the
top's sign-off run 35 and, before commit dc6eebc, the project's checks 25
after it. The partition's sign-off run goes beside the top's flow. Every
stage is pinned at 8 threads, since the results repeat only at a fixed
thread count and both levels' margins were closed at it.

4 Change during the run
=======================

Commit dc6eebc: ``make signoff`` starts the project's checks that read only
the final databases (target checks-layout) beside the top's sign-off run,
and check-top-hold, which reads that run's timing tables, after it. It
changes no stage input.
