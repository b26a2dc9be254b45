.. ============================================================================
.. 2026-12-26_defects1.rst   Layout of the defect mends
.. ============================================================================

===============
Run defects-1
===============

1 What was run
==============

Run defects-1 is the layout of the RTL that mends three defects seen at the
ports of dirchk_top (an S grant while another host held E that went
unreported after a BIRsp, block BISnps that updated one line of their
block, and an AHB slave whose reset rested on an unreset register). It runs
``make port-gds`` and then ``make signoff`` in the checkout's own build
folder, which was empty when the run began (2026-12-26, 19:13, commit
a954c53 for the RTL; the later commits of this session change documents,
the testbench and the top's flow, none of which the partition's stages
read). The run is stopped before the session ends and goes on from its
first unbuilt stage in the next.

Before the layout, the sign-off command's function checks ran on the new
RTL (section 2), and the partition's placement served trial view-slew-1
(section 3).

2 Function Checks on the New RTL
================================

``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 4`` on
both levels, from the working tree at the RTL of commit a954c53 and the
testbench of commit a2278e1.

.. table:: Function checks

   ============ ============================= =============================
   check        dirchk_top                    dirchk_port
   ============ ============================= =============================
   lock         PASS, 2 of 2                  PASS, 2 of 2
   design       PASS, 14 of 14                PASS, 14 of 14
   bench        PASS, 25 of 25, 148 s         PASS, 17 of 17, 204 s
   coverage     PASS, 3 of 3                  PASS, 3 of 3
   mutants      PASS, 2 of 2, 739 s           PASS, 2 of 2, 390 s
   ============ ============================= =============================

The top's survivors are the three listed in the Verification Plan (a Gray
counter's bit 23, directory write data bit 148, the log's read_done
reset). The partition's are three listed there (a Gray counter's bit 29,
the read pointer cleared before the write end's acknowledge, the L2 EVICT
decode's reset) and one new one:

.. code-block:: text

   note: survivor 16 (all): rtl/port/dirchk_port_bi_table.sv:165:
     u_bi_table.match_vector[9] stuck at 0 as the condition of
     'pending[i] <= left[i];', in the logic of u_bi_table.pending

No bench case had ten BI entries of one link outstanding while block
entries were answered line by line, so the pending-line update of entry 9
was never needed. Commit dbb3596 adds such a case to the directed run (16
block entries of one link answered line by line, and back-to-back BIRsps of
one BITag), and the partition's mutant check then gives 28 of 30 and 19 of
20, the entry 9 mutant caught by the directed run; the other three
survivors remain.

The project's RTL checks on commit dbb3596: ``make check-xprop`` passes
all ten figures (RTL and netlist, 1,187 unknown samples in each run without
resets), and ``make check-latency`` gives fifo_latency_cycles 5 (limit 6)
and verdict_latency_cycles 6 with one value (limit 8), over 18,326 events.

3 Trial view-slew-1
===================

Run release-7's flat check counted 56 ps more on u_port7/cnt_sel[1] than
the top's timing, which reads the partition's view (record of release-7,
section 11). On this run's placed partition (3_place.odb, placement
parasitics, SS, the SDC without set_driving_cell as the views take it),
write_timing_model was run with no input slew and with set_input_transition
-max 40 and -max 80 on every input (-min 0). The slow views' setup arcs to
core_clk (rise, ps) are given below. The hold arcs were the same in all three.

.. table:: Setup arcs of the slow view by input slew

   ============ ========= ========= =========
   pin          0 ps      40 ps     80 ps
   ============ ========= ========= =========
   cnt_sel[1]   403.6     411.0     415.0
   evt_pop      238.4     248.9     254.8
   core_rst_n   56.4      64.4      69.5
   ============ ========= ========= =========

