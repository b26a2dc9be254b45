.. ============================================================================
.. 2026-12-24_release3.rst   Release run at both corners' clock step
.. ============================================================================

=========================================
Run release-3, trials touch-1 and touch-2
=========================================

1 What was run
==============

* Run release-3: ``make signoff PORT_SIGNOFF_ARGS=--release`` at commit
  afb54d1 in the clone of run rebuild-3, whose build folder began empty at
  commit 721dcec. The partition (synthesis to GDS), its views and the top
  from synthesis to routing came from run rebuild-3; their stage inputs are
  the same at afb54d1, and every one of those stages reported "up to date".
  The run built the top's ECO stage (the clock step of trial clock-fine-1,
  section 2), the final report and the GDS, ran the partition's sign-off
  with the release bars beside the top's flow, the top's sign-off with
  ``--record`` once the partition's had ended, then ``make -k checks``.
  The ECO stage took 96 minutes at 8 threads (15:10 to 16:46), the whole
  top sign-off 35 minutes.
* ``make handoff`` in the same build at commit 3505345 (the flow files of
  afb54d1) wrote the views of both levels.
* Trial touch-1: a touch-up stage after the ECO (commits 0d73a1d and
  0ef4f3b), first in sessions of its own on run release-3's ECO result,
  then as a stage in the same build; it was stopped and taken out again
  (section 4). The build's ECO result, final databases and GDS are those of
  run release-3; the trial wrote only its own variant folder.

2 Changes before the run
========================

.. table:: Changes and their reasons

   ========= ==================================================================
   commit    change
   ========= ==================================================================
   afb54d1   ECO clock step at both loaded corners, with SRAM pins out of the
             rounds, partition pins buffered in the rounds only when 1.4
             steps early, and a fine step for the 12 bank SRAMs, the log
             SRAM and the 8 partition core_clk pins (Top Floorplan, section
             8.1): for the fab-to-core miss (42.4 ps), the SRAM leads at FF
             (17.5 ps) and the spread of the partition pins (31.1 ps at SS)
             of run top-eco-3.
   ========= ==================================================================

3 Results
=========

Sign-off figures are the command's (build/signoff/LEVEL/report.json), the
clock figures ``make check-clocks-top``, the flat figures
``make check-flat-timing``, the shares ``make check-hold-share`` and
``make check-vt-share``, all from the ``make signoff`` of run release-3.

.. table:: Partition, run release-3

   ============================== ==============================================
   figure                         value
   ============================== ==============================================
   verdict                        SIGNOFF PASS with --release, 28 checks
   func setup / hold, SS          +13.6 / +8.6 ps (same routed database as
                                  run release-2)
   shift hold, FF                 +2.8 ps
   hold buffers                   1,308, 95.4 um2, 1.91 %
   SLVT share                     9.95 %
   ============================== ==============================================

