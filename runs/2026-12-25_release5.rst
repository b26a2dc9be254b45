.. ============================================================================
.. 2026-12-25_release5.rst   Release run from an empty build (release 1.0)
.. ============================================================================

===============
Run release-5
===============

1 What was run
==============

Run release-5 is the release run of release 1.0: ``make signoff
PORT_SIGNOFF_ARGS=--release`` in a fresh clone of the repository whose build
folder was empty when the run began, made in two starts in the same clone
and build folder.

* First start, commit be75bed, 01:52 to 07:37: every stage of both levels
  from synthesis to GDS, the partition's views and the partition's sign-off
  run with the release bars. It was stopped by its process group 1.5
  minutes into the top's sign-off run, after top-gds had ended, since the
  whole command takes longer than the working window in which it was
  started (section 4).
* Second start, commit de067ec, 07:59 to 08:43: the same command. Every
  stage printed "up to date" (each stage's stamp is the hash of its inputs,
  and no stage input differs between be75bed and de067ec: the commits
  between them change the Makefile's signoff recipe, the checks' make file,
  runs/, doc/ and the README). It then ran the partition's sign-off with
  the release bars again, the top's whole sign-off run with ``--record``,
  the project's checks on the final databases beside it (target
  checks-layout) and check-top-hold after it.