The same placement, timed from the pins with set_input_transition of 0 to
250 ps, loses 36.2 ps on cnt_sel[1] (slack 47.4 to 11.2 ps), 35.4 ps on
cnt_sel[0] and 41.3 ps on evt_pop. So a scalar arc at zero slew is
optimistic by the slew that the top brings, and a long top route brings a
slow one. The top's flow now writes the setup arcs of cnt_sel, evt_pop and
core_rst_n at 40 ps of input slew and gives those pins max_transition 40 ps
in the views (commit ba41746), so that the top's repair keeps its slew to
the one the arcs assume and sign-off checks it. The touch-up's fab_clk step
is judged on the crossing pairs and puts its buffers inside the delay chain
(same commit). Neither has run on a routed top yet.

4 Partition Layout, First Pass
==============================

``make port-gds`` from the empty build folder at 8 threads, 19:13 to
21:23: synthesis 25,700 cells (24,866 before the mends, as ORFS synthesis
counted them on a trial); global route 0 overflow, worst setup +0.06 ps on
placement-era estimates; detailed route from 19:36 to 21:19 (2,356, 1,744,
252, 86, then 1, 1 and 0 violations), no marker left (FLW-0966); the
finish report's worst setup +10.15 ps at SS.

The project's partition checks on this database all pass: outline 2.994
aspect, 59.69 % utilization, layers M5; lnk_clk 322.2 / 48.2 ps and
core_clk 193.1 / 11.1 ps insertion / skew at SS (187.2 / 30.1 and 113.7 /
10.2 at FF); scan chains flush, none failing; hold buffers 1.82 % of cell
area; SLVT 7.32 %.

