.. ============================================================================
.. 2026-12-24_release4.rst   Release run with the touch-up stage
.. ============================================================================

===============
Run release-4
===============

1 What was run
==============

* Run release-4: ``make signoff PORT_SIGNOFF_ARGS=--release`` in the clone
  of runs rebuild-3 and release-3, whose build folder began empty at commit
  721dcec. It was started at commit 4a12a88; before its checks step the
  clone was brought to commit 5f1939c, which changes only the flat timing
  check (section 4) and documents, so every file that the run read is that
  of 5f1939c. The partition (synthesis to GDS), its views and the top up to
  the ECO stage came from runs rebuild-3 and release-3: their stage inputs
  are unchanged, and every one of those stages reported "up to date". The
  run built the new stage top-touch (21:15 to 22:32, 77 minutes at 8
  threads), the final report and the GDS (to 22:39), ran the partition's
  sign-off with the release bars beside the top's flow, the top's sign-off
  with ``--record`` (35 minutes), then ``make -k checks``; it ended at
  23:45 with exit status 0.
* A first start at commit 5429b8b (scan_out budget 20 ps stricter) was
  stopped at 21:13, in the touch step's detailed route, to take the budget
  of commit 4a12a88; nothing of it was kept.
* ``make handoff`` and ``make top-image`` (twice, the second with
  IMAGE_RESOLUTION=0.55) in the same build at commit 5f1939c.

2 Changes before the run
========================

.. table:: Changes and their reasons

   ========= ==================================================================
   commit    change
   ========= ==================================================================
   5429b8b   Stage top-touch between top-eco and top-final (flow/top.mk): an
             extraction of the ECO result; flow/dirchk_top/eco_touch.tcl on
             it (resize the buffers that drive each bank SRAM clock pin
             alone, move a still late tap one tree level up, repair the
             scan_out ports' shift hold on the extracted parasitics against
             a stricter budget, detailed route whenever a cell changed);
             then, on the touched result's own extraction, the ECO stage's
             repair pass without its clock step. Final, GDS, sign-off,
             checks and hand-off read the touch variant. For the SRAM leads
             of run release-3 (61.2 ps at SS, 24.7 ps at FF).
   4a12a88   ECO_SCAN_OUT_HOLD 100 ps (was 20): on run release-3's ECO
             result the flow's SDC gave scan_out[72] +67 ps of shift hold
             at FF and the flat check -14.7 ps once it timed the registers
             behind clock gates (section 4), some 82 ps apart.
   5f1939c   Flat timing check: the kit's SEQ Liberty read without the
             clock gates' falling-arc condition, the mode's unconstrained
             endpoints counted (none allowed), the worst endpoint of each
             check named and a missed path printed in full (section 4).
   ========= ==================================================================

3 Results
=========

Sign-off figures are the command's (build/signoff/LEVEL/report.json), the
clock figures ``make check-clocks-top``, the flat figures
``make check-flat-timing``, the shares ``make check-hold-share`` and
``make check-vt-share``, all from the ``make signoff`` of run release-4.
Every one of the 132 CHECK lines of its ``make -k checks`` step reads PASS.

.. table:: Partition, run release-4 (same routed database as runs release-2 and release-3)

   ============================== ==============================================
   figure                         value
   ============================== ==============================================
   verdict                        SIGNOFF PASS with --release, 28 checks
   func setup / hold, SS          +13.6 / +8.6 ps
   func hold TT / FF              +9.6 / +4.2 ps
   shift hold SS / TT / FF        +6.5 / +6.5 / +2.8 ps
   hold buffers                   1,308, 95.4 um2, 1.91 %
   SLVT share                     9.95 %
   ============================== ==============================================