* After the run, in the same clone: ``make handoff`` (08:00 to 08:03, two
  threads, beside the partition's sign-off run), ``make top-image``,
  ``make top-image IMAGE_RESOLUTION=0.55`` and ``make port-image``; at
  09:21 to 09:27, after a ``git pull`` to commit 1932693 (which changes no
  stage input), ``make handoff`` again, which now also writes the worst
  port arcs of the top's views and the mean clock arrivals of both levels
  for the Integration Notes, section 6.

Every result below comes from that clone's build folder; no file was carried
over from an earlier run.

2 Stages and verdicts
=====================

.. table:: Run release-5 (wall clock, 8 threads per stage)

   ================================ ============= ============================
   step                             time          result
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
   first top sign-off run           07:36 - 07:37 stopped (section 1)
   second start: stages             07:59         all "up to date"
   partition sign-off, --release    07:59 - 08:14 SIGNOFF PASS, 28 passed
   top sign-off run, --record       08:14 - 08:43 SIGNOFF OPEN, 28 passed, open:
                                                  slack (the tool row only)
   checks-layout (beside it)        08:14 - 08:39 every CHECK line PASS
   check-top-hold                   08:43         PASS (3 CHECK lines)
   ================================ ============= ============================

The verdict lines of the second start, as the command printed them:

.. code-block:: text

   SIGNOFF PASS dirchk_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        33 of 36 items passed, 224 s
           fail hold/func/SS: -0.21535 ns (at least 0), lnk7_m2s_rec[16] to u_port7/m2s_rec[16]; 2008 of 12503 endpoints miss [open: tool: ...]
           fail hold/func/TT: -0.15692 ns (at least 0), lnk7_m2s_rec[14] to u_port7/m2s_rec[14]; 2008 of 12503 endpoints miss [open: tool: ...]
           fail hold/func/FF: -0.12808 ns (at least 0), lnk7_m2s_rec[14] to u_port7/m2s_rec[14]; 2008 of 12503 endpoints miss [open: tool: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_verdicts_per_kcycle=1000 synth_cells=24532 die_area_um2=1.1473e+05 core_area_um2=1.1422e+05 cell_area_um2=4241.4 wire_length_um=3.9533e+05 power_mw=148.93 period_ns=1 setup_slack_ns=0.006023 hold_slack_ns=-0.21535 timed_endpoints=25410 exceptions=12 excepted_endpoints=136 max_delays_ns=1 multicycles=5
   SIGNOFF OPEN dirchk_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK hold_share_pct 1.91 <8.0 PASS
   CHECK hold_share_pct 5.20 <10.0 PASS
   CHECK top_hold_without_links_SS_ps 25.3 >=0 PASS
   CHECK top_hold_without_links_TT_ps 14.1 >=0 PASS
   CHECK top_hold_without_links_FF_ps 7.0 >=0 PASS

The bracketed reason is the pending row of signoff/pending, shortened here.
The tool row (``dirchk_top:slack:hold/func/*``) was tried again by this run,
with signoff 1.6d, and stays open: the link inputs are timed from the port
edge against each partition view's own link-tree insertion, by the same
figures as in release-4. Both sign-off runs wrote their figures with
``--record`` (the partition's through the release bars); runs/signoff.csv
came out byte for byte as committed, so the recorded figures of both levels
are those of release-4.

3 Figures
=========

Every figure of the second start equals run release-4's. The partition's
sign-off items and the top's (the slack, electrical, clock, IR, power, DRC,
LVS, mutant and coverage lines, times aside) print the same text, and the
132 CHECK lines of ``make signoff`` are line for line release-4's 132, all
PASS. The main ones:

.. table:: Release 1.0 figures (run release-5)

   ===================================== =================================
   figure                                measured
   ===================================== =================================
   partition sign-off                    SIGNOFF PASS, --release, 28 checks
   partition setup, SS                   +13.6 ps
   partition func hold, SS / TT / FF     +8.6 / +9.6 / +4.2 ps
   partition shift hold, SS / TT / FF    +6.5 / +6.5 / +2.8 ps
   top sign-off                          SIGNOFF OPEN, 28 checks; open:
                                         the tool row
   top func setup, SS                    +6.0 ps
   top func hold without link inputs,    +25.3 / +14.1 / +7.0 ps
   SS / TT / FF (check-top-hold)
   top link inputs, func hold (tool      -215.3 / -156.9 / -128.1 ps,
   row), SS / TT / FF                    2,008 endpoints
   flat func setup, SS / TT / FF         +4.1 / +214.3 / +323.4 ps
   flat func hold, SS / TT / FF          +21.2 / +13.0 / +2.3 ps
   flat shift setup, SS / TT / FF        +390.0 / +535.2 / +610.6 ps
   flat shift hold, SS / TT / FF         +7.8 / +5.6 / +4.2 ps
   flat core_clk skew, SS / TT / FF      76.7 / 72.1 / 77.3 ps
   fab_clk against core_clk, flat,       25.3 / 18.9 / 21.9 ps
   SS / TT / FF
   SRAM lead, flat, SS / TT / FF         35.2-59.0 / 33.5-47.5 / 31.0-47.2
                                         ps
   hold buffers, partition               1,308, 95.4 um2, 1.91 %
   hold buffers, top                     3,024, 220.5 um2, 5.20 %
   SLVT share, partition / top           9.95 % / 11.51 %
   top power (workload)                  148.9 mW
   top cells, synthesized                24,532
   ===================================== =================================

Hand-off views (``make handoff``): the LEF, the Liberty files of SS, TT
and FF, the netlist and the SDC files of both levels are byte for byte
those that release-4's build folder holds; the GDS files differ only in
their write dates (BGNLIB and BGNSTR records, every other record equal,
read with a record-by-record comparison) and the SPEF files only in their
``*DATE`` line. The insertion table that the views give
(scripts/view_insertion.py) is release-4's.

The layout pictures of both levels (runs/images/dirchk_top_release5.png,
its small copy, and runs/images/dirchk_port_release5.png) were drawn from
this run's final databases; the top's are byte for byte release-4's.

3.1 Cells by kind
-----------------

The placed cells of each level's final database of this run were counted by
kind with ``CHECK_ODB=<6_final.odb> openroad -no_init -exit
scripts/cell_kinds.tcl``, committed with this section, which names each instance
by its prefix and fails on one of no known kind (seen on a copy of the
partition's database with one added instance named oddcell1: exit 1). Its
placed count equals the sign-off command's at both levels.

.. table:: Placed cells by kind, run release-5

   ================================================ =========== ===========
   kind                                             top         partition
   ================================================ =========== ===========
   synthesized                                      24,532      24,438
   buffers removed at floorplan (RSZ-0026)          -1,914      -1,460
   cells named by synthesis in the final database   22,620      22,977
   hold buffers                                     3,024       1,308
   port buffers (input, output)                     2,286       382
   repair buffers (place, wire, rebuffer, others)   2,630       821
   clock cells (tree, loads, root and ECO delays)   1,159       1,658
   scan buffers                                     38          18
   placed cells                                     31,757      27,164
   ================================================ =========== ===========

Synthesized less removed gives 22,618 and 22,978; the difference of +2 and
-1 to the names counted in the final database was not traced (the flow
also inserts 10 and 9 tie cells). At the top the repair buffers are 2,238
of the placement step's repair, 327 wire buffers, 32 rebuffers, 19 slew
buffers, 12 clones and two of the ECO; its clock cells are 471 tree
buffers, 322 dummy loads, 170 of the ECO's clock step, 139 scan_clk, 14
fab_clk and 7 core_clk root delays, 23 delay buffers and 13 SRAM clock
buffers. Against run top-routed-3's 35,617 placed cells, the hold buffers
fell from 7,453 to 3,024.

4 Why the run spans two starts
==============================

From an empty build the command takes about 6.5 hours at 8 threads: the
partition 110 minutes (90 of them detailed route), the top to routing 66,
the ECO stage 98, the touch stage 63 to 77, final and GDS 7, the top's
sign-off run 29 to 35 and the project's checks 25 beside it (since commit
dc6eebc). The partition's sign-off run goes beside the top's flow. Every
stage is pinned at 8 threads, since the results repeat only at a fixed
thread count and both levels' margins were closed at it. The second start
rebuilt nothing: the stamps make a stopped release run go on from its first
unbuilt stage, and the sign-off runs and checks ran again in full.

5 Not run or not closed
=======================

* The top is not signed off: SIGNOFF OPEN on the tool row
  ``dirchk_top:slack:hold/func/*`` (signoff/pending). make check-flat-timing
  and make check-top-hold stand in for it and pass (section 3).
* ``signoff run --release`` was run on the partition only, since the top
  has an open row.
* The exit status of ``make signoff`` in the second start was not kept; the
  log ends with check-top-hold's three PASS lines and holds no make error.
