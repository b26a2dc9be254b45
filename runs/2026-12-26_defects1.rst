.. ============================================================================
.. 2026-12-26_defects1.rst   Layout of the defect mends, first start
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