Its sign-off run (``make signoff``'s partition run, --record) gave SIGNOFF
FAIL with 25 passed and two items failed:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 161 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_read.rptr_bin[4] (core_clk) to u_write.u_rptr_sync.stage1[4] (lnk_clk)
   FAIL  electrical   11 of 13 items passed, 725 s
           fail slew/func/FF: 3 pins over; worst _32867_/B1 0.3209 ns (at most 0.32),
           _33123_/A2 0.3206 ns (at most 0.32)
   figures: synth_cells=25700 die_area_um2=8384.4 cell_area_um2=5131.9 power_mw=5.5296
            setup_slack_ns=0.010276 hold_slack_ns=0.006083

Everything else passed, among it setup (+10.3 ps), hold (+6.1 ps), DRC,
LVS, IR, equivalence, the bench on RTL and netlists, and mutants (28 of 30
and 19 of 20, the three survivors listed in the Verification Plan).

Crossings. The binary read pointer's top bit equals the Gray pointer's,
and synthesis merged the two registers, as it had already done for the
write pointer. The configuration now lists u_read.rptr_bin[4] beside
u_write.wptr_bin[4] (commit 3943950); nothing in the layout changes.

Slew. _32867_/B1 and _33123_/A2 lie on net1869, which a BUFx10 placed by
placement repair (place1870) drives to 43 loads: 0.307 ns at SS and 0.321
ns at FF, against the kit's 0.32 ns. Placement repair aims 20 % inside the
limit on placement estimates. repair_design on the routed database found
nothing to mend, since it estimates the nets that it judges again. The
route repair stage now extracts the routed database in a session of its
own and gives the driver of each pin over 300 ps its SLVT twin, whose
footprint and pins are the same (commit fb3c21c). Three earlier forms did
not serve:

.. table:: Forms of the slew repair on this database

   ===================================== =========================================================
   form (commit)                         result
   ===================================== =========================================================
   extraction in the repair session,     the router started from 451,399 violations (extraction
   upsizing (trial, not committed)       drops the router's patches from the loaded database, as
                                         the top's ECO stage already notes); stopped
   extraction in its own session,        place1870 BUFx10 -> BUFx12; the route of its two nets
   upsizing, nets routed again (3943950) stopped once with DRT-1231 on u_write.g_row[11].row[23]'s
                                         SE pin, and the rerun left 731, 643 and 633 violations
                                         after three rounds; stopped
   SLVT twin by replace_cell in the      place1870 BUFx10_L -> BUFx10_SL, slew slack in the finish
   global router's incremental mode      report +58.4 ps, but the sign-off run's lvs found both
   (d9c5bba)                             nets of the buffer open (the router dropped their wires)
   SLVT twin by dbInst swapMaster before the same swap with no router step (this section's result)
   any router step (fb3c21c)
   ===================================== =========================================================

5 Top, First Start
==================

The top's stages ran on the views of that first partition from 21:23
until the partition's slew repair made them stale, and were stopped in
detailed route at 22:10. At global route (5_1_grt.odb, SS, global-route
parasitics): worst setup +16.1 ps, TNS 0, no hold violation, 0 overflow.
The worst path is a counter select, u_port7/cnt_sel[2], now timed with the
views' setup arcs at 40 ps of input slew. Read in a session of its own on
that database, the slews at the partitions' pins stay inside the views'
max_transition of 40 ps: at most 29.5 ps on cnt_sel, 26.0 ps on evt_pop and
34.2 ps on core_rst_n. The worst setup to those pins: cnt_sel +16.1 ps,
evt_pop +40.1 ps, core_rst_n +402.5 ps.

6 Partition Sign-Off
====================

``make signoff`` restarted at 23:14 at commit fb3c21c: the route repair
stage swapped place1870 to BUFx10_ASAP7_75t_SL (FLW-0969) with no router
step, the finish report's worst slew slack rose from 13.2 to 58.4 ps, and
the finish, GDS and the views followed. The partition's sign-off run that
began at 23:22 was stopped with the session, after lock, design,
placement, size, structure, lvs (7 of 7, both nets of the swapped buffer
closed), grid, equivalence, crossings (9 of 9), parasitics, electrical
(13 of 13), slack, corners and routing had passed.

The next session (2026-12-26, 23:55, commit e5b6440, the same build folder)
ran ``make signoff`` again: every partition stage and the views were up to
date, and the partition's sign-off run with --record (23:56 to 00:23)
gave SIGNOFF PASS, 27 passed. ``signoff run signoff/dirchk_port.toml
--release -j 4`` (00:43 to 01:10, after the record was committed in
2aa9040) gave **SIGNOFF PASS, 28 passed**, record 16 of 16 items:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=25700 die_area_um2=8384.4 cell_area_um2=5131.9 power_mw=5.5297
            setup_slack_ns=0.010276 hold_slack_ns=0.006083
   SIGNOFF PASS dirchk_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. table:: Partition sign-off figures, run defects-1 (release run)

   ============================== ==========================================================
   figure                         value
   ============================== ==========================================================
   setup, func                    +10.3 ps (SS, cnt_sel[0]), +58.7 ps (TT), +83.6 ps (FF)
   hold, func                     +15.0 ps (SS), +15.7 ps (TT), +6.1 ps (FF)
   setup, shift                   +480.0 ps (SS)
   hold, shift                    +21.7 ps (SS), +15.5 ps (TT), +6.1 ps (FF)
   clock slew                     30.7 ps at TT (at most 60)
   port skew, lnk_clk / core_clk  22.2 / 4.8 ps at SS (at most 50)
   IR drop                        0.30 % per rail (2.12 mV)
   power, workload at TT          5.53 mW
   coverage                       99.5 % lines, 99.4 % branches
   mutants                        28 of 30, 19 of 20 (survivors: the three listed
                                  in the Verification Plan)
   cells                          25,700 synthesized, 28,320 placed; 65.0 %
                                  utilization after tree and repair
   ============================== ==========================================================

The picture of the partition (``make port-image`` on 6_final.odb) is
runs/images/dirchk_port_defects1.png.

7 Top, Second Start
===================

The top's stages on the final partition views ran in ``make signoff``
(2026-12-26, 23:55). Synthesis and the floorplan had run on them at the end
of the previous session (23:21 to 23:24); placement ran again (23:56 to
00:06), and the tree stage was up to date: its stamp, written at 21:51 in
the first start, holds the same hash of its inputs, since the views of the
repaired partition are byte for byte the first start's (so the buffer that
the route repair swapped changes no boundary arc of the views), and so are
the inputs of synthesis, floorplan and placement built from them. Global route (00:24) gave the
first start's figures again: worst setup +16.1 ps, no hold violation, 0
overflow. Detailed route (00:25 to 01:12, 8 threads) left 6,392, 959, 840,
28 and then 0 violations.

The ECO stage's first pass stopped at 01:40 with EST-0104 (inconsistent
parasitics state) in the clock step's fine step: for one partition's
core_clk pin, the cell trials on its tap buffer found no better cell, the
buffer went back to its own cell without a new estimate, and the next
insert_buffer found invalid parasitics pending. Commit 8c9710e estimates
again on that branch, as the other branches already did, and ``make
top-gds`` went on from the ECO stage at 01:57. Its first pass, on the
extracted routed database (log 5_5_eco_1):

.. code-block:: text

   routed, slow: worst setup -9.1 ps, worst hold -41.2 ps
   routed, fast: worst setup 362.0 ps, worst hold -26.7 ps
   121 core_clk buffers, 24 fine-step trials and 23 scan_clk buffers inserted
   after clock balance, slow: worst setup -34.8 ps, worst hold -72.3 ps
   after setup repair, slow: worst setup 6.4 ps, worst hold -72.3 ps
   after hold repair, slow: worst setup 6.4 ps, worst hold 12.6 ps
   after hold repair, fast: worst setup 360.6 ps, worst hold 8.0 ps
   ECO cells: 491 added, 21 resized, 0 removed; 980 nets routed again

The pass's detailed route (8 threads, 03:00) stopped 90 % into its second
round with DRT-1231 on u_port0/cnt_data[26], an M4 pin on the partition's
east edge. drt_retry.sh ran the pass again in a session of its own with
that pin's net ripped up (log 5_5_eco_2, 03:14 to 04:23: the same edits,
980 nets plus the listed one routed again, 1,280 violations after the
first round as before); it stopped at the same point on the neighbouring
pin, u_port0/cnt_data[27]. The third attempt, with both nets ripped up
(log 5_5_eco_3, 04:24 to 05:38), stopped at the same point on the next pin,
u_port0/cnt_data[28]. Each attempt repeats the clock step before it routes,
and a new start of the stage began with an empty pin list, so the stage now
starts from the committed list flow/dirchk_top/rip_pins.txt, which holds
the three pins (commit b3fb6c9 and the next). One pin an attempt does not
converge on this database: the router loses the access points of
neighbouring pins of one group in turn. In the routed database before the
ECO the pins lie on the partition's east edge at x = 162.468 um, and the
first cells east of it (the halo's tap cells) at 164.484 um; the ECO's own
result near the pins has not been read. The fourth and last attempt was
running when the session stopped.

8 Top, Third Start
==================

A new session found the build folder of run defects-1 in place. The
ECO's detailed router had stopped in three attempts on u_port0/cnt_data[26],
[27] and [28] in turn, each in its second round and each with the nets of
the pins before ripped up, so ripping one pin an attempt did not converge.
Commit 3db7d85 changes the top's ECO routes: each route rips up the nets of
all 130 east-edge pins of u_port0 (flow/dirchk_top/rip_pins.txt, seven
patterns), and a route that stops with DRT-1231 is run once more with every
wire destroyed (flow/dirchk_top/eco_retry.sh, eco_rip.tcl). ``make
top-gds`` then ran from the ECO stage (2026-12-27, 06:27; every stage before
it up to date).

Before that start, eco_touch.tcl ran by hand at 4 threads on the routed
database before the ECO (trial touch-probe, outside the stage, its own
work folder): the fab_clk step ran to its end (507 crossing pairs, 48.1 /
36.4 ps at SS / FF, no buffer kept), the SRAM steps and the scan_out repair
ran, and the run was stopped in its detailed route, so that the stage's
routes had the memory to themselves. Its figures are of that trial only.

The ECO stage, 06:27 to 08:29, one attempt a route (no DRT-1231):

.. code-block:: text

   pass 1 (log 5_5_eco_1): the same edits as the second start
     routed, slow: worst setup -9.1 ps, worst hold -41.2 ps
     after hold repair, slow / fast: setup 6.4 / 360.6 ps, hold 12.6 / 8.0 ps
     ECO cells: 491 added, 21 resized, 0 removed; 980 nets + 130 listed routed again
     detailed route 37 min: 1,807, 216, 212, then 0 violations
     after the ECO (extracted), slow: worst setup -14.3 ps, worst hold -6.3 ps
   pass 2 (log 5_7_eco_repair_1)
     after hold repair, slow / fast: setup 8.5 / 359.6 ps, hold 20.1 / 8.0 ps
     ECO cells: 182 added, 1 resized; 368 nets + 130 listed routed again
     detailed route 35 min: 911, 131, 115, 3, then 0 violations
     after the ECO, slow: worst setup 2.7 ps, worst hold 20.2 ps; fast: hold 6.6 ps

The touch-up stage, 08:29 to 09:59:

.. code-block:: text

   pass 1 (log 5_9_touch_1)
     SRAM leads before, slow / fast: 43.1 to 57.5 / 27.6 to 45.6 ps
     fab_clk against core_clk, 511 pairs: 33.1 ps slow, 25.5 ps fast;
       a fab_clk buffer would not lessen it (cost 75.5 -> 80.7), none kept
     log SRAM clock: ICG resized and moved up a level (cost 788.2 -> 15.4 predicted)
     scan_out hold 100 ps stricter on 79 ports: 12 hold buffers
     16 buffers resized, 3 taps moved; detailed route 38 min, 0 violations
   pass 2 (log 5_11_touch_repair_1)
     after hold repair, slow / fast: setup 12.4 / 359.6 ps, hold 21.4 / 8.0 ps
     21 cells added, 42 nets + 130 listed routed again; detailed route 35 min: 366, 71, 72, 4, 4, 0
     after the ECO, slow: worst setup 13.3 ps, worst hold 21.4 ps; fast: hold 6.2 ps

Finish and GDS ran from 09:59 to 10:08. The layout picture is
runs/images/dirchk_top_defects1.png (``make top-image``).

9 Top Sign-Off
==============

``signoff run signoff/dirchk_top.toml -j 8 --record`` (10:13 to 11:01, the
project's layout checks beside it) gave **SIGNOFF OPEN, 28 passed**, open:
slack, the tool row of the link inputs' functional hold alone (signoff
1.6d; the row was tried again and stays open). Excerpt:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 343 s
           fail hold/func/SS: -0.19701 ns (at least 0), lnk5_m2s_rec[70] to u_port5/m2s_rec[70];
                2008 of 12560 endpoints miss [open: tool: ...]
   PASS  clocks  ... slew/func/TT: 59.738 ps (at most 60)
   PASS  drc          3 of 3 items passed, 2903 s
   PASS  lvs, routing, power, ir, gatesim, macros, rtl, mutants, coverage, ...
   figures: synth_cells=25421 cell_area_um2=4351.9 wire_length_um=4.0414e+05
            power_mw=99.093 setup_slack_ns=0.013265 hold_slack_ns=-0.19701
   SIGNOFF OPEN dirchk_top (not signed off): 28 passed; open: slack

Slack by mode and corner (ps), from the run's report:

.. code-block:: text

   func  setup  SS +13.3   TT +229.8   FF +344.7
   func  hold   SS -197.0  TT -146.6   FF -118.4   (link inputs, the tool row)
   shift setup  SS +401.4  TT +566.9   FF +660.7
   shift hold   SS +27.1   TT +16.1    FF +3.1

Also: power 99.09 mW at the workload (87.41 mW of it the SRAMs' stated
power), IR drop 0.54 % VDD and 0.50 % VSS, coverage 99.76 % lines and
99.45 % branches, mutants 27 of 30 and 20 of 20. runs/signoff.csv holds
the run's top figures (--record).

``make check-top-hold`` after it: worst functional hold without the link
inputs +27.1 ps at SS, +16.1 ps at TT, +3.1 ps at FF (u_port3/evt_data[50]
to u_engine.u_merge.bound_ts[124]); pass.

``make -k checks-layout`` (10:13 to 11:08, both levels): 134 CHECK
lines, 8 of them FAIL on four misses of the top, every other line passes
(four-state check on RTL and netlist, outlines, hold share 1.82 % and
6.06 %, SLVT 7.32 % and 13.00 %, clock trees of both levels, scan shift,
latency, AHB hold):

.. code-block:: text

   CHECK clock_fab_core_crossing_ss_ps 32.4 <=30 FAIL       (and flat_ at SS)
   CHECK clock_sram_lead_min_ff_ps 28.0 >=28 FAIL           (and flat_ at FF)
   CHECK flat_setup_wns_func_ss_ps -1.2 >=0 FAIL
   CHECK flat_setup_tns_func_ss_ps -2.4 >=0 FAIL
   note: worst setup endpoint u_port3/u_read.second$_SDFFE_PP0P_/D
         (core_clk from u_port2/u_read.evt_data[68]$_DFF_P_/QN)
   CHECK flat_hold_wns_func_ff_ps -2.2 >=0 FAIL
   CHECK flat_hold_tns_func_ff_ps -2.3 >=0 FAIL
   note: worst hold endpoint u_engine.u_merge.bound_ts[124]$_DFFE_PP_/D
         (core_clk from u_port3/u_read.evt_data[50]$_DFF_P_/QN)

The crossing skew was 33.1 ps at SS in the touch-up's own estimate, whose
fab_clk step tries one delay buffer after the fab_clk mux and found none
that lessens the skew over the 511 pairs (cost 75.5 to 80.7). That the
pairs' core_clk ends spread wider than a delay of the whole fab_clk tree
can serve, as this record first read it, is wrong: section 10 finds every
widest pair with its core_clk end the later, and a 12 ps delay of the whole
tree mends it. The SRAM lead at FF belongs to bank 2 (registers at 321.5 ps on
average, one SRAM pin at 293.5 ps). Before its edits the touch-up's
estimate put u_dir_b2_s1 at 30.0 ps and u_pend_b2 at 27.6 ps at FF, and it
moved the taps of both up a tree level; section 10 traces the figure to
u_dir_b2_s1. The flat hold at FF is the path that
the top's sign-off, timed against the partition's view, passes at +3.1 ps;
the flat setup miss is a path between two partitions through the top.
Sections 10 and 11 trace them and mend them by a further stage.

10 Trial Swap-1
===============

A new session (2026-12-27, 11:32) found the build folder in place. The
four misses were traced on the touched result (touch/6_final.v and .spef,
with the partition's final netlist and SPEF) in OpenSTA sessions set up as
the project's flat check sets them up (scripts/flat_timing.tcl's
libraries, netlists, parasitics, SDC and asynchronous link clocks, with
scripts/clock_sinks.tcl), func mode at SS and FF and shift mode at SS and
FF, 4 or 2 threads each. Each session walked the clock paths of the
crossing pairs' and the SRAMs' sinks, then changed cells with
replace_cell, printed the worst setup and hold endpoints, the totals, the
crossing pairs and the SRAM leads, and put the cells back. The sessions ran
by hand from a work folder outside the checkout; their script is not in
the tree.

What the traces found (SS unless named):

.. code-block:: text

   crossing   each of the widest pairs has its core_clk end the later:
              u_ahb.clear_toggle (fab_clk, 526.0) -> u_log_control.log_count[25]
              (core_clk, 558.5), u_core_reset_sync.sync_out (554.0) ->
              u_ahb.hreadyout (524.0); fab_clk registers 524 to 531 ps.
              fab_clk's 14-cell BUFx4 delay chain, 24.2 ps a cell, feeds the
              whole fab_clk tree.
   SRAM lead  u_dir_b2_s1 at FF: 293.5 ps, bank 2's registers 321.5 ps on
              average; its pin's own buffer sram_clk_u_dir_b2_s19745 is BUFx4 RVT.
   setup      u_port2 u_read.evt_data[68] -> u_port3 u_read.second, -1.2 ps,
              and u_port3 u_read.rptr_bin[4], -1.1 ps: the top part of the
              path holds RVT cells _37584_, _37585_, _37586_, _44735_, _44736_.
   hold, FF   u_port3 evt_data[50] -> u_engine.u_merge.bound_ts[124] -2.2 ps,
              [125] -0.1 ps; the one top cell of the data path (_34735_) is
              RVT, the kit's slowest flavor; the capture clock comes through
              clkbuf_5_24_0 -> eco_clk_delay_43_13091 -> clkbuf_leaf_16 (BUFx12 LVT).

Sets tried, each from the touched result (crossing SS / FF, worst flat
setup SS, worst flat hold FF, in ps):

.. code-block:: text

   before                                              32.4 / 26.4   -1.2    -2.2
   set1  core leaf delay SLVT, fab leaf RVT, SRAM LVT,
         five setup cells SLVT, _34735_ to LVT          30.3 / 25.1   +10.6   -4.9
   set3  set1 without _34735_, leaf_16 SLVT             30.3 / 25.1   +10.6   -0.2
   set4  set3 with fab_clk_delay_139766 RVT for the
         fab leaf                                       18.2 / 21.7   +10.6   -0.2
   set6  set4 without the core leaf delay, with
         eco_clk_delay_43_13091 SLVT                    20.4 / 22.9   +10.6   +1.3
   set7  set6 and clkbuf_5_24_0 SLVT                    20.4 / 22.9   +10.6   +1.5

Set1's LVT on _34735_ made the hold 2.7 ps worse, since LVT is faster
than RVT; the kit has no slower flavor. With set7 the SRAM leads are 43.1
to 57.3 ps at SS and 31.9 to 47.0 ps at FF, bound_ts[124]'s hold +3.3 ps
at FF, and the worst flat hold at FF +1.5 ps on u_engine.u_merge.g_leaf[2]
.u_node.q1_event[23], which none of the swaps reaches (the same before). In
shift mode the worst flat hold stays +6.1 ps at FF and goes from +18.2 to
+27.1 ps at SS. A further swap of eco_clk_split_1_13047 to SLVT, above the
register of the top's worst clock slew, took its slew at FF from 57.1 to
56.4 ps only and was left out. Set7 is flow/dirchk_top/swaps.txt.

11 Swap Stage and Fourth Start
==============================

Commit 5cd718a adds the stage top-swap between top-touch and top-final:
flow/dirchk_top/eco_swap.tcl gives the cells of flow/dirchk_top/swaps.txt
their new flavor on the touched routed database, without legalizing or
routing, and the finish, GDS, sign-off and checks read its swap variant
(Top Floorplan, section 8.2). ``make top-gds`` (12:08 to 12:17) found every
stage up to the touch-up up to date; the swap stage (log 5_12_swap) changed
10 cells, then finish and GDS ran. The layout picture of the swap variant
(``make top-image``) is byte for byte runs/images/dirchk_top_defects1.png,
since the picture shows no implant layer.

``signoff run signoff/dirchk_top.toml -j 8 --record`` (12:20 to 13:06)
gave **SIGNOFF OPEN, 28 passed**, open: slack, the tool row of the link
inputs' functional hold alone. Excerpt:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 337 s
           fail hold/func/SS: -0.19701 ns (at least 0), lnk5_m2s_rec[70] to u_port5/m2s_rec[70];
                2008 of 12560 endpoints miss [open: tool: ...]
   PASS  clocks       13 of 13 items passed      (slew/func/TT 59.738 ps, at most 60)
   PASS  drc, lvs, routing, power, ir, gatesim, macros, rtl, mutants, coverage, ...
   figures: power_mw=99.1 setup_slack_ns=0.013265 hold_slack_ns=-0.19701
   SIGNOFF OPEN dirchk_top (not signed off): 28 passed; open: slack

Slack by mode and corner (ps), from the run's report:

.. code-block:: text

   func  setup  SS +13.3   TT +229.8   FF +344.7
   func  hold   SS -197.0  TT -146.6   FF -118.4   (link inputs, the tool row)
   shift setup  SS +401.4  TT +566.9   FF +660.7
   shift hold   SS +27.1   TT +16.1    FF +6.7

Also: power 99.10 mW, IR drop 0.54 %, DRC 0 and LVS pass, coverage
99.76 % lines and 99.45 % branches, mutants 27 of 30 and 20 of 20. The
only figure of runs/signoff.csv that changed is power_mw (99.0933 to
99.1003). ``make check-top-hold``: +27.1 ps at SS, +16.1 ps at TT, +6.7 ps
at FF (u_port4/evt_data[23] to u_engine.u_merge.g_leaf[2].u_node.q1_event[23]);
pass.

``make -k checks-layout`` (12:20 to 13:10, both levels): **all 134 CHECK
lines PASS**. The four misses of section 9 and the figures that the swaps
move:

.. code-block:: text

   CHECK clock_fab_core_crossing_ss_ps 20.4 <=30 PASS     (32.4 before)
   CHECK clock_fab_core_crossing_ff_ps 22.9 <=30 PASS     (26.4)
   CHECK clock_sram_lead_min_ss_ps 43.1 >=28 PASS         (34.0)
   CHECK clock_sram_lead_min_ff_ps 31.9 >=28 PASS         (28.0)
   CHECK flat_setup_wns_func_ss_ps 10.6 >=0 PASS          (-1.2)
   CHECK flat_hold_wns_func_ff_ps 1.5 >=0 PASS            (-2.2)
   CHECK flat_hold_wns_shift_ss_ps 27.1 >=0 PASS          (18.2)
   CHECK clock_fab_clk_insertion_ss_ps 544.3 <=600 PASS   (532.3)
   CHECK vt_slvt_share_pct 13.02 <=28.0 PASS              (13.00, top)

Every figure equals trial swap-1's. The worst flat functional hold at FF,
+1.5 ps, is thin; the top's sign-off gives that endpoint +6.7 ps against
the partition's view.

A CI dry run of 5cd718a (clean clone, empty HOME, system PATH only, nice
19 beside the sign-off run and the checks) passed: 12 steps, 26.6 minutes.

A later commit corrects two comments of flow/dirchk_top/swaps.txt (the
record's section number, and "each of the widest" crossing pairs where
"every" stood), which changes the swap stage's input hash: ``make
top-gds`` (13:14 to 13:23) ran the swap, finish and GDS stages again, and
5_route.odb, 6_final.odb, 6_final.def and 6_final.v came out byte for byte
the same as the ones that the sign-off run and the checks above read. The
SPEF and GDS, which carry the time they were written, were not compared,
and sign-off was not run again.

12 Top Power
============

scripts/power_table.py on the fourth start's top sign-off run
(power/instances.tsv, layout/final.v, report.json; each partition at its
own sign-off run's 5.530 mW; clocks core_clk, fab_clk and lnk_clk0 to
lnk_clk7) gives the total of the run, 99.10 mW. Its larger kinds:

.. code-block:: text

   kind                                                cells     total mW
   hardened block dirchk_port (its own run)                8        44.24
   SRAM fakeram_256x128 (assumed, [power] macro_mw)        8        24.00
   SRAM fakeram_256x128 (Liberty)                          8         7.47
   SRAM fakeram7_128x64 (assumed, [power] macro_mw)        4         6.00
   clock tree core_clk                                   643         4.69
   SRAM fakeram7_128x64 (Liberty)                          4         4.07
   registers core_clk, free-running clock               2776         3.70
   SRAM fakeram_256x64 (assumed, [power] macro_mw)         1         1.50
   repair buffers                                       2702         0.97
   combinational logic                                 18613         0.92
   clock tree fab_clk                                     34         0.13
   total                                              151255        99.10

13 Not Yet Run
==============

A run of ``make signoff`` whole from an empty build folder on this RTL:
the levels were built across four sessions, with stage stamps, and the
partition's sign-off of section 6 stands for its part. ``make handoff`` ran
on the swap variant after the fourth start and wrote every view (fab_clk's
mean arrival 541.4 / 404.9 / 325.8 ps at SS / TT / FF); the Integration
Notes keep release 1.0's figures.
