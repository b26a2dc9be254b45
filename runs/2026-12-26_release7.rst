.. ============================================================================
.. 2026-12-26_release7.rst   Release run of release 1.1
.. ============================================================================

===============
Run release-7
===============

1 What was run
==============

Run release-7 is the release run of release 1.1: ``make signoff`` (the
partition's sign-off with ``--record``) in a fresh clone of the repository at
commit c4ee19b, whose build folder was empty when the run began (2026-12-25,
21:50). The partition's flow carries the fixes of commit 7431540 for the
four failures of run release-6 (runs/2026-12-25_release6.rst): the frozen
die, the slew margin, the shift budgets of the data inputs and the route
repair stage. After the partition's sign-off run, in the same clone and
build folder, ``signoff run signoff/dirchk_port.toml --release -j 4`` ran
the release bars (00:09 to 00:29), and the project's partition checks were
run by make (check-outline-port, check-clocks-port, check-scan-shift-port,
check-hold-share and check-vt-share on the partition alone).

Every result below comes from that clone's build folder. The top's flow
stopped in its ECO stage in the first and second starts (section 8); the
third start, at commit fa302fd, built it to GDS and ran both levels'
sign-off runs and the project's checks (sections 8 to 12). The power goal
is met at the top (98.41 mW against at most 134), but five project checks
fail on the fab_clk timing that the touch-up set (section 11), so release
1.1 is not shipped from this run.

2 Stages and verdicts
=====================

.. table:: Run release-7, partition (wall clock, 8 threads per stage)

   ================================ ============= ============================
   step                             time          result
   ================================ ============= ============================
   partition synthesis to tree      21:50 - 21:59 hold repair at the tree: 779
                                                  endpoints, 1,335 buffers
   partition global route and       21:59 - 23:48 global route 0 overflow;
   detailed route                                 detailed route 102 min, 0
                                                  markers from round 10 of 20
   port-repair                      23:48 - 23:49 0 markers read, database
                                                  passed on unchanged
   partition finish and GDS         23:49 - 23:51
   partition views (3 corners)      23:51 - 23:52 one ORFS session a corner
   partition sign-off, --record     23:52 - 00:08 SIGNOFF PASS, 27 passed
                                                  (record not compared)
   partition sign-off, --release    00:09 - 00:29 SIGNOFF PASS, 28 passed;
                                                  record 16 of 16 items
   top synthesis to tree            23:52 - 00:12 13 SRAM clock gates taken
                                                  off the tree and hung on it
   ================================ ============= ============================

3 Partition Figures
===================

.. table:: Partition figures, release 1.0 (run release-5) and release 1.1 (run release-7)

   ===================================== ==================== ====================
   figure                                release-5            release-7
   ===================================== ==================== ====================
   sign-off, release bars                SIGNOFF PASS, 28     SIGNOFF PASS, 28
   power at the workload (TT)            8.584 mW             5.446 mW
   func setup, SS / TT / FF              +13.6 / - / - ps     +5.2 / +84.8 /
                                                              +124.2 ps
   func hold, SS / TT / FF               +8.6 / +9.6 / +4.2   +10.8 / +11.2 /
                                         ps                   +3.6 ps
   shift setup, SS                       +484 ps              +452.5 ps
   shift hold, SS / TT / FF              +6.5 / +6.5 / +2.8   +7.8 / +9.2 / +3.6
                                         ps                   ps
   IR drop, VDD / VSS                    0.37 %               0.371 % / 0.363 %
   clock slew, TT                        \-                   27.6 ps (60)
   lnk_clk insertion / skew, SS          314 / 28.5 ps        329.7 / 52.9 ps
   lnk_clk insertion / skew, FF          \-                   191.1 / 32.9 ps
   core_clk insertion / skew, SS         196 / 12.2 ps        195.5 / 11.0 ps
   hold buffers                          1,308, 95.4 um2,     1,617, 117.9 um2,
                                         1.91 %               2.33 %
   SLVT share                            9.95 %               7.89 %
   cells synthesized                     24,438               24,866
   utilization with tree and hold        63.2 %               63.65 %
   buffers
   die                                   158.436 x 52.920 um  158.436 x 52.920 um
                                         (8,384.4 um2)        (8,384.4 um2)
   mutants, all / control                28 of 30 / 19 of 20  27 of 30 / 19 of 20
   coverage, lines / branches            \-                   99.39 % / 99.12 %
   scan chains flushed                   9                    9 (963 shift cycles)
   ===================================== ==================== ====================

A dash marks a figure that release-5's record does not give. The "func
setup" of release-5 is the SS figure of its record; the sign-off run's other
corners were not copied into it.

Not spent: the partition's shift hold at FF, +2.8 ps in release 1.0, is
+3.6 ps. Spent: functional setup at SS fell from +13.6 to +5.2 ps, on
cnt_sel[1] to u_readout.block_suffix_q[0], a counter-select input path that
the power change does not touch; functional hold at FF fell from +4.2 to
+3.6 ps, on u_tracker.alloc_held_l3 to the scan input of
u_events.s2m_valid_l3. Both stay positive. The lnk_clk skew at SS rose from
28.5 to 52.9 ps (bound 80 ps), because the seven new record gates put their
registers behind a gate whose branch the tree builder balances coarsely;
the insertion is 329.7 ps against the 350 ps plan.

4 Partition Power
=================

The power tables below come from scripts/power_table.py on each run's
power/instances.tsv with its final netlist; each total equals the run's
power_mw.

.. table:: Partition power by kind (mW, sign-off command, TT, workload)

   ================================================ ========= =========
   kind                                             release-5 release-7
   ================================================ ========= =========
   registers lnk_clk, free-running clock            2.41      1.08
   clock tree lnk_clk                               1.94      1.45
   combinational logic                              0.97      0.33
   registers core_clk, free-running clock           0.86      0.85
   clock tree core_clk                              0.72      0.72
   registers lnk_clk, gated clock                   0.65      0.29
   repair buffers                                   0.56      0.23
   hold buffers                                     0.16      0.20
   registers core_clk, gated clock                  0.12      0.12
   dummy loads, gates, port and scan buffers        0.19      0.18
   total                                            8.58      5.45
   ================================================ ========= =========

The free-running lnk_clk registers fell from 1,521 to 839 cells and
the lnk_clk tree by a quarter, because the record registers of L1 to L4
now load only with a valid or event record (section 3 of
runs/2026-12-25_power.rst). Combinational power fell by two thirds, since the
table searches and compares no longer see new data in every cycle. The hold
buffers rose from 1,308 to 1,617 with the shift budgets of the data inputs.
By unit, u_input fell from 0.87 to 0.20 mW and u_events from 0.70 to 0.17
mW; u_readout's counter-readout synchronizer (0.80 mW) is unchanged.

5 Estimate before Routing
=========================

.. table:: Estimates at the clock tree stage against sign-off (mW)

   ============ ==================== ===================== ==============
   level        estimate at 4_cts    sign-off (release-7)  difference
   ============ ==================== ===================== ==============
   dirchk_port  5.397                5.446                 -0.9 %
   dirchk_top   97.25                98.41                 -1.2 %
   ============ ==================== ===================== ==============

Both estimates are ``make power-estimate-port`` and ``power-estimate-top``
(2 threads) on this run's 4_cts databases; the top's counts each partition
at the partition's estimate, 5.397 mW, against the goal of at most 134 mW.

6 Route Repair Trial (rt-2)
===========================

Release-6's partition left two router markers, and its repair stage stopped
with DRT-1231 (u_read.next_data[35]'s scan input without an access point).
Commit 48290ef runs the stage again with that pin's net ripped up. On
release-6's routed database at 4 threads, the first attempt stopped with
the same DRT-1231 after two router rounds; a second attempt with the pin's
net (_01372_) ripped up beside the marker's net ran past it, with 685, 639,
636, 16, 2 and 2 markers after rounds 0 to 5, and was stopped in round 6
after 70 minutes. So the stage does not yet clear those two markers; on
release-7's partition the router left none, and the stage passed it on.

7 Top Clocks after the ECO Stage's Balance
==========================================

The ECO stage's first pass (log 5_5_eco) printed, for the routed top before
its balance and as predicted after it (slow corner):

.. table:: fab_clk and the log SRAM in the ECO stage, run release-7 (ps, SS)

   ============================== ================ ===========================
   sinks                          routed           predicted after the balance
   ============================== ================ ===========================
   core_clk registers             454.0 to 542.8,  522.3 to 550.3, mean 536.9
                                  mean 490.4
   fab_clk registers (u_ahb)      495.5 to 503.9   495.5 to 503.9
   log SRAM clock pin             560.8            572.7
   ============================== ================ ===========================

The project's crossing check wants the pairs between fab_clk and core_clk
within 30 ps. The balance leaves fab_clk as it is, and the log SRAM's
clock, through its gate (an ICGx1) and a BUFx12 at its leaf's tap, comes
late. Release-5's ECO stage had the fab_clk registers at 533.1 to 540.7 ps
and the log SRAM at 449.3 ps routed. Commit 19483bc adds two steps to the
touch-up (doc/floorplan_top.rst, section 8): fab_clk root buffers against
the u_ahb_core registers, and a stronger gate and a tap up the tree for a
late log SRAM.

Two smoke runs of the touch-up's script up to its legalization, at 4
threads beside the release run, tried the new steps:

* On run release-5's ECO result, with ECO_FAB_LAG forced to -100 ps and
  ECO_FAB_BUFFERS = 2: the lag was 6.4 ps at SS and 5.0 ps at FF; the
  first buffer (kept as BUFx4_ASAP7_75t_R) gave -0.3 and 4.4 ps, and the
  second would have raised the cost from 7.3 to 15.9 and was taken out
  again. That log SRAM, without a gate, was inside its window (534.6 ps
  against 524.6 to 564.8 ps at SS).
* On run release-7's routed top before its ECO stage, with that stage's
  extraction and the banks' resizes left out: the lag was 0.3 ps at SS,
  so no buffer was added; the log SRAM, at 560.8 ps against 479.9 to
  519.5 ps at SS and 332.3 against 278.0 to 317.8 ps at FF, got
  ICGx4_ASAP7_75t_SL for its ICGx1_ASAP7_75t_L, its gate one tree level up
  (from clknet_4_11__leaf to clknet_3_5_1 of the core_clk tree) and a
  BUFx4_ASAP7_75t_SL for its BUFx12_ASAP7_75t_L; its cost fell from 794.3
  to 9.0 (predicted on placement estimates).

Neither smoke run legalized, routed or wrote its result.

8 The Top's ECO Stop
====================

The first start of ``make signoff`` ended at 01:20 with exit status 1: the
top's ECO stage stopped in its first pass, 20 % into the detailed router's
first round, with DRT-1231 (no access point) on the scan enable of
u_engine.u_merge.g_leaf[2].u_node.q1_event[77], a net that the ECO had not
touched. The ECO pass had added 451 cells, resized 32 and ripped up 942
nets (predicted after its repair: setup +5.1 ps, hold +9.3 ps at SS). The
recipe then ran the project's checks: those that read the top's final
databases failed for want of them (outline, scan inputs, and the clock,
flat, hold-share and share checks of the top; check-top-hold found no top
sign-off run), as they must; the rest passed, among them the RTL checks:
fifo_latency_cycles 5, verdict_latency_cycles 6 with one value, xprop and
the counter-read proof.

Commit 6ffcb34 answers the stop in flow/common/eco_route.tcl: the router's
output is read for the pin, the pin's net is routed again by the global
router's incremental mode with its wire ripped up, and the detailed router
runs again in the same session, up to four runs. At 02:15 the clone was
moved to 6ffcb34 and ``make top-gds`` started again (second start); every
top stage up to the route was up to date, and the ECO stage began again
from its extraction.

The second start's ECO pass stopped with the same DRT-1231; the retry of
6ffcb34 routed net9890 again and ran the router again in the same
session. That run did not start where the stopped one had: its first
round ended with 8,129 violations, its second was at 3,548 at 70 %, and it
stopped after 64 rounds (2,055 s) with 25 shorts between eight pairs of
nets (reports/eco_route_drc.rpt). The first pass then wrote its result
(setup -21.1 ps at SS on the flow's estimates, hold +2.1 / -15.8 ps), and
the second pass's repair brought the flow's figures to setup +5.0 ps and
hold +22.4 / +8.0 ps before its own route. That route stopped with
DRT-1231 on the same pin again, although pass 1 had routed its net anew,
and its rerun in the same session was still running when the run was
stopped by its process group so that the session could land. A pin that
loses its access point in every ECO route points at the cell's place
beside its neighbours' wires rather than at its net; this was not traced
further. Trial rt-3 ran the same retry on release-6's partition: its
rerun's first round ended with 15,109 violations, against 685 when the
repair starts afresh (rt-2), and 3,093 after the second round; it was
stopped there at 03:21 by its process group. The rerun in the same session therefore amounts
to routing the block again from its guides, and it did not converge on the
top; a rerun from the database as it stood before the router, in a
session of its own, is the next answer.

Third start (2026-12-26, 03:52): the clone was moved to commit fa302fd and
``make signoff`` started again in the same build folder. That commit takes
out the rerun in the same session: flow/common/drt_retry.sh runs a routing
pass again in a session of its own when it stops with DRT-1231, with the
pin listed in the stage's rip_pins.txt, whose nets every later route of the
stage rips up before the global router ends its incremental mode
(eco_route.tcl, eco_rip_listed_pins). The partition's repair and finish
stages ran again, since their scripts had changed: 6_final.odb, .sdc and .v
came out byte for byte as in the first start (the SPEF differs only in its
date line), and the three views written from them were equal to the first
start's, so every top stage up to the route stayed up to date. The
partition's sign-off run with --record gave SIGNOFF PASS, 27 passed, with
the first start's figures.

.. table:: Top ECO and touch passes, third start (8 threads)

   ============================ ============= ===========================================
   pass (log stem)              time          result
   ============================ ============= ===========================================
   ECO pass 1, attempt 1        03:58 - 04:26 451 cells added, 32 resized, 942 nets
   (5_5_eco_1)                                ripped up; stopped with DRT-1231 on the
                                              merge register's scan enable, 20 % into
                                              the router's first round
   ECO pass 1, attempt 2        04:26 - 05:16 net9890 ripped up as well; 1,521, 171,
   (5_5_eco_2)                                148 and 0 violations after rounds 0 to 3
   ECO pass 2                   05:16 - 05:43 150 cells added, 75 resized, 472 nets;
   (5_7_eco_repair_1)
                                              738, 110, 106, 0 violations; flow
                                              figures setup +5.3 ps, hold +8.2 / +4.1
                                              ps (SS / FF)
   touch pass 1 (5_9_touch_1)   05:43 - 06:20 2 fab_clk root buffers, log SRAM gate
                                              ICGx1 -> ICGx4 one tree level up, 16
                                              buffers resized; 115, 78, 71, 4, 4, 0
                                              violations
   touch pass 2, attempt 1      06:21 - 06:45 126 cells added, 10 resized, 268 nets;
   (5_11_touch_repair_1)                      stopped with DRT-1231 on the scan input
                                              of u_engine.g_bank[2].u_bank.read_pend[42]
                                              in the router's third round
   touch pass 2, attempt 2      06:45 - 07:04 both listed nets ripped up; 317,
   (5_11_touch_repair_2)                      then 3, 3 and 0 violations
   top finish and GDS           07:04 - 07:16
   top sign-off, --record       07:16 - 07:48 SIGNOFF OPEN, 28 passed (section 9)
   project checks, top hold     07:16 - 07:51 129 CHECK lines, 5 fail (section 11)
   ============================ ============= ===========================================

The first stop of the third start shows that the DRT-1231 of this design
is the router's and not the ECO's: the same pin lost its access point in
every ECO route, and in touch pass 2 a register that no pass had touched
lost it in a repair round, after two rounds had passed. The pins are
written down by the stage; no cell was moved to avoid them.

The touch-up's new steps ran on the ECO's result for the first time
(log 5_9_touch_1, predicted on placement estimates):

* fab_clk lag behind the u_ahb_core registers: 38.6 ps at SS and 23.8 ps
  at FF; the first root buffer (BUFx4_ASAP7_75t_R) gave 30.8 / 22.3 ps and
  the second -0.4 / 6.2 ps, and both were kept.
* log SRAM clock pin at 576.7 ps against a window of 519.2 to 558.8 ps at SS
  (344.5 against 295.9 to 335.6 ps at FF), late: its gate went from
  ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, one tree level up (from
  clknet_4_11__leaf to clknet_3_5_1 of the core_clk tree), and its tap
  buffer from BUFx12_ASAP7_75t_SL to BUFx2_ASAP7_75t_SL; predicted cost
  447.1 -> 5.8.

9 Top Sign-off
==============

The third start went on from the touch-up to the finish and GDS (07:04 to
07:16), then ran the top's sign-off run with --record (07:16 to 07:48,
beside the project's layout checks) and check-top-hold (to 07:51). Touch
pass 2's second attempt ended at 07:04 with 317, then 3, 3 and 0 router
violations (flow figures: setup +5.1 ps, hold +15.8 / +4.5 ps at SS / FF).
``make signoff`` ended with exit status 1 (section 11).

* ``signoff run signoff/dirchk_top.toml``: SIGNOFF OPEN, 28 passed; the
  only open item is slack, on the tool row of the link inputs' functional
  hold (signoff/pending): -190.6 ps at SS, -142.0 ps at TT and -119.3 ps
  at FF, 2,008 endpoints (release-5: -215.3 / -156.9 / -128.1 ps). The
  row was tried again with signoff 1.6d in this run and stays open.
* goals: 3 of 3 passed, among them the goal of at most 134 mW:
  **power_mw 98.41** (release-5: 148.93 mW, -33.9 %).
* runs/signoff.csv holds the top's figures of this run (--record).
* The layout picture of the top (``make top-image`` on touch/6_final.odb,
  power, signal wires and fill hidden) is runs/images/dirchk_top_release7.png
  and, at a lower resolution, dirchk_top_release7_small.png; the
  partition's is runs/images/dirchk_port_release7.png.

10 Top Figures
==============

Release 1.0 (run release-5) against this run. Sign-off figures come from
each run's report.json, the rest from ``make checks`` and check-top-hold in
each run's build folder.

.. table:: Top figures, release-5 and release-7

   ===================================== ======================= =======================
   figure                                release-5               release-7
   ===================================== ======================= =======================
   power at the workload (TT)            148.93 mW               98.41 mW
   top sign-off                          OPEN, 28 passed (tool   OPEN, 28 passed (tool
                                         row)                    row)
   func setup, SS / TT / FF              +6.0 / +214.3 / +323.4  +5.1 / +226.7 / +344.0
                                         ps                      ps
   func hold without link inputs,        +25.3 / +14.1 / +7.0    +25.8 / +15.3 / +5.5
   SS / TT / FF                          ps                      ps
   link inputs' hold (tool row), SS      -215.3 ps               -190.6 ps
   shift setup, SS                       +586.7 ps               +517.4 ps
   shift hold, SS / TT / FF              +24.5 / +14.1 / +7.0    +25.8 / +15.3 / +5.5
                                         ps                      ps
   flat func setup, SS / TT / FF         +4.1 / +214.3 / +323.4  **-49.2** / +184.8 /
                                         ps                      +316.2 ps
   flat func hold, SS / TT / FF          +21.2 / +13.0 / +2.3    +23.4 / +11.6 / +3.6
                                         ps                      ps
   flat shift hold, SS / TT / FF         +7.8 / +5.6 / +4.2 ps   +22.8 / +9.3 / +3.1 ps
   core_clk skew across the hierarchy,   76.7 / 72.1 / 77.3 ps   79.6 / 72.5 / 72.0 ps
   SS / TT / FF (bound 100)
   top core_clk tree, SS                 561.8 ps, 71.7 skew     562.7 ps, 79.6 skew
   fab_clk against core_clk, SS / TT /   20.1 / 18.9 / 21.9 ps   **48.8** / **37.1** /
   FF (bound 30)                                                 28.2 ps
   fab_clk insertion, SS                 542.3 ps                575.0 ps
   SRAM clock leads, SS                  35.2 to 59.0 ps         42.5 to 57.4 ps
   SRAM clock leads, FF                  31.0 to 47.2 ps         32.3 to 48.0 ps
   clock slew, TT (bound 60)             35.4 ps                 43.6 ps
   hold buffers, top                     5.20 %                  5.93 %
   SLVT share, top                       11.51 %                 11.63 %
   cells synthesized, top                24,532                  24,590
   cell area, top                        4,241.4 um2             4,290.4 um2
   partition utilization (outline check) 57.97 %                 58.39 %
   IR drop, VDD / VSS                    0.60 / 0.85 %           0.66 / 0.71 %
   latency, pin to FIFO write            5                       5
   latency, merge choice to east pin     6, one value            6, one value
   sustained verdicts per kcycle         1000                    1000
   scan chains failing                   0                       0
   mutants (sign-off, top)               passed                  passed (survivors
                                                                 listed by the run)
   ===================================== ======================= =======================

Thin margins of release 1.0, again: the SRAM lead at SS, 59.0 ps
against 60, is now 57.4 ps; the flat functional hold at FF, +2.3 ps, is
+3.6 ps; the partition's shift hold at FF, +2.8 ps, is +3.6 ps. Spent: the
flat shift hold at FF fell from +4.2 to +3.1 ps.

11 Misses
=========

Five of the 129 CHECK lines fail, all on fab_clk's timing against core_clk:

* clock_fab_core_crossing_ss_ps 48.8 (bound 30) and the flat check's
  48.8 at SS and 37.1 at TT;
* flat_setup_wns_func_ss_ps -49.2 and flat_setup_tns_func_ss_ps -766.0,
  on u_ahb.cnt_sel[1] to u_port7/u_readout.block_suffix_q[0] and the like:
  the counter-select paths from the AHB slave's fab_clk registers into the
  partitions' core_clk registers, timed in one core cycle.

Cause. The ECO stage's balance left the fab_clk registers at 495.5 to
503.9 ps at SS, some 35 ps before the balanced core_clk registers (section
7). The touch-up's new fab_clk step (commit 19483bc) judged the lag against
the u_ahb_core registers alone (38.6 ps at SS), added two BUFx4 root
buffers and predicted a lag of -0.4 ps. insert_buffer put both beside the
end of the tree stage's delay chain, at the fab_clk port on the east edge
(237.2 to 237.4, 221.4 to 221.9 um in touch/6_final.odb), so the second
one now drives the 70 um net to the first of the two wire buffers that
the route stage had already put on the way to the fab_clk root buffer
(wire10222 at 218.1, 291.3 um, then wire10221 and clkbuf_0_fab_clk_root at
191.5, 430.7 um); that net, which the step judged on placement estimates,
carries 11.7 fF with a 56.7 ps slew on the extracted result. fab_clk then
reached its registers some 70 ps later than before the step, about 30 ps
more than predicted: the sign-off run's mean arrivals are 571.0 ps for
fab_clk against 538.6 ps for core_clk at SS (release-5: 538.5 against
545.6), and the project's clock check gives a fab_clk insertion of 575.0
ps. The crossing check pairs each fab_clk register with the core_clk
registers and SRAM pins that it exchanges data with, and sees 48.8 ps.

Measured after the run (an STA session a corner on the extracted
databases with the project's clock-sink procedures, scripts/clock_sinks.tcl;
not committed): the register and SRAM pairs that the crossing check judges,
at SS.

.. table:: fab_clk against core_clk pairs, SS (ps)

   ================================ =================== ===================
   sinks                            ECO result          touch result
                                    (before the touch)  (touch/6_final)
   ================================ =================== ===================
   fab_clk registers (120)          496.1 to 504.6      566.5 to 575.0
   u_ahb_core registers (44)        525.2 to 551.0      525.0 to 559.4
   u_log_control registers (137)    531.0 to 551.0      531.0 to 550.9
   u_engine registers (34)          531.4 to 548.3      531.3 to 548.3
   log SRAM clock pin               576.9               551.0
   worst pair                       80.7 (address[4]    48.8 (u_ahb_core
                                    to the log SRAM)    to u_ahb.hrdata)
   ================================ =================== ===================

Run on the ECO stage's result with its extraction, the project's clock
check gives 80.7 ps for the crossing, 102.7 ps for the top's own core_clk
skew and 62.1 ps for the largest SRAM lead at SS, so the touch-up is needed:
it mended the log SRAM (576.9 to 551.0 ps) and the leads, but overshot
fab_clk. With the core_clk sinks as they are, every pair is within 30 ps
only if the earliest fab_clk register comes at 529.4 ps or later (559.4
minus 30) and the latest at 555.0 or earlier.

The flat setup miss sets the other side. The top's own timing, with the
partitions as views, times the same path with +7.1 ps (u_ahb.cnt_sel[1]
to u_port7/cnt_sel[1], setup 204.9 ps at the view's pin), while the flat
check's path through the partition's input buffer (input11, 149.5 ps into
a fanout of 8) to block_suffix_q[0] gives -49.2 ps: the view counts 56.4
ps less inside the partition than the flat netlist does. The views are
written without the inputs' driving cells (so that a clock port's driving
cell does not enter every arc), and their setup arcs are scalars (the slow
view's cnt_sel[1] to core_clk: 198.4 ps rise, 204.9 ps fall, with no input
slew index), so the slow slew that the top's long route brings to the pin
(the flat path's input buffer takes 149.5 ps) never reaches the top's
timing. The link between the two was read from the reports and the view,
and not traced further. So the top's ECO and touch stages, which
read the views, cannot see this path, and fab_clk may come no later than
about 47 ps earlier than now (the miss over the 5 % late derate), a mean of
about 524 ps, against the 529.4 ps that the crossing wants for its earliest
register. On this run no fab_clk delay satisfies both.

The partition's own budget says the same: its constraints give cnt_sel an
input delay of 500 ps after the mean core_clk arrival at its registers
(partition functional constraints, counter interface), that is about
996 ps from the fab_clk edge at u_port7, whose registers core_clk reaches
near 496 ps; the top delivers cnt_sel[1] there at 1,084.6 ps (fab_clk at
the register 602.4 ps, clock to output 67.2 ps, then 415 ps of buffers and
wire across the die). Run on the ECO stage's result, before the
touch-up, the flat check's worst functional setup at SS is -16.6 ps, on
the reset synchronizer's output into u_port3/u_read.rptr_gray[4] (after
the touch-up no longer the worst path; its slack there was not read), and
not on a counter select: the touch-up's fab_clk step is what put those at -49.2 ps.

A trial session on touch/6_final with its extraction (not part of the
flow; 60 ps more setup uncertainty from fab_clk to core_clk standing for
what the views leave out) lists the counter-select inputs that would then
miss at SS: u_port7/cnt_sel[1] -52.9 ps, u_port6/cnt_sel[1] -33.0 ps and
u_port7/cnt_sel[0] -10.0 ps, the rest passing (u_port6/cnt_sel[0] +9.3,
u_port5/cnt_sel[1] +19.4 ps). Its sizing repair then stopped with signal
11 in the global router's callback (the ECO stage starts the router's
incremental mode first for this reason), so what sizing can win there was
not measured.

The next step therefore has three parts: the touch-up's fab_clk buffers
placed beside the load of the net they split, so that the long net keeps
its routed driver and its extracted delay and the prediction holds; a
fab_clk target inside the crossing window rather than the u_ahb_core mean
alone; and the counter-select paths into the partitions given margin at
the top, either by the partition's input budget for cnt_sel (500 ps after its
registers' mean core_clk arrival) as a path delay constraint in the top's
flow constraints, by a margin there that stands for the 56 ps that the
views leave out, or by views characterized with the top's input slews
(the partition's constraints drive every input with a BUFx2 at zero input
transition, which is not the slew that the top's route brings either). Then a new touch stage (or more), finish, sign-off and
checks, about two hours at 8 threads. None of this was started in this
session, so release 1.1 is not shipped.

12 Power
========

The top's power table (scripts/power_table.py on this run's
power/instances.tsv and layout/final.v, each partition at its own run's
5.446 mW, clocks core_clk, fab_clk and lnk_clk0 to lnk_clk7) against
release-5's (runs/2026-12-25_power.rst, section 1):

.. table:: Top power by kind (mW, sign-off command, TT, workload)

   ================================================ ========= =========
   kind                                             release-5 release-7
   ================================================ ========= =========
   partitions, 8 at their own run's power           68.67     43.57
   SRAM power assumed by the limits file            31.50     31.50
   SRAM clock pins and leakage (Liberty)            36.71     11.67
   clock tree core_clk                              5.19      4.64
   registers core_clk, free-running clock           3.67      3.67
   repair buffers                                   0.94      1.01
   combinational logic                              0.88      0.93
   other standard cells                             1.37      1.42
   total                                            148.93    98.41
   ================================================ ========= =========

* SRAMs (Liberty) -25.04 mW. Cause: every SRAM's clock pin toggled in every
  cycle, while the workload enables the directory SRAMs in 29.7 % of the
  cycles, the pending-E SRAMs in 32.8 % and the log SRAM in none. Fix:
  each SRAM wrapper clocks its macro through a clock gate enabled by the
  chip enable (runs/2026-12-25_power.rst, section 3).
* Partitions -25.10 mW (8 x 3.138): the record register gates of the
  partition (section 4).
* core_clk tree -0.55 mW: the 13 SRAM clock pins now hang on gates, and the
  tree has 616 cells (657 in release-5).
* Registers, repair buffers and logic of the top are unchanged within
  0.1 mW; the 322 dummy loads of release-5 are 314 (299 core_clk, 15
  fab_clk), 0.16 mW.

The estimate before routing, 97.25 mW at 4_cts, lies 1.2 % under the
sign-off figure (section 5); release-5's 4_cts estimate lay 0.7 % under.

13 Not yet run
==============

The touch-up's fab_clk step as section 11 says, the stages after it, the
top's sign-off and checks on that result, the release bars of the top, and
the hand-off views of release 1.1.