.. table:: Top before and after

   ================================ ======================== ========================
   figure                           release-3                release-4
   ================================ ======================== ========================
   sign-off verdict                 OPEN, 28 passed; open:   OPEN, 28 passed; open:
                                    slack (tool row only)    slack (tool row only)
   func setup SS / TT / FF          +3.8 / +213.9 / +323.0   +6.0 / +214.3 / +323.4
   func hold w/o link inputs        +25.3 / +14.1 / +7.0     +25.3 / +14.1 / +7.0
   SS / TT / FF (check-top-hold)
   link inputs, func hold SS / TT   -215.3 / -156.9 /        -215.3 / -156.9 /
   / FF (tool row)                  -128.1                   -128.1
   shift setup SS                   +586.7                   +586.7
   shift hold SS / TT / FF          +24.4 / +14.1 / +7.0     +24.5 / +14.1 / +7.0
   scan_out[72] output hold, FF     +67.3                    +90.3
   clock slew at TT                 35.4 ps                  35.4 ps
   static IR drop, worst rail       0.85 % (VSS), VDD 0.60 % 0.85 % (VSS), VDD 0.60 %
   router, DRC, LVS                 0, pass, pass            0, pass, pass
   hold buffers, area, share        3,006, 219.1 um2, 5.17 % 3,024, 220.5 um2, 5.20 %
   SLVT share                       11.52 %                  11.51 %
   cell area                        4,240.2 um2              4,241.4 um2
   placed cells                     31,739                   31,757
   power (sign-off, TT)             148.9 mW                 148.9 mW
   core_clk insertion / skew, SS    561.8 / 73.9 ps          561.8 / 71.7 ps
   core_clk insertion / skew, FF    361.0 / 77.3 ps          361.0 / 77.3 ps
   fab_clk against core_clk SS / FF 21.8 / 21.7 ps           20.1 / 21.9 ps
   SRAM leads SS                    44.6 to 61.2 ps (FAIL)   35.2 to 59.0 ps
   SRAM leads TT (flat)             32.1 to 53.9 ps          33.5 to 47.5 ps
   SRAM leads FF                    24.7 to 51.5 ps (FAIL)   31.0 to 47.2 ps
   partition core_clk pins, SS      351.1 to 373.5 ps        353.0 to 373.4 ps
   flat func setup SS / TT / FF     +3.8 / +213.9 / +323.0   +4.1 / +214.3 / +323.4
   flat func hold SS / TT / FF      +21.2 / +13.0 / +2.3     +21.2 / +13.0 / +2.3
   flat shift hold SS / TT / FF     +7.8 / +5.5 / -6.7 (1)   +7.8 / +5.6 / +4.2
   flat unconstrained endpoints     not counted (1)          0 in each mode and corner
   flat core_clk skew SS / TT / FF  79.0 / 72.1 / 77.3 ps    76.7 / 72.1 / 77.3 ps
   flat fab against core SS/TT/FF   \-                       25.3 / 18.9 / 21.9 ps
   ================================ ======================== ========================

(1) Release-3's flat shift figures left 49,204 endpoints untimed (section
4); with the corrected check, release-3's final views read -8.3 / -14.1 /
-14.7 ps at SS / TT / FF, on scan_out[72] alone.

The stage's own lines (logs 5_9_touch and 5_11_touch_repair):

.. code-block:: text

   [INFO FLW-0991] touch u_dir_b3_s0.u_macro/clk: leads slow 61.2, fast 48.3 ps, cost 76.4 -> 1.9 with eco_clk_fine_8_12440 BUFx6f_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_R
   [INFO FLW-0997] touch: scan_out hold 100 ps stricter on 79 ports, 4 hold buffers added
   [INFO FLW-0994] touch u_dir_b1_s0.u_macro/clk: tap moved up, cost 181.1 -> 9.1 (predicted) with sram_clk_u_dir_b1_s09662 moved from clknet_3_6_1_core_clk_root_regs to clknet_3_6_0_core_clk_root_regs, ...
   [INFO FLW-0992] touch: 12 buffers resized, 3 taps moved, 3 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0962] ECO cells: 14 added, 2 resized, 0 removed
   [INFO FLW-0963] 32 nets lose their wires and are routed again
   [INFO FLW-0960] after the ECO, slow: worst setup 6.0 ps, worst hold 17.9 ps
   [INFO FLW-0960] after the ECO, fast: worst setup 343.1 ps, worst hold 7.9 ps

The resized buffers' nets had already lost their wires when the cells
changed, so FLW-0992 counts only the three nets that the tap moves changed;
the detailed route (26 minutes at 8 threads, twice: once after the touch,
once after the repair pass) routes them all, and the sign-off routing and
LVS checks find 0 open nets of 36,083.

Sign-off's slack lines of the top (shift mode and the tool row):

.. code-block:: text

   setup/func/SS     pass  0.006023 ns, ...g_leaf_order.take_a_last$_DFF_P_/QN to ...g_middle[1].u_node.out_event[28]...
   hold/func/SS      fail  -0.21535 ns, lnk7_m2s_rec[16] to u_port7/m2s_rec[16]; 2008 of 12503 endpoints miss [open: tool: ...]
   hold/shift/FF     pass  0.007035 ns, u_port4/evt_data[68] to u_engine.u_merge.bound_ts[182]$_DFFE_PP_/D
   output_hold/shift/FF pass 0.090342 ns, u_engine.u_merge.idle_count[58]$_SDFFE_PP0N_/QN to scan_out[72]

The SRAM leads per bank (make check-clocks-top, SS): bank registers at
548.6 / 545.2 / 549.1 / 548.9 ps on average, their SRAM pins at 491.6 to
498.3, 506.4 to 510.0, 490.1 to 503.5 and 499.9 to 506.1 ps. The largest
lead, 59.0 ps at SS, lies 1.0 ps inside the 60 ps bound.

