.. ============================================================================
.. 2026-12-25_release6.rst   Release run of release 1.1, first start
.. ============================================================================

===================================
Run release-6, first start
===================================

1 What was run
==============

Run release-6 is to be the release run of release 1.1: ``make signoff`` in a
fresh clone whose build folder was empty when the run began. Its first
start, at commit 19dae9f (17:46), built the partition to GDS and ran the
partition's sign-off with ``--record`` beside the top's flow. Before the
top's clock tree stage the clone was moved to commit fcd4ab8, which changes
only the top's tree script (the log SRAM's gate) and documents. The run was
stopped at 20:56, with the top at its clock tree stage, because the
partition's failures below change the partition's views, from which the top
starts again.

2 Partition Result
==================

The partition's sign-off run gave SIGNOFF FAIL with 23 checks passed and four
failed. The failures and their causes are given below.

.. table:: Release-6 partition failures

   =========== =============================================== ==============================================
   check       report line                                     cause
   =========== =============================================== ==============================================
   routing     rules/Lef58CutSpacingTable/V4: 1, on            the detailed router kept two markers (M4
               clknet_0_u_tracker.g_entry[5].entry_clk at      spacing, V4 cut spacing) on this gated clock
               44.316 32.244 um                                net from round 13 to its last round, 20
   slack       hold/shift/FF -8.3 ps, m2s_rec[78] to           the flow SDC gave the link inputs no shift
               u_input.m2s_bitag_l1[8]; 124 endpoints (SS      budget, so repair never saw them, and the
               -6.9 ps, TT -5.2 ps)                            record registers behind their new gates take
                                                               scan_clk 42 ps after the budget's reference
   electrical  slew 40 pins over, worst _33541_/A2 0.362 ns    repair buffer place1842 (BUFx10) drives 31
               (at most 0.32) at SS                            OAI22 inputs on a routed net; repair ran with
                                                               no slew margin
   goals       die_area_um2 8,453.1 (at most 8,400)            the die is derived from the synthesized area,
                                                               which the clock gates raised by 30 um2
   =========== =============================================== ==============================================

The other checks passed: setup func +8.9 / +84.2 / +123.0 ps (SS / TT / FF),
hold func +13.2 / +13.0 / +5.0 ps, DRC, LVS, clocks, IR drop 0.378 % VDD and
0.470 % VSS, bench, coverage, mutants and equivalence. The partition's power
at the workload is 5.358 mW, against 8.584 mW in release 1.0 (run
release-5) and 5.347 mW estimated at the clock tree stage (run power-1).

3 Fixes
=======

Each failure is answered in the flow (commit after fcd4ab8).

* Die: floorplan.mk gives the frozen outline, 158.436 x 52.920 um, as
  FLOORPLAN_DIE, and core_size.tcl takes it in place of the derived one.
  A trial of the partition to its clock tree stage with all fixes gave that
  die, with 58.2 % utilization at the floorplan.
* Shift hold: the flow SDC now budgets the data inputs (m2s_valid,
  m2s_rec, s2m_valid, s2m_rec, evt_pop, cnt_sel) against scan_clk as the
  sign-off's shift mode does, 20 ps after its mean arrival. In the same
  trial the tree stage's hold repair found 779 endpoints and added 1,335
  buffers (1,012 in release-6).
* Slew: placement repair aims 20 % inside the slew limit (SLEW_MARGIN =
  20). The trial ran repair_design with that margin.
* Routing: a new stage port-repair (flow/common/route_repair.tcl) takes the
  router's marker report, rips up the nets that the markers name and routes
  them again incrementally, and fails if a marker is left. A first version
  that also ripped up the 195 nets of the cells within 2 um of the markers
  stopped with DRT-1231 (no access point on u_read.next_data[35]'s SI pin)
  on release-6's routed partition. The committed version, which rips up the
  marker's net alone, stopped with the same error after two router rounds,
  so the stage does not yet clear a marker. It passes the database on
  unchanged when the router leaves none, and the fixes above change the
  partition's placement, so the next run shows whether a marker remains.

Not yet run: the whole partition flow with these fixes, and so its sign-off;
the top's flow and sign-off; the release bars.