.. table:: Top before and after

   ================================ ======================== ========================
   figure                           release-2 (top-eco-3)    release-3
   ================================ ======================== ========================
   sign-off verdict                 FAIL, 27 passed (levels  OPEN, 28 passed; open:
                                    ran before the           slack (the tool row
                                    partition's report)      only)
   func setup SS / TT / FF          +5.5 / +216.8 / +326.0   +3.8 / +213.9 / +323.0
   func hold w/o link inputs        +25.3 / +14.1 / +7.1     +25.3 / +14.1 / +7.0
   SS / TT / FF (check-top-hold)
   link inputs, func hold SS / TT   -215.3 / -156.9 /        -215.3 / -156.9 /
   / FF (tool row)                  -128.1                   -128.1
   shift setup SS                   +586.8                   +586.7
   shift hold SS / TT / FF          +23.9 / +14.1 / +7.1     +24.4 / +14.1 / +7.0
   clock slew at TT                 35.5 ps                  35.4 ps
   static IR drop, worst rail       0.84 %                   0.85 % (VSS), VDD 0.60 %
   router, DRC, LVS                 0, pass, pass            0, pass, pass
   hold buffers, area, share        3,397, 247.6 um2, 5.79 % 3,006, 219.1 um2, 5.17 %
   SLVT share                       11.33 %                  11.52 %
   cell area                        4,276.2 um2              4,240.2 um2
   placed cells (VT count)          32,150                   31,739
   power (sign-off, TT)             80.5 mW                  148.9 mW (1)
   core_clk insertion / skew, SS    562.3 / 69.9 ps          561.8 / 73.9 ps
   core_clk insertion / skew, FF    360.1 / 61.8 ps          361.0 / 77.3 ps
   fab_clk against core_clk SS / FF 42.4 / 25.3 ps           21.8 / 21.7 ps
   SRAM leads SS                    38.8 to 56.1 ps          44.6 to 61.2 ps
   SRAM leads TT (flat)             25.0 to 43.3 ps          32.1 to 53.9 ps
   SRAM leads FF                    17.5 to 41.8 ps          24.7 to 51.5 ps
   partition core_clk pins, SS      345.0 to 376.1 ps        351.1 to 373.5 ps
   flat func setup SS / TT / FF     -18.5 / +216.8 / +326.0  +3.8 / +213.9 / +323.0
   flat func hold SS / TT / FF      +21.2 / +13.0 / +3.6     +21.2 / +13.0 / +2.3
   flat shift hold SS / TT / FF     +7.2 / +5.1 / -7.0       +7.8 / +5.5 / -6.7
   flat core_clk skew SS / TT / FF  78.4 / 60.9 / 61.8 ps    79.0 / 72.1 / 77.3 ps
   ================================ ======================== ========================

(1) The sign-off command now counts each of the eight partitions with the
8.584 mW of its own run ("each dirchk_port counts with the 8.584 mW of its
own run"); in run release-2 the top's run started before the partition's
report existed.

The ECO stage's own lines (logs 5_5_eco and 5_7_eco_repair):

.. code-block:: text

   [INFO FLW-0977] 157 core_clk buffers, 30 fine-step trials and 24 scan_clk buffers inserted
   [INFO FLW-0979] predicted, slow: SRAM leads ... 36.1 to 53.4 (u_dir_b3_s0 37.5)
   [INFO FLW-0979] predicted, fast: SRAM leads ... 24.6 to 42.7 (u_dir_b1_s0 26.3)
   [INFO FLW-0962] ECO cells: 583 added, 31 resized, 0 removed
   [INFO FLW-0963] 1175 nets lose their wires and are routed again
   [INFO FLW-0960] after the ECO, slow: worst setup -11.9 ps, worst hold 7.6 ps
   [INFO FLW-0962] ECO cells: 222 added, 2 resized, 0 removed
   [INFO FLW-0963] 448 nets lose their wires and are routed again
   [INFO FLW-0960] after the ECO, slow: worst setup 3.8 ps, worst hold 21.0 ps
   [INFO FLW-0960] after the ECO, fast: worst setup 342.7 ps, worst hold 7.0 ps

(The FLW-0979 lines are shortened here to their range and one pin.)

Project checks that fail on run release-3 (``make -k checks``):

.. code-block:: text

   CHECK clock_sram_lead_max_ss_ps 61.2 <=60 FAIL
   CHECK clock_sram_lead_min_ff_ps 24.7 >=28 FAIL
   CHECK flat_clock_sram_lead_max_ss_ps 61.2 <=60 FAIL
   CHECK flat_clock_sram_lead_min_ff_ps 24.7 >=28 FAIL
   CHECK flat_hold_wns_shift_ff_ps -6.7 >=0 FAIL
   CHECK flat_hold_tns_shift_ff_ps -6.7 >=0 FAIL

Every other check of ``make checks`` passes, among them
clock_fab_core_crossing_ss_ps 21.8, flat_setup_wns_func_ss_ps 3.8,
hold_share_pct 5.17, top_hold_without_links_FF_ps 7.0.

Causes of the misses:

* SRAM leads: the fine step judges the cells and buffers that it gives an
  SRAM clock pin on placement estimates of the nets that they change, and
  the routed wires differ. u_dir_b3_s0 (tap BUFx12 resized to BUFx4, a
  BUFx6f added at the pin) leads its bank by 61.2 ps at SS where the step
  predicted 37.5 ps. u_dir_b1_s0 leads by 24.7 ps at FF (26.3 ps
  predicted), with no cell among the twelve that makes its pin earlier.
* Flat shift hold at FF: one endpoint, -6.7 ps (TNS -6.7 ps). The check
  does not name its endpoint in this run; in run release-2 the same check
  found -7.0 ps on u_engine.u_merge.idle_count[58] to scan_out[72], whose
  shift-mode budget the flat check counts from the mean scan_clk arrival
  over both levels' registers, and the top's sign-off passes that output
  (output hold in shift, FF, +67.3 ps). Not analysed further.

The layout picture of the routed top (power, signal wires and fill hidden;
partitions, the two SRAM columns, the spine's cells and the clock nets):
runs/images/dirchk_top_release3.png, and a small copy for the README.

4 Trial touch-1
===============

A stage after the ECO that sets the bank SRAMs' leads on the routed,
extracted result (flow/dirchk_top/eco_touch.tcl in commit 0ef4f3b): each
bank SRAM pin outside 32 to 56 ps at a loaded corner has the buffers that
drive it alone tried in the fine step's twelve cells on the extracted
parasitics; a pin still late has its tap buffer moved one tree level up,
judged on placement estimates; the scan_out ports' shift-mode hold is
repaired against a budget 20 ps stricter, for the flat check's miss; the
changed cells are legalized and their nets routed again.

Findings, from sessions on run release-3's ECO result and from the stage:

.. table:: Touch-1 predictions (cost in eco_clock.tcl's terms, ps)

   ============== ======================== ================================================
   pin            leads SS / FF (session)  change and cost
   ============== ======================== ================================================
   u_dir_b3_s0    61.2 / 48.3              fine buffer BUFx6f_SL to BUFx6f_R: 76.4 -> 1.9
   u_dir_b3_s1    59.8 / 47.0              fine buffer BUFx6f_SL to BUFx6f_R: 58.6 -> 4.6
   u_dir_b1_s0    46.0 / 22.9              no cell helps; tap moved up: 181.1 -> 9.1
   u_dir_b1_s1    48.3 / 29.3              no cell helps; tap moved up: 70.8 -> 9.8
   u_pend_b1      49.9 / 25.1              no cell helps; tap moved up: 146.3 -> 11.1
   ============== ======================== ================================================

* The session's leads differ from the clock check's by up to 1.8 ps (it
  reads the flow's SDC and scenes).
* In the first session (resizes only), the detailed route of the 9 changed
  nets took 3,125 s at 4 threads, and the session then stopped with a Tcl
  error after check_placement (``invalid command name "u_port7/core_clk"``),
  not traced.
* In the stage, the scan_out hold repair ran after the tap moves, on
  placement estimates, and found 543 hold misses (worst -56.0 ps at bank
  3), adding 537 buffers where the extracted figures had none; and the
  stage decided on the detailed route by the wires that it destroyed,
  found none to destroy, and skipped it, which would have left the changed
  nets without routes. The stage was stopped in its repair pass and taken
  out of the flow (commit 3505345).
* Trial touch-2: flow/dirchk_top/eco_touch.tcl as committed with this
  record (the script of commit 0ef4f3b with two changes: the scan_out hold
  repair on the extracted parasitics, before the tap moves, and the
  detailed route whenever a cell changed), not a stage of the flow, run by
  hand in the flow's run target at 8 threads, as the ECO stage calls it,
  with ECO_ODB and ECO_SDC from run release-3's eco variant and ECO_SPEF
  its extraction by eco_extract.tcl. Its resizes and tap moves were those
  of the table above (8 buffers resized, 3 taps moved). The repair found no
  hold miss (``RSZ-0033 No hold violations found``) with the scan_out
  budgets 20 ps stricter, since the flow's SDC gives that output +67 ps of
  shift hold at FF, as sign-off does (output hold in shift, FF, +67.3 ps on
  scan_out[72]): the flat check's -6.7 ps comes from a budget reference
  some 74 ps apart from the flow's, and a repair against the flow's SDC
  does not reach it. The detailed route took 1,514 s and ended with 0
  violations. The result, extracted by eco_extract.tcl and measured by
  ``make check-clocks-top`` (CHECK_TOP_DIR set to the trial's folder) and
  by a session of the flow's worst slacks, gave:

  .. table:: Trial touch-2, routed and extracted

     ============================== ================= =================
     figure                         release-3         touch-2
     ============================== ================= =================
     SRAM leads SS                  44.6 to 61.2 ps   35.0 to 58.8 ps
     SRAM leads FF                  24.7 to 51.5 ps   30.8 to 47.1 ps
     core_clk skew SS / FF          73.9 / 77.3 ps    71.7 / 77.2 ps
     fab_clk against core_clk SS/FF 21.8 / 21.7 ps    20.2 / 22.0 ps
     flow setup SS, hold FF         +3.8 / +7.0 ps    +3.8 / +6.3 ps
     ============================== ================= =================

  Every check of make check-clocks-top passes on it. It was not signed
  off, nor timed flat, nor through the final stage, so it is not a layout
  of the project; the ECO stage's second repair pass was not run after it.
* What a stage needs next: touch-2's script as a stage between the ECO and
  the final stage, the repair pass after it, and for the flat shift hold a
  budget taken from the flat check's own reference.

5 Not done
==========

The SRAM leads and the flat shift hold stay open on the project's layout
(signoff/pending rows clock_tree and flat_timing); trial touch-2 closed the
SRAM leads on a copy that is not the project's layout. The top is not signed off: its one open item
is the tool row on the link inputs' functional hold.