The layout picture of the routed top (power, signal wires and fill hidden;
partitions, the two SRAM columns, the spine's cells and the clock nets):
runs/images/dirchk_top_release4.png, and a small copy for the README.

4 The flat check's clock gates
==============================

Reading the flat shift-mode miss of run release-3 in full (the check now
prints it) showed the budget's reference pin,
u_port6/g_counter[7].u_counter.gray[27]/CLK at 531.4 ps at FF, against the
flow's u_engine.g_bank[1].u_bank.b2_pend_pick_buffer[9]/CLK, and that only
3 of the 79 scan_out ports had a timed path at all. The others' last
registers sit behind the kit's clock gates (ICG cells), whose falling
output arc carries the condition (ENA) + (!ENA * SE); OpenSTA applies it to
the rising edge too, so with SE held at 1 in shift mode the gate passes no
rising edge and every register behind it is untimed. OpenSTA's
check_setup counted 49,204 unconstrained endpoints in shift mode at FF on
release-3's final views. The sign-off command times such registers (signoff
help closing, asap7), and its shift hold passed; the project's flat check
did not time them.

.. table:: Flat shift hold on run release-3's final views (ps)

   ============================================== ======= ======= =======
   check                                          SS      TT      FF
   ============================================== ======= ======= =======
   kit's SEQ Liberty as shipped (49,204 untimed)  +7.8    +5.5    -6.7
   SEQ Liberty without the condition (0 untimed)  -8.3    -14.1   -14.7
   ============================================== ======= ======= =======

Every miss of the second row was scan_out[72] alone (TNS equal to WNS).
The flat check now reads the mended copies and fails on any unconstrained
endpoint; on the shipped views it fails with
``CHECK flat_unconstrained_endpoints_shift_ff 49204.0 <=0 FAIL``
(doc/checks.rst, runs on broken inputs). The gap of about 82 ps at FF
between the flow's budget reference and the flat check's set the touch
stage's ECO_SCAN_OUT_HOLD of 100 ps; with it, run release-4 reads +7.8 /
+5.6 / +4.2 ps flat, and its worst shift-hold endpoints now lie inside the
partitions.

5 Classes of the closure, as they stand
=======================================

.. table:: Classes, cause, fix, before and after

   ===================== ============================== ============================== =====================
   class                 cause                          fix                            before -> after
   ===================== ============================== ============================== =====================
   SRAM clock lead       ECO fine step set each SRAM    stage top-touch on the routed, 61.2 SS / 24.7 FF ->
                         pin on placement estimates;    extracted result: resize the   35.2 to 59.0 SS,
                         routed leads up to 23.7 ps     pin's own buffers, move a late 31.0 to 47.2 FF
                         off                            tap one tree level up          (closed)
   flat shift hold       flat budget reference ~82 ps   scan_out hold repaired 100 ps  -14.7 FF (timed) ->
                         later than the flow's; gated   stricter in the touch stage;   +4.2 FF (closed)
                         registers untimed in the flat  flat check times gated
                         check                          registers
   link inputs' hold     sign-off port budgets count    none in the design: tool row;  -215.3 SS (open,
   (tool row)            from the top's own registers,  make check-top-hold and flat   tool)
                         which lnk_clk0-7 do not reach  check stand in
   ===================== ============================== ============================== =====================

6 After the run
===============

Commit ba034ae moved the detailed route and fill that eco.tcl and
eco_touch.tcl each wrote into shared procedures (flow/dirchk_top/
eco_route.tcl). Both steps of the touch stage were then run by hand with the
new scripts, in the flow's run target at 8 threads on run release-4's ECO
result and extractions: the touch step's database and the repair pass's
database are byte for byte those of the stage (SHA-256 085b8b5c31e8 and
4f0b6139132c), so the refactor changes no result. The ECO stage itself was
not rerun with it.

7 Not done
==========

* The top is not signed off: its one open item is the tool row on the link
  inputs' functional hold (signoff/pending). Every project check passes.
* The run is not from an empty build: the partition and the top up to the
  ECO stage were built in this clone's build folder from empty at commit
  721dcec (run rebuild-3) and the ECO stage at commit afb54d1 (run
  release-3), with the same stage inputs as now. A ``make signoff`` from a
  clean checkout at the current commit has not been run.
* The SRAM lead at SS, 59.0 ps, lies 1.0 ps inside its bound; the partition's
  shift hold at FF, +2.8 ps, and the top's functional hold at FF without
  the link inputs, +7.0 ps, are the thinnest margins.
