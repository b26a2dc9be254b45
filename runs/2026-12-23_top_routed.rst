.. ============================================================================
.. 2026-12-23_top_routed.rst    Top routed to GDS and signed off
.. ============================================================================

==========================================
Run top-routed: dirchk_top to GDS
==========================================

1 Setup
=======

The run took the top RTL of commit 95a63b4 from synthesis to GDS with
``make top-final`` on 8 pinned threads, at commit 3834bd6 (flow) with the
functional SDC of commit 7c259a9, in which the partitions' scan outputs had
0 ps of outside delay. The partitions are macros with the views of the
partition's tree stage of run port-routed (``make top-port-views
PORT_SOURCE=4_cts``), one corner a session, written from an SDC without
set_driving_cell, so that the top could start before the partition was
routed. The GDS merge was run by hand (ORFS do-gds), since the top-gds stage
was added after the run. The sign-off command then ran whole
(``signoff run signoff/dirchk_top.toml -j 8 --record``) on this layout,
with the routed partition's views and GDS and the SDC of commit 6a44624
(20 ps outside delay on the scan outputs).

A later ``make top-gds`` found the partition views and the SDC changed and
started the flow again from synthesis. It was stopped in global routing, before it reached the
final stage, but its logs of the floorplan to global routing replaced this
run's. The figures of those stages below are the ones read from this run's
logs while it ran.

2 Cause and Fix
===============

Three trials of the tree stage came before this run.

* On views of the partition's global-routed database, hold repair stalled
  at -328 ps on the merge leaves. The partitions' scan_clk pins sat on a
  short tree of their own, 164 ps from the port at FF, while the leaves took
  scan_clk through the core_clk root mux and the whole core tree (612 ps).
  Each partition's scan_clk pin now gets BUFx2 cells in front of it until it
  leads the leaves under scan_clk as its core_clk pin leads them under
  core_clk (190 buffers in this run). The leaf's hold path then met at
  +18.9 ps at FF under both clocks in a trial.
* Hold repair then stopped at RSZ-0060 after 8,030 buffers with -186 ps left
  on u_port6/m2s_rec[16]. A link's clock and data reach its partition
  together, and the view holds the data for its own link tree. The flow now
  repairs no hold on the link inputs (section 4).
* Hold repair stopped at RSZ-0060 again after 8,027 buffers, with -125 ps
  left on the partitions' scan inputs under scan_clk. A repair that reaches
  the cap now logs what is left and lets the stage go on, and global routing
  repaired the rest with 1,404 more buffers (hold +10.0 ps in the flow).

3 Flow Results
==============

The flow's figures are given below. The final report reads the one
extracted SPEF at both corners, with the flow SDC.

.. table:: Flow figures

   ================================ ==========================================
   figure                           value
   ================================ ==========================================
   die, core                        237.924 x 482.220 um (114,732 um2), 114,218 um2
   standard cells                   49,564 cells, 5,014 um2 (fill aside)
   timing repair buffers            14,347, 1,175 um2 (23 % of the cell area)
   setup WNS at placement           +0.9 ps
   core_clk registers at SS         752 ps mean arrival after the tree
   fab_clk at the crossing          744 ps against core_clk's 752 ps
   setup WNS at the tree, at GRT    -97.4 ps, -93.3 ps (scan_out[13], [14])
   hold at the tree, at GRT         -89.4 ps after 8,027 buffers, +10.0 ps
   router markers by round          8,626, 909, 635, 23, 0
   wire length, vias                419,813 um, 354,102
   final report, setup / hold WNS   -43.3 ps (52 endpoints), -13.4 ps (262)
   max slew violations              22
   IR drop (flow), VDD / VSS        4.65 mV (0.74 %) / 5.74 mV
   ================================ ==========================================

Detailed routing took 32.6 minutes and the final report 5.9 minutes. The
layout is shown in runs/images/dirchk_top_routed.png.

4 Misses and Findings
=====================

* The tree builder balanced the top's registers against the partitions'
  core_clk pins plus their views' insertion, and the registers arrive at
  752 ps, over the plan's 600 ps. The root mux alone takes 107 ps at SS.
* Hold buffers are 23 % of the top's cell area against 10 %. Most were
  spent on shift and capture paths between the partitions and the merge.
* The link inputs miss hold at the top in sign-off: the command counts port
  budgets from the top's own registers, and none of them takes link data
  (signoff/pending, a tool row). The partition's run met the same budgets
  against its own registers.
* The partitions' scan outputs miss setup in functional mode by about 93 ps:
  a partition's scan_out leaves 530 ps after its clock pin, and the upper
  partitions lie over 400 um from the south edge.
* The SRAMs were hung on the banks' gated read trees, which the sign-off
  equivalence check reported for 12 of 13 SRAM clock pins. cts_post.tcl now
  leaves registers behind a clock gate out of the choice of the SRAM's tap.

5 Sign-off
==========

The whole run of the sign-off command on this layout passed lock, design,
size, grid, bench, placement, parasitics, corners, coverage, routing, lvs,
exceptions, constrained, sdc and mutants. The other checks are listed below.

.. table:: Sign-off misses

   ============ ==================================================================
   check        finding
   ============ ==================================================================
   slack        func setup -43.3 ps at SS (52 endpoints, merge leaf to middle);
                hold on link inputs -215, -157, -128 ps (func SS, TT, FF) and
                -402, -271 ps and worse at FF in shift
   equiv        12 SRAM clock pins on the banks' gated read trees
   rtl          the same pins, and 6 merge link registers in the random start
                comparison
   gatesim      the final netlist fails all twelve runs
   clocks       port skew 61 ps at SS (limit 50 ps), clock slew 96.8 ps at TT
                (limit 60 ps) on one bank register
   electrical   22 pins over the 320 ps slew limit at SS
   structure    29 unread AHB inputs (listed under [[allow]] after the run)
   crossings    the partitions' reset pins (listed after the run)
   macros       the layout was built on the partition's tree-stage LEF
   power, ir    not measured: the workload fails on the final netlist
   levels       open: the partition's whole run says FAIL
   ============ ==================================================================

The run took 34 minutes, most of it in DRC (236 windows, no violation). Its
last line was

    SIGNOFF FAIL dirchk_top (not signed off): 17 passed; failed: gatesim, equiv,
    rtl, structure, crossings, macros, power, ir, clocks, electrical; open:
    slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on this layout are in the Project Checks document,
section 11: outline, SLVT share (8.5 %), scan shift through 79 chains and
the four-state reset check pass; the trees, the hold-buffer share (14.7 %)
and flat timing miss.
